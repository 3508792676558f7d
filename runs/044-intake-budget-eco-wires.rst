044: program intake at 65 waiting programs, the partition's ready budget and the top's ECO reroute
===================================================================================================

The host interface let a program for a busy slot wait for room in the full program order queue,
with its rejected status behind it (design review row D6). The mend counts the programs waiting
for their data at the ports and drops ``host_cmd_ready`` at the handshake that makes 65. The
partition was laid out again with a new budget on ``stg_out_ready``, and the top from synthesis on
the mended RTL, with an ECO that keeps the wires of the nets it does not change. Figures are the
flow's own OpenSTA and router counts unless called sign-off.

Program intake
--------------

The program order queue holds 65 entries, one for each slot and one for a rejected program, and a
rejected program takes an entry too, so that its data can be dropped in command order. The host
interface checked for room only when a program left the head of its two-entry command FIFO, and
``host_cmd_ready``, registered, fell only once both places were taken. With a program waiting for
data in all 64 slots, the programs for busy slots 5, 6 and 7 were all taken. One program waited in
the routing registers, so slot 5's and slot 6's took the queue's last two entries (66 programs
waiting), and slot 7's waited at the FIFO's head with its rejected status until host_wr had sent a
whole sector.

The host interface now counts the programs taken at ``host_cmd`` whose last data word has not
been taken on ``host_wr``, which is the count that the interface specification states, and
``host_cmd_ready`` falls at the handshake that makes it 65. A program then always finds room in
the order queue, whose overflow assertion held in every bench run, and the room check at the FIFO's
head is gone. The specification now says when a program stops waiting, and that host_wr takes at
most two words past the last free staging slot.

``full_order_queue`` drives the reported sequence. A port monitor counts the waiting programs from
handshake to last data word and bounds every rejected status to 64 cycles:

================== ================================================= =========================
Busy slot          45aa2fd^ (before)                                   45aa2fd (after)
================== ================================================= =========================
5                  taken at +64, rejected status 7 cycles later        taken at +64, 7 cycles
6                  taken at +65 while 65 waited, 12 cycles             taken at +592, 7 cycles
7                  taken at +66 while 66 waited, 533 cycles            taken at +722, 9 cycles
================== ================================================= =========================

The case fails on the RTL before the mend and passes after it. The mend keeps the figures at
queue depths 2, 5 and 8 (scratch builds with ``QUEUE_DEPTH`` changed): 267 cycles a sector and a
read latency of 9 cycles on workload seeds 1 to 4, and ``full_order_queue`` passes at each depth.
Sign-off's lock, design, bench (16 items), coverage and mutant checks of the top pass with
``--only`` on cc875f0 (mutants 26 of 30 and 19 of 20, the same five survivors as run 043; the
die-select survivor is now numbered 100). The bench's runs took 56 s of simulation in that run.

Partition budget of ``stg_out_ready``
-------------------------------------

Run 043's partition failed sign-off by 0.0625 ns from ``stg_out_ready`` to the output stage's
data flops. The pin selects the next word of the 67-bit output register, so it drives a
load-enable tree across the stage, and it is the one north input that the partition does not
register next to its pin. The north budget gave it 2.5 ns, as for a pin followed by a flop. At the
top's placement of this run the crossbar's ready register reaches the pin 1.0 to 1.6 ns after its
clock, with 4.9 ns of slack on each channel::

  Startpoint: u_xbar.gen_channel_out[0].ready_q$_DFF_PN0_
  Endpoint: u_channel_0 (rising edge-triggered flip-flop clocked by core_clk)
          4.49    4.49   clock network delay (propagated)
  0.93    5.42 ^ u_xbar.gen_channel_out[0].ready_q$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
  0.31    6.13 ^ u_channel_0/stg_out_ready (fseq_channel)
                 4.87   slack (MET)

The partition now budgets the pin at 5.2 ns, 1.0 ns below the north budget, which leaves it
3.5 ns and the top about 3.9 ns of slack.

A balanced rebuild of the enable tree was tried first, in the partition's ECO on run 043's routed
database (``runs/044-chain-rebuild.patch``, which applies at b706d4e and is not in the flow).
Drivers ahead of four or more buffers in series on a failing path lost their trees, and their sinks
were split by location into groups of eight, each behind a buf_8. Five trees were rebuilt (49
buffers six deep for 264 sinks, 43 buffers seven deep for the enable's 158 sinks, and three more),
and the first round's estimate rose from -0.268 to -0.153 ns. The hold repair then put a 0.77 ns
delay cell between the two levels of the enable's tree, and nand3_1 sinks of the shallower tree
drove long wires, so the final database read -0.132 ns (run 043: -0.061 ns). In the global-route
stage the same rebuild read -0.82 ns after a fresh global route without setup repair, and taking a
tree apart while the incremental global router runs stops on GRT-0703. Partition --------- The
partition's RTL has not changed since d5b5a38, so synthesis gave the netlist of run 043 (17,338
cells). Every stage from the floorplan on ran again by make, on the new budget and the flow of
b706d4e. ===================================== ===================== ==================== Stage
setup WNS / TNS (ns) hold slow / fast (ns) =====================================
===================== ==================== placed, repaired -0.009 / -0.009 -0.548 / -0.234 clock
tree -0.129 / -1.571 +0.121 / +0.047 global routes -0.327 / -0.456 +0.173 / +0.041 ECO round 1,
routed and extracted -0.220 / -2.695 +0.210 / +0.056 ECO round 1, repair estimate -0.015 / -0.015
+0.210 / +0.056 ECO round 2, routed and extracted -0.214 / -0.464 +0.197 / +0.059 ECO round 2,
repair estimate +0.039 / 0.000 +0.197 / +0.059 final, extracted +0.038 / 0.000 +0.191 / +0.054 sign-
off (e14b911, ``--record``) +0.038 / 0.000 +0.039 (worst of all corners)
===================================== ===================== ==================== The detailed route
took 49 minutes with two antenna rounds and ended with 0 violations. The second ECO round first
stopped on a long-net driver whose name holds escaped bus brackets, which the partition's ECO looked
up in one form only (b706d4e finds both, as the top's did). Sign-off passes all 28 checks: setup
+0.038 ns (``stg_in_data[20]`` to an input place), hold +0.039 ns, IR drop 0.087% / 0.081% (VDD /
VSS), coverage 97.55% of lines and 96.36% of branches, and mutants 26 of 30 and 18 of 20 with the
survivors of run 043. The sdc check first failed on the new budget, since the sign-off configuration
still declared 6.2 ns for every north input (e14b911). The rule check reads 0 blocks on reserved
tracks and 0 unpadded cells, and 7,735.87 um of clock trunk off its rule (open since run 020).

Top
---

The top was synthesized on 45aa2fd: 40,637 cells with 11,728 flops (run 043: 40,611 and 11,721).
Its readiness loop in the die scheduler came out as a chain again, as in run 042's trial: from
``ready_q[1]`` through a nor3, eleven and2 and and3 gates, an a22oi, a nand4 and a nor4 to the
grant's die compare and back to ``ready_q[60]``, where run 043's synthesis kept the prefix OR
shallow. Every stage's worst path is this loop:

===================================== ===================== ====================
Stage                                 setup WNS / TNS (ns)  hold slow / fast (ns)
===================================== ===================== ====================
placed, repaired                      -1.438 / -128.0       +0.063 / +0.001
clock tree                            -1.503 / -371.2       +0.082 / +0.016
global routes                         -1.345 / -178.1       -0.277 / -0.223
routed and extracted                  -1.269 / -137.9       -0.203 / -0.210
ECO round 1, repair estimate          -1.142 / -97.0        +0.060 / +0.045
ECO round 2, routed and extracted     -1.229 / -121.6       -0.372 / -0.291
ECO round 2, repair estimate          -1.090 / -90.2        +0.154 / +0.050
final, extracted                      -1.224 / -117.5       +0.159 / -0.005
final after the ECO after sign-off    -1.224 / -117.5       +0.159 / +0.040
===================================== ===================== ====================

The global routes had 0 overflow and 10.36 m of wire, after the crowded-pin spreading placed 565
cells again (highest bin 0.335, then 0.242 pins/um2). The route stage took 70 minutes: 53,345
violations in the first pass, 0 at the 8th iteration, then three antenna rounds, leaving 0
violations and 0 antenna nets.

The route stage ran by hand with the flow's scripts (``route.tcl``, then ``parasitics.tcl``,
``eco.tcl``, ``eco2.tcl``, ``handoff.tcl``, ``final.tcl``, the GDS merge, ``model.tcl`` and
``write_sdc.tcl``), because the partition was being laid out again beside it. The route and the
first ECO round read run 043's partition abstract and timing views; the second round, the final
database and the hand-off views read this run's. The two abstracts differ only in where the
obstructions start at the partition's west edge (0.815 um against 1.295 um from it), and the
top's sign-off drc and lvs read the merged GDS.

ECO reroute
-----------

The incremental global route destroys the wire of every net that a repair marked, also when
repair_timing undid the change, and reroutes only the guides of nets whose pins moved. On run
042 that took the wires of 810 nets the round had not changed, most of them in the crowded window
above the first staging bank. c611353 copies the wire of every net that the round does not touch
before ``global_route -end_incremental`` and puts it back on each such net that lost it. A first
try that started the global router after the repairs routed no net (GRT-0014, 0 nets), and one
that took the wires off their nets while it ran ended in GRT-0232 (congestion too high), probably
because the router then counted the usage of the rerouted nets twice.

======================================== ====== ====== ====== ==================================
ECO round 1 reroute                      0th    1st    2nd    end
======================================== ====== ====== ====== ==================================
run 042, 6,711 nets                      31,300 12,622 12,566 about 9,450, stopped after 80 min
run 043, 7,189 nets                      31,911 6,487  5,358  unfinished at landing
run 043's database with c611353 (trial)  25,926 3,602  2,988  184 at the 7th, stopped
run 044, 6,794 nets, 78 wires put back   21,058 2,418  1,992  0 at the 7th
======================================== ====== ====== ====== ==================================

The trial on run 043's routed database, in a scratch folder, put back 466 wires. In this run the
first round took 28 minutes with its repairs and three antenna rounds, and left one antenna net.
The second round rerouted 4,939 nets (23 wires put back) to 0 violations and 0 antenna nets, in 17
minutes with its repairs.

ECO after sign-off
------------------

The first sign-off of the top (on b35589b) failed its routing check on two nets that the top had
routed over the partition's west edge, where the final abstract's obstructions now start:
``rem_data[175]`` against ``u_channel_3`` (two Metal2 shorts and one Metal3 spacing) and
``clknet_leaf_600_core_clk_regs`` against ``u_channel_2`` (two Metal3 shorts). Its lvs passed. Its
slack check also found one hold endpoint at the fast corner, -5 ps from
``u_xbar.gen_channel_out[3].data_q[38]`` to the channel buffer's entry 0. ``eco_signoff.tcl``
(a6b47a4), run by hand and outside make and CI, starts from the second round's database, adds the
final obstructions to the partition's master, routes the two nets again, and puts a delay cell on
the two endpoints under 0.02 ns of hold on the final parasitics. Its reroute of 6 nets ended with
0 violations in four iterations. The hand-off, final database, GDS and views were then made again
from it, and the top was signed off a second time.

Top sign-off and flat timing
----------------------------

The second sign-off of the top ran on a6b47a4. Its slack check fails on setup alone: -1.224 ns on
187 of 24,805 endpoints (TNS -116.9 ns); the flow's timer on the same database puts 160 of them in
the die scheduler and 27 in the crossbar. Hold passes at every corner and in both modes. Routing,
lvs, electrical (the ``test_mode`` slew of run 040 included), crossings (7 items, the mended
register bridge's synchronizer among them), equivalence, gate-level simulation (24 runs), IR drop
(0.20% / 0.68%), coverage and mutants (26 of 30 and 19 of 20) pass. The drc check passes as well (57
minutes), so the run ends with SIGNOFF FAIL on the slack check alone, 29 checks passing. Coverage
reads 98.80% of lines and 98.12% of branches.

Flat timing (``scripts/flat_timing.py`` on both levels' sign-off netlists and parasitics) passes
40 of 41 items. The failing one is the top's own setup miss at -1.224 ns. Boundary setup reads
+0.284 ns, shift setup +0.487 ns (run 040: -0.745 ns on 6,178 partition registers from the reset
pin), flat hold +0.040 ns at the fast corner, and the boundary skew lies between -0.133 and
+0.013 ns. The rule check of the top reads 0 blocks on reserved tracks and 0 unpadded cells, and
311,452.4 um of clock trunk at the plain width.

Not run
-------

``make signoff`` was not run; its steps were run one by one as above. The outline check (14
passed: outline, 24.96 um channels, top utilization 69.98%) and the feed-point check (the
partition's power file matches the top's grid) pass on the final databases; the IR-drop sum of
both levels reads 0.28% / 0.76% (VDD / VSS) against 2%. The top's stages from the
route on ran by hand, so ``make`` would build the top again from its floorplan. The mutant check
of the top lists the same five survivors as run 043.
