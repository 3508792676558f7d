022: the intake's grant check, slot copies of the die state, and repair chains at the top
=========================================================================================

The top was placed with the committed RTL and place stage on the partition's final views of run
020 (ideal clock, 5% OCV, 260 ps uncertainty), and the worst paths were read from the placed
database. The committed RTL read ``-1.621`` ns. Its worst path was no longer the fanout of run
017. It ran from a readiness copy through the matrix to the winner's die, then through the
intake's check of whether the new die is granted, which decoded the winner's die to one-hot and
gathered it with a 16-way AND-OR, and then through the broadcast of the new slot's readiness to
all 64 readiness muxes::

    Startpoint: u_die_sched.ready_q[22]$_DFF_PN1_
    Endpoint: u_die_sched.ready_q[96]$_DFF_PN0_
     1    0.10    1.35    1.31    4.29 ^ _31855_/Y (sg13g2_nor4_2)
     4    0.03    0.10    0.19    6.67 v _34896_/X (sg13g2_and2_2)
     2    0.02    0.31    0.32    7.95 ^ _55733_/Y (sg13g2_nor4_2)
     2    0.01    0.22    0.16    8.32 ^ _55864_/Y (sg13g2_o21ai_1)
     8    0.05    0.04    0.14    9.20 ^ fanout1868/X (sg13g2_buf_16)
                                 -1.62   slack (VIOLATED)

The worst path from a suspend-event register (``-1.56`` ns) took the same way at its end, after
crossing the die flags' fanout buffers into that intake check. The two steps between the
winner's die and the broadcast cost about 2.3 ns against 0.5 ns for a 4-bit compare.

The fix
-------

The intake now checks the new die with the same 4-bit compare of the winner's die that every slot
makes, and the new slot's kept and taken readiness come from the new die's own ceiling mask,
credit count and event bits, picked by the new die and decoded after the pick, rather than from
the die flags that fan out to the 64 slots. The selection, the slots and the order are unchanged.

The place stage gets two changes. Its largest-size buffering takes up to four rounds instead of
three. After the rounds, the chains of ``rebuffer`` cells that their repair passes leave behind
are taken out once more, as after the first repair, with buffer removal kept off so that the
rounds' own buffers stay. The slot-copy trials below each had such a chain on a worst path, 19
and 26 ``sg13g2_buf_1`` in a row (2.2 and 2.5 ns).

Slot copies of the die state (tried, not kept)
----------------------------------------------

To remove the fanout of run 017 altogether, each slot kept its own copy of its die's ceilings at
or above its level (four flops) and of its die's free entries as a thermometer code (three flops),
updated in every cycle by the slot's own compare with the winner's die, so that only the raw event
bits fan out to the slots. A lockstep testbench checked the copies against the die registers in
every cycle. Two forms were built. In the first the slot written now took the intake's die and
level into its compare. In the second the intake's values were muxed in behind the compare, as in
the committed RTL, with the compare fix above.

The first form placed worse (``-1.858`` ns). The suspend-event path improved to ``-1.16`` ns,
but ``new_valid`` arrives at the scheduler about 5.6 ns into the cycle, and in that form it
selected the compare's operand, so the intake path became a loop path (``-1.31`` ns to the
readiness flops). Two chains of rebuffer cells gave the worst figures (``-1.86`` ns in the host
interface and ``-1.59`` ns to a die's credit count). The second form did not fit: the top
synthesized at 48,822 cells, and at 48,360 to 49,312 with four rewrites that give the same logic,
against the size limit of 48,000. The scheduler alone grew by about 1,700 cells with either form,
while the top grew by 2,000 to 4,000, since ABC maps the matrix differently once the scheduler is
flattened into the top. It was not placed. The copies stay a way to remove the event fanout if the
top gets room under the size limit.

Results
-------

All rows use the same flow, the partition's views of run 020 and an ideal clock. The committed
RTL and the first slot-copy form were placed with the committed place stage, the two later forms
with the new one. Cell counts are the top's synthesized standard cells and the placed count with buffers.

================================================= ================ ================ =================
Step                                              Top cells        Scheduler alone  Top WNS / TNS
                                                  (synth/placed)   (synth)          (ns)
================================================= ================ ================ =================
committed RTL (run 017)                           44,805/62,344    22,183           -1.621 / -417.7
slot copies, intake in the compare (first form)   46,841/64,551    24,564           -1.858 / -876.2
slot copies, intake behind the compare            48,822/not run   23,900           not placed
compare for the new die, new slot from raw picks  44,831/62,268    not run          -0.458 / -61.2
  (committed first), with the new place stage
same, new die checked in the slot it goes to      46,227/64,118    not run          -0.244 / -13.8
  (kept), with the new place stage
================================================= ================ ================ =================

Worst paths by group, read from the placed databases with the same script (ns):

=========================================== ============ =========== ========== ==========
Group                                       Committed    First form  Compare    In the slot
=========================================== ============ =========== ========== ==========
to the readiness flops                      -1.621       -1.310      -0.458     -0.221
from the suspend-event registers            -1.562       -1.162      -0.337     -0.188
to the die credit counts and masks          -0.081       -1.591      +0.326     +0.375
to the host interface                       -0.212       -1.858      +0.011     -0.007
to the crossbar                             -0.696       -0.453      -0.265     -0.244
failing endpoints                           499          908         296        167
=========================================== ============ =========== ========== ==========

The compare with the new place stage reads ``-0.458`` ns, 28 ps short of the ``-0.43`` ns
target, and TNS falls from -417.7 to -61.2 ns. The rounds buffered 269, 52, 35 and 13 gates, and
the second chain pass took out 23 rebuffer cells. The worst path is still the intake's check, now
behind the compare, but the new slot's readiness then crosses five levels of ``sg13g2_buf_16``
(0.8 ns) to the readiness muxes of all 64 slots::

     1    0.04    0.69    0.81    3.66 ^ _30539_/Y (sg13g2_nor4_2)
     2    0.01    0.06    0.15    5.70 v _34973_/X (sg13g2_and2_2)
     1    0.01    0.11    0.17    6.46 v _56007_/Y (sg13g2_xnor2_1)
     2    0.01    0.22    0.22    6.97 ^ _56118_/Y (sg13g2_o21ai_1)
     2    0.03    0.03    0.14    7.94 v fanout2045/X (sg13g2_buf_16)
                                 -0.46   slack (VIOLATED)

Behind it come the suspend events through the die flags (``-0.337`` ns), the matrix into the
per-slot compare (``-0.334`` ns) and the crossbar's channel outputs (``-0.265`` ns). The matrix
row still has single-size gates at 0.6 to 0.8 ns each (``nand4_1``, ``nor4_2``, ``a22oi_1``).
The committed RTL was not placed with the new place stage, so the table does not split the gain
between the RTL and the stage. Run 016 put the placement noise at about 0.5 ns.

The new slot's broadcast was then taken out as well. The slot that ``new_slot`` points at makes
a second compare of the winner's die, with the new die in place of its own, and checks the
winner's ceiling against the new level, so the intake's readiness is decided in that slot and no
broadcast follows the compare. The operands are picked by the slot decode without ``new_valid``.
The result is used only when the slot is written, so the slot's own die on the other leg of that
pick never reaches an output (the mutant check proved one such mutant equivalent), but it keeps the
64 compares apart, which synthesis would otherwise merge into one with the broadcast behind it. It
costs 1,396 cells in synthesis and reads ``-0.244`` ns placed (TNS -13.8), which meets the
``-0.43`` ns target. The worst path is then in the crossbar (``u_xbar.complete_q``). The
scheduler's worst is the loop at ``-0.221`` ns, and the suspend events through the die flags of
run 017 follow at ``-0.188`` ns. Hold reads -0.001 ns (TNS -0.001) at the slow corner after the place stage's
hold repair. The place stage's report also lists a slew of 2.53 ns against
2.51 ns on one crossbar FIFO net.

Hold at the placed stage stays at or above 0.000 ns at both corners in every other row.

Checks
------

- The scheduler's unit testbench (run outside make) passes all eleven cases on every RTL form
  above.
- A lockstep testbench of the committed scheduler and the working one (scratch, not committed)
  ran 2,000,000 random cycles on every form, with every intake field random in every cycle, also
  without ``new_valid``. Grants, ceiling masks, protocol errors and all four readiness copies agreed
  in every cycle, and for the slot-copy forms so did every copy with its die's registers. It covered
  51,988 intakes on the die being granted, 11,537 of them blocked by the granted ceiling. It failed
  on two mutants of the compare form (the dequeue dropped from the new slot's credit, and the event's
  clear dropped from its ceiling mask) and on four of the slot-copy forms.
- ``signoff run signoff/fseq_top.toml --only lock,design,bench,coverage,mutants`` on the RTL
  committed first:
  all twelve bench runs pass with the same FIGURE lines as before (``bench_sector_cycles=267``,
  ``bench_read_latency_cycles=9``, ``bench_cycles=46912``). Mutants catch 27 of 30 (at least 26)
  and 19 of 20 in the control draw, with the same three survivors outside the scheduler and the
  same control survivor as run 017. Coverage is 98.5% of lines and 97.2% of branches. The first
  slot-copy form gave the same mutant figures, with 98.5% and 97.3% coverage. On the kept RTL it
  passes again with 27 of 30 (three proved equivalent, one of them the unused leg of the intake's
  die pick) and 19 of 20, and 98.5% of lines and 97.3% of branches. The lockstep testbench passes
  2,000,000 cycles on it and fails on a mutant that drops the new level from the slot's check.
- ``make xsim`` passes (390 cycles, every control output known) on the RTL committed first. It
  was not run again on the kept RTL.

Not run: the Murphi models (the grant order and pipeline are unchanged), the clock tree, routing and
sign-off timing. Top figures rest on the partition's views and are placement estimates with an
ideal clock. The placed figures are single runs, and run 016 put the placement noise at about 0.5 ns.
