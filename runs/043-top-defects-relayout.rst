043: five top-level defects mended, both levels laid out again
==============================================================

Five faults of the top level against the interface specification were mended in the RTL, each
with a bench case that fails before its fix (design review rows D1 to D5). The mends reach both
levels: the partition's sector buffers (D1) and the top's host interface, staging crossbar and
register bridge (D1 to D5). The machine had been replaced, so both levels were built by make from
an empty folder. Figures are the flow's own OpenSTA and router counts unless called sign-off.

Bench
-----

The five cases run in one bench run, with two more that were added against surviving mutants
(below) and ``rejected_data``, which sends the data of a program for a busy slot and of one past
the page end between accepted programs. ``order`` and ``slots`` now share one run, since sign-off
takes twelve runs at most.
On the RTL before the mends (bd95a25) each case failed with its own first error:

============== ===================================================================================
Case           First error on bd95a25
============== ===================================================================================
reads_order    status of slot 42 read ... before its sectors: 0 of 1 sent; status
               0000018000000019 of slot 25 ... flags sectors 0180 outside its own 1000
busy_slot      erase for busy host slot 1: no rejected status within 64 cycles of the handshake;
               the rejected command for slot 1 reached die 11
program_intake 6 commands still waiting at host_cmd after 400 cycles, host_cmd_ready low in 388;
               host_wr took 258 words with grants off, then host_wr_ready stayed low
absent_read    no status for slot 1 read level 0 die 6 in 5000 cycles
reset_csr      register 04 read, core reset 5 core_clk cycles after csr_req for 2 cycles: reads
               00000000, expected the reset value 00000003 or 00000001 from before the reset
============== ===================================================================================

All five pass on e61b0dc, as do the other runs: sign-off's lock, design, bench (16 items), coverage
and mutant checks of the top pass with ``--only`` (bench 267 cycles a sector, read latency 9
cycles; mutants 26 of 30 and 19 of 20).

Five mutants of the top survived: a fetch error never reset, the STATUS read, a copyback term of
the suspend ceiling, an inverted clock on entry 33 of the program order queue, and the die-select
update during a held read. Two cases were added to the same run against them, ``program_backlog``
(all 64 slots hold programs waiting for data, then the data flow and every row is read back) and
``ceiling_fields`` (ceilings of background erases, reads and a copyback, STATUS during that
traffic, and a program cut by a core reset). The mutant check on them still lists all five (26 of
30 and 19 of 20, 1,098 s). Four cannot show at the ports: the top cuts host data into whole
sectors, so no fetch error can arise; STATUS is 0 unless the partition breaks the ceiling
protocol; the changed ceiling value goes out only without a suspend event, when the top ignores
it; and entry 33 is never read in the cycle it is written. The fifth keeps the last die selected
between operations, which the specification does not forbid. The bench's runs now take 48 s of
simulation in all, over the 40 s that sign-off advises.

The staging share and the sector figure
---------------------------------------

Taking away the crossbar's limit of two program sectors per channel in staging (D3) let program
data fill all twelve shared slots, and the workload run then missed its sector figure. The fix was
found by the workload bench over seeds, on scratch builds of the RTL:

=================================================================== ==============================
Staging rule                                                        Workload, seeds 1 to 64
=================================================================== ==============================
per-channel limit of two program sectors (before)                   267 on every seed tried
reads keep 7 shared slots while read data are in staging            272 at seed 20; 269 at seed 1
                                                                    on the RTL as Yosys reads it
                                                                    (sign-off's mutant check)
reads keep 7 shared slots at all times                              272 at seed 20
reads keep 9 while read data are in staging                         282 at seed 33
reads keep 9 while a read is granted or its data are in staging     267 on every seed
reads keep 7 while a read is granted or its data are in staging     272 at seed 20, 268 at seed 52
=================================================================== ==============================

The last but one is in the RTL: the top marks each slot whose read has been sent to a channel
until its completion, and staging holds 9 shared slots for reads while any is marked. With grants
off nothing is marked, so program data take all twelve shared slots, as ``program_intake``
checks. The interface specification states the shares.

Partition
---------

The partition was rebuilt from synthesis on the RTL of d5b5a38 (the sector buffers' release order;
the partition's RTL has not changed since), with the flow of 389a9c5.

===================================== ===================== ====================
Stage                                 setup WNS / TNS (ns)  hold slow / fast (ns)
===================================== ===================== ====================
placed, repaired                      -0.009 / -0.009       -0.548 / -0.234
clock tree                            -0.095 / -1.727       +0.121 / -0.089
global routes                         -0.284 / -1.491       +0.194 / -0.044
ECO round 1, routed and extracted     -0.458 / -4.597       +0.228 / -0.015
ECO round 1, repair estimate          -0.268 / -1.619       +0.228 / -0.015
ECO round 2, routed and extracted     -0.935 / -11.09       +0.217 / -0.021
ECO round 2, repair estimate          -0.048 / -0.113       +0.217 / +0.055
final, extracted                      -0.061 / -0.270       +0.211 / +0.056
sign-off (e61b0dc, ``--record``)      -0.0625 / -0.292      +0.211 / +0.058
===================================== ===================== ====================

The placed hold figures are before hold repair, which the clock tree stage does. The detailed route
ended with 0 violations in 45 minutes.

Sign-off fails on setup alone: every other check of its 28 passes, among them drc, lvs, the
gate-level simulation (20 runs), equivalence, crossings, IR drop (0.087% / 0.084%), coverage
(97.55% lines, 96.36% branches) and mutants (26 of 30 and 18 of 20). The 16 failing endpoints are
the output stage's data flops behind ``stg_out_ready``::

  6.20    8.42 v input external delay
  ...     8.96 v _21906_/Y (sg13g2_inv_4)
  0.15    9.12 v rebuffer4627/X (sg13g2_buf_8)
  0.13    9.24 v rebuffer3472/X (sg13g2_buf_16)
  0.15    9.40 v fanout902/X (sg13g2_buf_16)
  0.14    9.54 v fanout901/X (sg13g2_buf_16)
  0.13    9.67 v fanout894/X (sg13g2_buf_16)
  0.13    9.80 v fanout893/X (sg13g2_buf_16)
  0.12    9.93 v fanout890/X (sg13g2_buf_16)
  0.19   10.12 ^ _22476_/Y (sg13g2_o21ai_1)
                 -0.06 slack (VIOLATED)

The output register's load enable, which the late ready pin selects, reaches the stage's data
flops through a tree that the repairs have grown to seven buffers deep; at placement the same path had two
(``fanout887``, ``fanout886``) and met. Run 040's partition, on the same flow and one small RTL
change earlier, closed at +0.030 ns. Tried here, none of them kept in the flow except the first:

- The long-net step of the ECO buffers weak single-size drivers from 0.4 ns of slew instead of 0.5
  (389a9c5; in the first round it placed 67 buffers): the final figure stayed at -0.061 ns.
- ``repair_timing -sequence "unbuffer,sizeup,swap,buffer,clone"`` in the second round: -0.048 ns
  estimated, as before.
- A third ECO round from the second's database stopped at its first repair with RSZ-0074 (no global
  route for a net of the tree).
- After the repair, each gate at the end of three buffers in series on a failing path took its
  input two buffers further up (24 gates): -0.493 ns estimated, since the upper buffers then drove
  long nets. Not kept.

What is left is a balanced rebuild of that tree in the ECO, or a placement that keeps the enable's
tree shallow, for the next run.

Top
---

The top was synthesized on e61b0dc (954f4ef later removed an unused port and the logic behind it,
which synthesis had already dropped): 40,611 cells with 11,721 flops (38,064 before the mends; the
specification's limit is 48,000). Placed and repaired: -0.302 ns (TNS -16.8 ns), against -0.598 ns
in run 040 on the RTL before the mends. After the clock tree it read -0.624 ns (TNS -43.4 ns),
and after the global routes, with the crowded-pin spreading of run 041 (525 cells in bins over
0.20 pins/um2, highest bin 0.282, then 0.242), -0.911 ns (TNS -75.6 ns; -1.846 ns before repair)
with 0 overflow and 10.58 m of wire. Run 041 read -0.953 ns at the same point. Hold at the global
routes was -0.244 / -0.273 ns, which the ECO round repairs.

The main detailed route converged as in run 041: 55,405 violations after its first pass, then
21,924, 19,818, 1,011, 161, 107, 33, 2 and 0 at its 8th iteration, in about 45 minutes. After the
second pass, 15,440 were left, most of them Metal2 shorts (7,652) and spacing (4,984), spread over
the band with at most 440 in any 100 um square (the crowded window of run 041 holds the most). The
antenna check then found 247 nets over the ratio. Three antenna rounds followed, each with a
reroute that reached 0 violations (left 40, 10 and 7 nets over the ratio), and the route stage
ended in 81 minutes with 0 violations and 7 antenna nets left to the ECO. In run 041 the same
stage took 2 h 35 min, with each antenna round's reroute stalled in the crowded window for 34 to
48 minutes.

Extracted before the ECO (the first round's own reading): setup -0.898 ns (TNS -68.2 ns), hold
-0.313 / -0.256 ns. Run 041 read -1.058 ns (TNS -54.0 ns) at the same point. The first ECO round
placed 102 clock-leaf buffers, 10 buffers ahead of the partitions' clock pins, 33 after weak
drivers of long nets and 10 at the drivers of slow nets, and estimates -0.569 ns (TNS -27.3 ns)
with hold +0.085 / +0.047 ns. It then took 7,189 nets off (3,739 for their extended points) to
route them again, and the incremental global route rerouted 2,374. The detailed reroute read
31,911 violations after its first pass, then 6,487 and 5,358 (run 042: 31,300, 12,622 and
12,566). Of the 5,358, 1,625 lay in the 100 um square at x 2,000 and y 2,000 um and 691 in the one
at x 2,400 um, over the first staging bank, so the crowded window is again where the reroute is
slow. That reroute was still running when the work was landed, so the top has no ECO
result, final database or sign-off on the mended RTL, and the ECO reroute problem of run 042
(wires dropped by the incremental global route) is not yet solved.

Stage runs after the route were started by hand with the flow's own scripts (parasitics.tcl,
eco.tcl), because main's RTL had changed since this run's synthesis by the unused port (954f4ef)
and make would have started the top again from synthesis.

Not run
-------

No flat timing, rule check or top sign-off was run on the mended RTL. The crossing check of the
mended register bridge runs only in the top's full sign-off, which needs a routed top, so the
bridge's new synchronizer and its reasons in the crossing entries have not been checked by it.
