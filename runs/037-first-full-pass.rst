037: both levels to GDS and the first full sign-off of the top
===============================================================

The build folder was lost with its machine once more, so both levels were built again by make from
the committed files: the RTL of 48c1fe5 and the flow of e21edd1, which resolves the path reports'
instance names in the top's ECO stage. This machine is faster than run 035's: the partition took
65 minutes to its views (detailed route 28, ECO rounds 17 and 12) and the top 2 h 40 min to its
first final database (placement 20, clock tree 26, global route 22, detailed route 55, ECO 30).
Every figure up to the top's detailed route equals run 035's to the picosecond and the cell, at the
same thread counts (4, with 8 for the partition's detailed route and 10 for the top's).

The partition
-------------

Final +0.030 ns, hold +0.219 / +0.046 ns, as in runs 020 and 035. Its full sign-off, 4 jobs,
17 minutes, with the lock compared::

    PASS  slack        42 of 42 items passed, 258 s
    PASS  drc          3 of 3 items passed, 775 s
    PASS  mutants      2 of 2 items passed, 1032 s
    SIGNOFF PASS fseq_channel: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The top's routed timing
-----------------------

Extracted before repair, the top reads -2.883 ns (TNS -1,011.6 ns), as in run 035. Its worst path is
not the global route's. It runs from ``u_dec_if.channel_q[1]`` to ``u_dec_if.dec_tx_data[19]``, and
one single-size gate takes 3.24 ns of it, driving a long wire::

     12    0.42    1.08    0.83    7.07 v fanout11453/X (sg13g2_buf_2)
      1    0.27    3.57    3.24   12.92 v _46583_/Y (sg13g2_nand3_1)
      1    0.06    1.18    1.70   14.62 ^ _46584_/Y (sg13g2_o21ai_1)

The next group, at -1.49 ns, is the die scheduler's ready vector (``u_die_sched.ready_q``). The
crossbar's read-slot search, worst at global route, is no longer among the worst 30 endpoints.

The ECO stage, with the name lookup mended, found every reported driver (0 unresolved), put 42
buffers after weak drivers of long nets and 109 at the drivers of slow nets, and estimated -1.406 ns
(TNS -323.5 ns) with hold +0.103 / +0.050 ns. Its reroute of 7,581 nets ended clean. The final
extraction then read -3.048 ns (TNS -3,127.6 ns) with hold +0.080 / +0.008 ns. The repair had split
fanouts with ``sg13g2_buf_1``, sized without the nets' wires (EST-0027), and the reroute gave those
buffers 0.24 to 0.51 pF. Both the worst setup path and the worst recovery path run through them::

      6    0.51    3.18    2.32    9.92 ^ fanout22454/X (sg13g2_buf_1)
      8    0.24    1.22    1.17    7.70 v fanout22455/X (sg13g2_buf_1)

The flow now keeps ``sg13g2_buf_1`` and ``sg13g2_buf_2`` out of the ECO's setup and slew repairs and
runs a second ECO round on the first round's extracted database (722ea04). With only those two
barred, the repair split the same reset fanout with ``sg13g2_dlygate4sd3_1`` (3.07 ns a stage) and
the first round read -3.499 ns extracted, so the delay cells are barred too until the hold repair
(97ec1dc). The first round may now leave routing violations to the second (4b4f5f0); this one
left one antenna net. From the same routed database:

=============================================== ===================== ==================
ECO                                             Setup WNS / TNS (ns)  Hold slow / fast
=============================================== ===================== ==================
none, routed and extracted                      -2.883 / -1,011.6     -0.391 / -0.202
one round, as signed off below                  -3.048 / -3,127.6     +0.080 / +0.008
one round, buf_1 and buf_2 barred               -3.499                +0.001 (worst)
first round, weak buffers and delay cells       -2.547 / -957.1       +0.071 / +0.018
barred
second round, final                             -1.639 / -520.1       +0.076 / +0.041
=============================================== ===================== ==================

After the first of the last two rounds the reset recovery paths pass (+0.33 ns at the final),
slew misses fall from 50 to 4 and then 0, and every one of the worst setup endpoints is the die
scheduler's ready vector (``u_die_sched.ready_q``), from ``ready_q[185]`` to ``ready_q[74]`` at
-2.55 ns and -1.64 ns after the second round. The two rounds and their reroutes took 35 and
22 minutes. The ready vector is the next RTL matter; the ECO does not reach it.

The final database of the two rounds, read again with the final abstract, went through part of
the sign-off (from a checkout of 4b4f5f0, 6 jobs)::

    PASS  structure    7 of 7 items passed, 48 s
    PASS  crossings    7 of 7 items passed, 62 s
    PASS  antenna      1 of 1 items passed, 87 s
    PASS  equiv        6 of 6 items passed, 152 s
    FAIL  electrical   15 of 19 items passed, 188 s
            fail slew/func/slow_1p08V_125C: 3 pins over; worst _32038_/B 2.523 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout12071/X 300.1 fF (at most 300)
    FAIL  slack        36 of 39 items passed, 188 s
            fail setup/func/slow_1p08V_125C: -1.6387 ns (at least 0), u_die_sched.ready_q[92]$_DFF_PN0_/Q to u_die_sched.ready_q[74]$_DFF_PN0_/D; 950 of 26893 endpoints miss, by 516.8 ns in all
            fail recovery/shift/slow_1p08V_125C: -3.6162 ns (at least 0), core_rst_n to u_xbar.pred_q[36]$_DFF_PN0_/RESET_B; 12723 of 12769 endpoints miss
            fail setup/shift/slow_1p08V_125C: -0.18093 ns (at least 0), core_rst_n to ANTENNA_1153/A; 5 of 26447 endpoints miss
    PASS  routing      6 of 6 items passed, 360 s
    PASS  macros       15 of 15 items passed, 364 s
    FAIL  clocks       14 of 16 items passed, 515 s
            fail slew/func/typ_1p20V_25C: 259.86 ps (at most 150), u_xbar.gen_channel_out[3].u_buffer.gen_entry[1].entry_q[8]$_DFF_PN0_/CLK; 118 of 12769 pins over

Hold passes there (+0.041 ns at the fast corner). In shift mode the reset reaches the registers straight from its pin, and the constraints bound
that path to one core period, 8.695 ns, from the pin's arrival at 4.75 ns (the outside clock's
share). The reset tree takes 7.2 ns of it: an input ``sg13g2_buf_1``, the test mux, three buffers
and six levels of the placement stage's ``sg13g2_buf_1`` fanout buffers, which no repair since has
sized for the routed wires. In func mode the same tree starts at a register and passes recovery.

The top's first sign-off
------------------------

This database (the first ECO round, before 722ea04) went through the full ``signoff run`` with
4 jobs, from a checkout of 0510e21 with the top's files taken from a copy of the build folder::

    FAIL  structure    4 of 6 items passed, 65 s
    FAIL  crossings    1 of 3 items passed, 149 s
    PASS  bench        16 of 16 items passed, 680 s
    FAIL  electrical   11 of 19 items passed, 688 s
    FAIL  slack        34 of 39 items passed, 691 s
    PASS  power        4 of 4 items passed, 829 s
    FAIL  equiv        5 of 6 items passed, 927 s
    PASS  routing      6 of 6 items passed, 951 s
    FAIL  clocks       14 of 16 items passed, 997 s
    FAIL  macros       14 of 15 items passed, 1059 s
    PASS  ir           2 of 2 items passed, 1134 s
    PASS  lvs          12 of 12 items passed, 1511 s
    FAIL  rtl          4 of 6 items passed, 3436 s
    FAIL  gatesim      0 of 24 items passed, 4298 s
    FAIL  drc          3 of 5 items passed, 4954 s
    PASS  mutants      2 of 2 items passed, 5392 s
    PASS  levels       1 of 1 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL fseq_top (not signed off): 20 passed; failed: gatesim, equiv, rtl, structure,
      crossings, macros, drc, slack, clocks, electrical, record; not applicable: frozen, rebuilt, faults

The lock, design, size, placement, antenna, grid, parasitics, corners, routing, exceptions,
constrained, sdc, coverage and goals checks passed as well. Sign-off puts the top's power at
138.0 mW, each partition counted at its own 21.51 mW.

Each failure, read:

- slack, electrical: timing as above. The recovery misses in shift mode come from the reset pin,
  which reaches the registers straight through the reset tree in that mode, and the tree still
  hangs on the ECO's weak buffers. 34 slew and 39 capacitance misses at the slow corner are on those buffers and
  on antenna diodes behind them.
- clocks: the clock slew at the typical corner reaches 277 ps against 150 ps on 118 of 12,769
  clock pins, behind the gated branch of ``u_xbar.gen_channel_out[3].u_buffer``'s entries.
- structure: 21 constant outputs and 16 unread inputs, which the interface specification leaves
  without a function (status word bits 15:11 and 63:48, write data bits 31:16). They are now
  listed under ``[[allow]]`` with that reason, and the check passes alone on this database
  (7 of 7).
- crossings: the configuration named ``csr_req`` as a synchronizer's source, which made a reg_clk
  input asynchronous (638 unlisted crossings). The register port's two synchronizers are now
  listed by their launching registers, the held address, data and read word as qualified, and both
  resets; the check passes alone (7 of 7).
- equiv: the stitching rewires the partitions' scan inputs, 16 of 2,162 macro inputs. They are
  now held at 0 for the comparison, since the partition's own equiv proves them unread with scan
  enable low; the check passes alone (6 of 6).
- rtl: 149 of 13,184 registers undecided, with the partitions' scan inputs differing as in equiv.
  With those inputs held at 0 the check passes alone (6 of 6, from a checkout of 4b4f5f0).
- gatesim: every run stops at 4.0 ns, the first clock edge, on an RTL assertion inside a
  partition: on the synthesized netlist all 12 runs on seed 2 (``fseq_channel_out_stage``, a push
  into a full FIFO), on the final netlist all 12 on seeds 1 to 3 (``fseq_sector_buf``, the
  remainder-word check). Neither assertion has a reset qualifier. The likely cause, read from the
  logs and the RTL and not confirmed by a run: the partition's reset comes from a top register
  that can start low, so no falling edge resets the partition's registers before the first clock
  edge, where the assertions sample their random state. The partition's own gatesim, whose reset
  is a port that the bench drives, passes. Nothing was changed for it in this run.
- drc: 29,268 TopMetal1 shapes narrower than 1.64 um (TM1.a) and one TopMetal1 space at
  (1595.36, 1268.84), near the top edge of ``u_channel_1`` and ``u_channel_2``. Each TM1.a marker
  is a sliver 0.07 um wide and 1.5 um tall on the edge of a TopMetal1 stripe, on a grid of 108
  stripe edges and every other rail. That is the rail stacks' TopVia1 pads
  (``flow/common/stacks.tcl``): two ``TopVia1EWNS`` cuts 0.42 um either side of the stack's centre,
  each with a TopMetal1 enclosure of 0.75 um, reach 1.17 um from the centre, while the top's
  stripes are 2.2 um wide. The partition's stripes are 2.4 um wide and its drc passes. This was
  read from the markers, the via's LEF and the flow; the fix (2.4 um stripes at the top, as in the
  partition) needs the top's grid and everything after it built again and was not run.
- record: ``runs/signoff.csv`` has no row for the top yet. A failing run is not recorded; the
  next full run that is to stand goes with ``--record``.
- macros: the routed database carried the early abstract's partition master with the final
  obstructions added for routing, six layers unlike the final abstract. The flow now reads the
  last ECO round's DEF again with the final abstract (``flow/fseq_top/handoff.tcl``); this
  database read that way passes macros 15 of 15 and routing 6 of 6.

The project's checks on this database
-------------------------------------

``scripts/check_outline.py`` passes 14 of 14::

    PASS partition aspect: 770.40 x 1233.12 um, height over width 1.6006 (target 1.6 +/- 0.02, taller than wide)
    PASS partition starting utilization: cells 359454 + macros 159440 over core 926015 um2 = 56.04% (target 56 +/- 1%)
    PASS channel u_channel_0 to u_channel_1: 24.96 um wide (at most 25, no overlap)
    NOTE top utilization: cells 1636240 + macros and partitions 4450881 over core 9020210 um2 = 67.48%

The top's die is 3,196.80 x 2,900.64 um (9.273 mm2), with 75,089 cells of its own besides fill and
3,087 antenna diodes.

The IR-drop sum (``scripts/ir_drop_sum.py`` on both sign-off reports) passes::

    PASS VDD drop: partition 1.18 mV (0.10%) + top 2.76 mV (0.23%) = 3.94 mV (0.33%), limit 24.0 mV (2.0% of 1.2 V)
    PASS VSS drop: partition 0.90 mV (0.08%) + top 8.76 mV (0.73%) = 9.66 mV (0.81%), limit 24.0 mV (2.0% of 1.2 V)

The script at first stopped on this run's partition report, whose drop items now give the
percentage ahead of the drop in mV; it reads both forms now, with a test case for the new one.

The rule check reads 0 signal wire on reserved Metal5 tracks and 0 unpadded cells, and
307,297.2 um of clock trunk wire off the rule on 2,247 trunks: every trunk is routed at the plain
width, 13,979.1 um of it off Metal4 and Metal5.

Flat timing (``scripts/flat_timing.py``, both levels' netlists and parasitics from their full
sign-off runs in one OpenSTA session a mode) passes 22 items and fails 19::

    FAIL func slow setup: worst slack -3.047927 ns, TNS -3125.102 ns, 3766 failing endpoints
    FAIL func slow hold: worst slack -0.122027 ns, TNS -0.684 ns, 10 failing endpoints
    FAIL func slow boundary_setup: worst slack -0.310332 ns, TNS -3.183 ns, 34 failing endpoints
    FAIL func slow u_channel_2 boundary skew: partition registers' mean arrival 3.7507 ns, top's 4.5632 ns, skew -0.8125 ns (within +/- 0.25); entry 1.8334 ns, insertion 1.9173 ns
    FAIL func fast hold: worst slack -0.05764 ns, TNS -0.719 ns, 31 failing endpoints
    FAIL shift slow setup: worst slack -6.010236 ns, TNS -75265.991 ns, 27782 failing endpoints

The partitions' registers are clocked 0.64 to 0.81 ns ahead of the top's at the slow corner
(0.21 to 0.31 ns at the fast corner). The top's register tree starts with 14 delay buffers
(``delaybuf_269`` to ``delaybuf_282``, 1.5 ns) ahead of its first branch, which put its registers at
4.56 ns while the partitions' clock pins were hung at 1.83 to 2.01 ns for an insertion of 1.91 ns.
The flat hold misses, which the per-level sign-off does not show, sit on this skew. The shift-mode
setup figure was not read further.

The crossbar change of run 036 on the same flow
-----------------------------------------------

Beside these runs, the top was built to detailed route on the RTL of run 036's patch, with the
catchup bench run in place (bench 13 of 13, coverage 3 of 3 and mutants 2 of 2 in sign-off's own
checks). At global route it reads -0.813 ns (TNS -153.2 ns) against -1.087 ns (-148.5 ns), and hold
-0.041 / -0.125 ns against -0.211 / -0.245 ns. Its worst path is the scheduler's ready vector
(``u_die_sched.ready_q[184]`` to ``ready_q[11]``); the crossbar's search is gone from the top of
the list. Its placement read -0.775 ns against -0.255 ns, also on the ready vector, so the
scheduler's paths move with the placement and are the next RTL matter.

Detail-routed and extracted before repair, the patched top reads -2.488 ns (TNS -1,304.3 ns) with
hold -0.106 / -0.114 ns, worst the ready vector again; the table is in run 036's record. Its ECO
was not run.

Not run or not closed
---------------------

- The second ECO round's database went through part of the sign-off only (listed above); its
  views and the full sign-off were not run.
- The partitions' clock trunks (7,970.2 um off the rule) and the top's (all at the plain width).
- The stricter antenna deck of the kit was not run on the top's GDS.
