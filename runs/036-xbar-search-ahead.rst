036: the crossbar's read-slot search a cycle ahead
=================================================

Run 035's worst setup path at global route runs from a program reader's slot register through its
hold judgment, the bank arbiter and the data switch to the clock-gate enable of a channel write
buffer's head register (-1.09 ns). The patch beside this record has two steps:

- Each program reader registers its hold judgment a cycle ahead, assuming that it takes a word
  and the host writer none, so its bank request comes straight from flops. The judgment can only
  err towards waiting. The bench's catchup run, added afterwards, measures what that costs: a reader
  that has caught up takes a word only once the writer has written the next one, so a program
  sector whose host data come slowly starts at the PHY 2 to 3 cycles later (935 against 843 cycles
  over the run's 39 caught-up sectors, 32,523 cycles for the run against 32,510).
  An assertion compares every request with the exact judgment.
- The channel write buffers read their oldest word from the ring (``HEAD`` 0 in
  ``fseq_top_fifo``), so that a grant moves only the read pointer and count, and no clock gate
  waits on the arbiter.

On the top's bench both steps pass all 12 runs with cycle counts equal to the design's (sector
267, read latency 9, workload 46,912 cycles). Unit synthesis gives 46,967 cells against 46,455.
OpenSTA on the synthesized netlist with ideal clocks and no wires puts the worst arrival from the
slot registers at 1.45 ns against 6.04 ns. These figures leave out wires and the gates' early
clock, and no layout was run.

The bench's first twelve runs never let a program reader catch up with the host writer, so a
mutant whose reader never holds passed them all. The catchup run closes that gap: with the patch it
passes, and with the patch's reader made never to hold (``hold`` tied to 0) the patch's own
assertion fires first, and with assertions left out of the build the run fails on its data check
at cycle 2,488, as it does on the design without the patch. Coverage, mutants and the four-state
run were not run on the patch.

Layout on the flow of e21edd1
-----------------------------

The top was then built with the patch beside run 037, on the same partition views and thread
counts, to its detailed route. The patch is in the design since commit 7ebb073, where CI passed
with it (sign-off's bench 13 of 13, coverage and mutants at both levels).

=========================== ========================= =========================
Stage                       design (run 037)          with the patch
=========================== ========================= =========================
placement, repaired         -0.255 / -23.2            -0.775 / -129.2
clock tree                  -0.877 / -31.2            -0.721 / -141.3
global route, repaired      -1.087 / -148.5           -0.813 / -153.2
global route, hold          -0.211 / -0.245           -0.041 / -0.125
detailed route, extracted   -2.883 / -1,011.6         -2.488 / -1,304.3
extracted hold              -0.391 / -0.202           -0.106 / -0.114
=========================== ========================= =========================

Setup figures are WNS / TNS in ns at the slow corner, hold the slow and fast WNS. Detailed routing
took 4,141 s and ended with 0 violations and 0 antenna nets. The crossbar's search is gone from
the worst paths. They are now the die scheduler's ready vector, from ``u_die_sched.ready_q[184]``
to ``ready_q[11]`` at global route and down to -2.49 ns once extracted, and then reset recovery
into the channel output buffers (-0.86 ns). The ready vector moves with the placement (it read
-1.49 ns extracted without the patch), and it needs an RTL change of its own. The ECO stage was
not run on this layout.

