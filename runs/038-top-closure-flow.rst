038: the top rebuilt with a wire fit, sized reset trees, balanced partition clocks and clock-leaf buffers
========================================================================================================

Run 037's sign-off of the top failed on timing, electrical limits, clock slew, the gate-level
simulation and TopMetal1 drc. This run rebuilds the top from its floorplan on the same RTL (the
partition is run 037's, unchanged) with the flow changes those reports called for, and puts the
result through the full sign-off.

What changed, and why
---------------------

- TopMetal1 stripes 2.4 um wide, as the partition's (92f114a). The rail stacks' TopVia1 cuts stand
  0.42 um either side of a stripe's centre with a TopMetal1 enclosure that reaches 1.17 um, and the
  2.2 um stripes left 29,268 slivers (TM1.a).
- One TopMetal1 stripe gap of 1.23 um in the channel between partitions 1 and 2 (TM1.b) is joined
  in the hand-off stage (3098ec5, dc6454d).
- Wire estimates: the partition's per-layer fit of extracted nets, with sign-off's corner scaling of
  capacitance and the slow corner's 1.15 margin, for the global routes; the platform's average
  signal and clock wire scaled the same way for placement-based estimates (92f114a). With the
  platform's values, run 037 read -1.087 ns at global route and -2.883 ns extracted.
- The repairs before routing no longer use ``sg13g2_buf_1``, ``sg13g2_buf_2`` or the delay cells;
  hold repair does (92f114a, a87e5e9). Barring the two weak buffers alone made port buffering and
  fanout repair take ``sg13g2_dlygate4sd3_1``, and placement read -22.5 ns; that stage was stopped.
- The partitions' clock pins are hung by the midpoint of their views' min and max tree paths
  (1.95 ns on the early slow view) rather than the max (2.16 ns) (8d814b0): flat timing in run 037
  read the partitions' mean insertion as 1.92 ns.
- Each ECO round (c3e392f, dc6454d, 244b973), before its repair:

  - sizes the reset trees by their extracted loads (buf_4 up to 0.06 pF, buf_8 up to 0.15 pF,
    buf_16 above) and puts a buf_16 after a reset mux over 0.15 pF;
  - groups the registers of every clock leaf net with a clock pin over 0.18 ns of slew (slow
    corner) within 100 um and gives each group away from the driver a buffer of its own;
  - adds a chain of ``sg13g2_buf_8`` ahead of each partition clock pin that arrives more than
    0.1 ns before its target (the top's mean register arrival less the partition's insertion),
    one for each 0.11 ns of the shortfall.

  On run 037's routed database the first round with these steps sized 2,265 reset buffers,
  added 59 clock-leaf buffers on 44 nets and 5 to 7 buffers ahead of each partition pin, and its
  reroute of 7,679 nets ended with 0 violations and 0 antenna nets.
- Sizing the reset trees in the global route stage stopped that stage twice with EST-0104 (the
  routes' estimates left inconsistent by the changed cells), so the stage runs without it.

The stages from the floorplan to the clock tree ran on the flow files as committed in c3e392f, the
global route and every later stage on those of 244b973. Thread counts as in run 037 (4, and 10 for
the top's detailed routing).

Stages
------

Slack at the slow corner for setup and at the slow and fast corners for hold, from the flow's own
reports (estimates before routing, extraction after); run 037's figures for the same stage beside
them.

=============================== ===================== ================ ================= =======
Stage                           Setup WNS / TNS (ns)  Hold slow / fast Run 037 setup     Minutes
=============================== ===================== ================ ================= =======
placement, before repair        -12.215 / -13,796.7   -0.576 / -0.520
placement                       -2.257 / -555.2       +0.056 / -0.000  -0.255 / -23.2    19
clock tree, before repair       -2.402 / -1,023.1     -0.652 / -0.342
clock tree                      -1.062 / -219.3       +0.112 / +0.040  -0.877 / -31.2    28
global routes, before repair    -1.869 / -212.2       -0.188 / -0.122
global routes                   -0.737 / -137.4       -0.228 / -0.136  -1.087 / -148.5   18
detailed route, extracted       -1.142 / -257.2       -0.213 / -0.141  -2.883 / -1,011.6 65
first ECO round, extracted      -1.721 / -447.7       -0.577 / -0.374  -2.547 / -957.1   26
second ECO round, final         -2.368 / -674.3       +0.073 / +0.045  -1.639 / -520.1   25
=============================== ===================== ================ ================= =======

The placement figures read worse than run 037's because the estimates are now the fitted ones; the
detail-routed and extracted database, the first figure that both runs measure alike, is 1.74 ns
better (-1.142 against -2.883 ns). Global routing ended with no overflow and 12.70 m of wire, and
the detailed route with 0 violations and one antenna net, which the first ECO round repaired.

The ECO rounds
--------------

The first round sized 943 reset-tree buffers, added 58 clock-leaf buffers on 45 nets and 2, 3, 4 and
2 buffers ahead of the four partitions' clock pins (they stood 0.17 to 0.45 ns before their target of
2.778 ns), then 25 buffers after weak drivers of long nets and 14 at the drivers of slow nets. It
estimated -1.328 ns with hold +0.053 / +0.050 ns and rerouted 6,960 nets clean. Extracted, it read
-1.721 ns, and hold -0.577 / -0.374 ns on the crossbar's output-buffer registers whose clock leaves
had got buffers, which moved their clock later.

The second round found the partition pins within 0.05 ns of their target and no slow clock-leaf
group away from its driver (8 nets still over 0.18 ns), resized 162 reset buffers, added 2 and 1
buffers, repaired hold, estimated -0.753 ns with hold +0.076 / +0.050 ns and rerouted 5,412 nets
clean. The final extraction reads -2.368 ns (TNS -674.3 ns) with hold +0.073 / +0.045 ns.

Each round reroutes some 3,700 nets only because the detailed router left a point with an
extension on them (DRT-1010), and their new wires differ from the ones the round repaired on: the
worst final path is again the die scheduler's ready vector, through a single-size ``nand4_1`` that
the second round's reroute left on 0.14 pF::

      1    0.05    0.73    0.61    6.65 ^ _33087_/Y (sg13g2_a22oi_1)
      1    0.14    2.57    2.35    8.99 v _33088_/Y (sg13g2_nand4_1)
      1    0.04    0.96    1.23   10.23 ^ _33095_/Y (sg13g2_nor4_2)
      1    0.22    0.72    0.91   11.14 ^ _33136_/X (sg13g2_and2_2)

The same gate drives the two pins over the slew limit in the final report (2.57 ns against
2.51 ns). The final report also lists four fanout buffers of the second round at 9 and 10 loads
against 8, and one SRAM data output at 0.07 pF against its 0.064 pF.

Reset and clocks
----------------

The reset tree takes 2.66 ns from its mux to the worst register (buf_16 at its root, buf_4 at its
leaves), and recovery passes by +3.90 ns in func mode (run 037: +0.33 ns); the reset pin reaches its retiming registers with
+3.36 ns against its one-period bound. The partitions' clock pins hang within 0.05 ns of their
target after the first round. The top's mean register arrival at slow is 4.693 ns.

The flow's static IR drop of the top, fed at its TopMetal2 pins: VDD 5.25 mV (0.44%), VSS 8.81 mV
(0.73%), under the 9.6 mV (0.8%) share.

The project's scripts on the final database: outline 14 of 14 pass (top utilization 69.39%);
reserved tracks 0 and unpadded cells 0, clock trunks 340,143.0 um off the rule (2,259 trunks, all at
the plain width); the partition's feed points match the top's grid.

Sign-off
--------

The full ``signoff run signoff/fseq_top.toml -j 8 --record`` on the final database, from a clean
checkout of 244b973 with this build folder::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  design       14 of 14 items passed, 35 s
    PASS  structure    7 of 7 items passed, 76 s
    PASS  placement    3 of 3 items passed, 122 s
    PASS  grid         7 of 7 items passed, 186 s
    PASS  crossings    7 of 7 items passed, 198 s
    PASS  equiv        6 of 6 items passed, 206 s
    PASS  antenna      1 of 1 items passed, 213 s
    PASS  parasitics   3 of 3 items passed, 241 s
    PASS  bench        16 of 16 items passed, 242 s
    FAIL  electrical   15 of 19 items passed, 243 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst _33095_/C 2.57 ns (at most 2.507), _33088_/Y 2.568 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_xbar.gen_bank[2].u_bank.u_macro/A_DOUT[5] 65.78 fF (at most 64)
            fail slew/shift/slow_1p08V_125C: 2 pins over; worst _33095_/C 2.57 ns (at most 2.507), _33088_/Y 2.568 ns (at most 2.507)
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_xbar.gen_bank[2].u_bank.u_macro/A_DOUT[5] 65.78 fF (at most 64)
    FAIL  slack        38 of 39 items passed, 248 s
            fail setup/func/slow_1p08V_125C: -2.3683 ns (at least 0), u_die_sched.ready_q[75]$_DFF_PN0_/Q to u_die_sched.ready_q[107]$_DFF_PN0_/D; 416 of 26919 endpoints miss, by 672.8 ns in all
    PASS  corners      12 of 12 items passed, 250 s
    PASS  macros       15 of 15 items passed, 472 s
    PASS  exceptions   3 of 3 items passed, 590 s
    PASS  constrained  19 of 19 items passed, 591 s
    PASS  clocks       16 of 16 items passed, 591 s
    PASS  sdc          21 of 21 items passed, 612 s
    PASS  gatesim      24 of 24 items passed, 798 s
    PASS  power        4 of 4 items passed, 812 s
    PASS  ir           2 of 2 items passed, 1015 s
    PASS  coverage     3 of 3 items passed, 1031 s
    PASS  routing      6 of 6 items passed, 1039 s
    PASS  rtl          6 of 6 items passed, 1085 s
    PASS  lvs          12 of 12 items passed, 1568 s
    PASS  mutants      2 of 2 items passed, 1803 s
    PASS  drc          3 of 3 items passed, 4654 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail fseq_channel: build/signoff/fseq_channel/report.json says PASS, but changed since: rtl/fseq_top_fifo.sv, rtl/fseq_top_reader.sv, rtl/fseq_xbar.sv
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL fseq_top (not signed off): 27 passed; failed: slack, electrical, levels; not applicable: frozen, rebuilt, faults, record

Against run 037's full sign-off, drc passes (the TM1.a slivers and the TM1.b gap are gone), gatesim passes (24 of 24 runs: the bench's power-on now puts
test mode on until the reset is held, c4956ba), and clocks, rtl, structure, crossings, equiv and
macros pass on a full run. Slack fails on func-mode setup alone: recovery and shift-mode setup,
which failed by -3.616 and -0.181 ns, pass. Electrical fails on the two pins of the single-size
gate above and on ``u_xbar.gen_bank[2].u_bank.u_macro/A_DOUT[5]`` at 65.78 fF against 64 fF.
The failing setup endpoints (416, TNS -672.8 ns), read from the flow's own report on the same
parasitics, are the die scheduler's ready vector (256, to -2.37 ns), its die masks (64, to
-1.65 ns) and credits (32, to -1.67 ns) and age pairs (15, to -0.17 ns), and the crossbar's
``bound_q``, ``busy_q`` and ``complete_q`` (40, to -0.33 ns).

Levels fails because the partition's sign-off report, from run 037 on the RTL of 48c1fe5, predates
the crossbar change (7ebb073): the partition's bench reads the top's RTL around it. The partition's
sign-off was run again after the top's, from the same checkout with --record (8 minutes, 10
jobs), and passes; the top's levels check run alone then passes::

    PASS  slack        42 of 42 items passed, 43 s
    PASS  gatesim      20 of 20 items passed, 295 s
    PASS  drc          3 of 3 items passed, 406 s
    SIGNOFF PASS fseq_channel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    PASS  levels       1 of 1 items passed, 6 s   (fseq_top, --only levels)

The project's scripts
---------------------

Flat timing (``scripts/flat_timing.py`` on sign-off's netlists and parasitics of both levels),
37 passed and 4 failed::

    FAIL func slow setup: worst slack -2.368315 ns, TNS -672.807 ns, 416 failing endpoints
    PASS func slow hold: worst slack 0.073159 ns, TNS 0.0 ns, 0 failing endpoints
    FAIL func slow boundary_setup: worst slack -0.051989 ns, TNS -0.077 ns, 2 failing endpoints
    PASS func slow u_channel_3 boundary skew: partition registers' mean arrival 4.5424 ns, top's 4.6926 ns, skew -0.1502 ns (within +/- 0.25); entry 2.6258 ns, insertion 1.9166 ns
    PASS func fast hold: worst slack 0.045283 ns, TNS 0.0 ns, 0 failing endpoints
    FAIL shift slow setup: worst slack -5.458558 ns, TNS -48901.65 ns, 15048 failing endpoints
    FAIL shift slow boundary_setup: worst slack -5.458558 ns, TNS -48901.65 ns, 15048 failing endpoints

The partitions' registers now sit 0.078 to 0.150 ns before the top's at the slow corner and within
0.017 ns at the fast one (run 037: 0.64 to 0.81 ns and up to 0.31 ns), and flat hold passes
(run 037: -0.122 / -0.058 ns). The shift-mode figure is one path class, read in full: in test mode
the reset pin reaches every partition register through the top's mux and the partition's,
a ``sg13g2_dlygate4sd3_1`` that the partition's hold repair put at its ``rst_n`` input (1.16 ns) and
the partition's ``sg13g2_buf_1`` fanout tree (5.1 ns), 8.97 ns from the pin against the
constraints' one-period bound::

     6    0.50    0.12    0.53    6.30 ^ wire20242/X (sg13g2_buf_16)
     1    0.01    0.09    1.16    7.47 ^ u_channel_3/hold3679/X (sg13g2_dlygate4sd3_1)
     3    0.20    1.24    1.02    8.69 ^ u_channel_3/_26928_/X (sg13g2_mux2_1)
     5    0.17    1.09    1.22    9.91 ^ u_channel_3/fanout1145/X (sg13g2_buf_1)
     4    0.20    1.28    1.20   11.94 ^ u_channel_3/fanout1132/X (sg13g2_buf_1)
                  0.35    0.01   13.83 ^ u_channel_3/u_buffers.saved_remainder[185]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)

The partition passes its own sign-off because its constraints give ``rst_n`` a budget of its own;
the partition's reset tree needs the sizing that the top's ECO now does.

The IR-drop sum (``scripts/ir_drop_sum.py`` on both levels' sign-off reports)::

    PASS VDD drop: partition 1.18 mV (0.10%) + top 2.60 mV (0.22%) = 3.78 mV (0.32%), limit 24.0 mV (2.0% of 1.2 V)
    PASS VSS drop: partition 0.90 mV (0.08%) + top 8.14 mV (0.68%) = 9.04 mV (0.75%), limit 24.0 mV (2.0% of 1.2 V)

Outline 14 of 14 pass, the rule check reads reserved tracks 0, unpadded cells 0 and 340,143.0 um of
trunk wire off the rule (2,259 trunks at the plain width; the check fails on that figure), and the
partition's feed points match the top's grid. The scan shift of the top's stitched netlist passes
through all 8 chains (27,829 flops).

Not run or not closed
---------------------

- The scheduler's grant loop: an RTL matter. The loop runs the readiness AND-NOR of 64 matrix
  rows, the OR of the winner's die and ceiling over 64 slots, their broadcast back to 64 slots, the
  die compare and the readiness mux in one cycle, about 15 gate levels and three broadcast trees;
  the plan keeps the die and level fields one-hot, which the RTL does not yet do for the die.
- Each ECO round reroutes the nets with extended points (some 3,700) besides the repaired ones,
  and its extraction then differs from what it repaired on. A third round was started on a copy of
  the final database and stopped during its reroute, to leave the cores to the drc; it has no
  figure.
- The partition's reset tree (flat shift-mode timing) and its clock trunks; the partition was not
  rebuilt in this run.
- The top's clock trunks at the plain width.
- The kit's stricter antenna deck was not run on the top's GDS.
