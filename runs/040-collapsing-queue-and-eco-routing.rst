040: the scheduler as a collapsing queue, the ECO's incremental routing, and the partition's reset delay
=========================================================================================================

Run 038 left the top at -2.368 ns after its ECO rounds, most of it in the die scheduler's grant
loop and in the reroutes of the ECO rounds, and flat shift-mode timing failing on the partition's
reset path. This run changed the ECO's incremental routing and signed off the top again on run
038's routed database, moved the partition's reset delay cell and signed the partition off, and
replaced the scheduler's priority matrix with a queue kept in grant order. The top with the new
scheduler was built from synthesis in the same session; how far it got is below.

The ECO's incremental global route
----------------------------------

The guides that the second ECO round of run 038 gave net ``_05359_`` (the ``nand4_1`` on the
worst final path) run east from the driver at (954, 1701) um to x = 1,173 um and back to the load
at (940, 1478) um, 703 um of wire for pins 223 um apart. No macro lies in that column (1,741 cells
between x 930 and 1,010 um). The main route had filled its gcells up to its layer adjustments
(Metal2 0.3, Metal3 0.15, Metal4 and Metal5 0.05), and the session's router, which sees the routed
nets as usage, took the rerouted nets round them. The ECO's session now keeps half the adjustment
on Metal2 and Metal3 and none above (6742bde); the detailed router fits the wires into the real
tracks and ended both rounds with 0 violations.

The top was taken again from run 038's routed database (the RTL of 038 and this run's first
commits are the same), with the new partition views, the slew and capacitance margins of f692f31
(their first use) and this change. Flow figures at the slow corner:

================================ ====================== ====================== ==================
Point                            Run 040 (ns)           Run 038 (ns)           Nets rerouted
================================ ====================== ====================== ==================
detail-routed                    -1.142 / -257.2        -1.142 / -257.2
round 1, repaired (estimates)    -1.328 / -281.5        -1.328 / -281.1        6,983 (2,125 new guides)
round 1, rerouted and extracted  -1.440 / -364.5        -1.721 / -447.7
round 2, repaired (estimates)    -0.996 / -157.4        -0.753 / -103.8        5,233 (521 new guides)
final database                   -1.313 / -309.2        -2.368 / -674.3
================================ ====================== ====================== ==================

The second round's reroute now costs 0.32 ns where it cost 1.6 ns. Hold ends at +0.060 / +0.043
ns. Sign-off with ``--record`` on ae7ba95 (these rows are in ``signoff.csv``):

::

    FAIL  electrical   15 of 19 items passed
          fail slew/func/slow_1p08V_125C: 3 pins over; worst u_channel_3_test_mode_diode/A 3.035 ns (at most 2.507)
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_xbar.gen_channel_out[3].data_q[35]$_DFF_PN0_/Q 300.7 fF (at most 300)
    FAIL  slack        38 of 39 items passed
          fail setup/func/slow_1p08V_125C: -1.3132 ns (at least 0), u_die_sched.ready_q[75]$_DFF_PN0_/Q to u_die_sched.ready_q[22]$_DFF_PN1_/D; 522 of 26919 endpoints miss, by 307.6 ns in all
    FAIL  lvs          11 of 12 items passed
          fail gds/macros: 1 macros differ from their own GDS files: fseq_channel
    ERROR drc          2 of 3 items passed, 9280 s
          error run: klayout exited with -9: no output; see .../signoff/fseq_top/drc/extra0.log
    SIGNOFF FAIL fseq_top (not signed off): 26 passed; failed: drc, lvs, slack, electrical

Run 038's two electrical misses (the ``nand4_1`` slew and the SRAM output) are gone. The new slew
miss is ``test_mode``: an input port that placement's port buffering left unbuffered, 4.3 mm of
wire to the four partitions and three muxes, at 0.744 pF (0.638 pF in run 038, with the same
length). The ECO's buffering of slow nets looked only for a cell driver; a port driver now gets
its buffer at the port (eecf821, tried on this database in a scratch session, not yet in a run).
The flop output is 0.7 fF over. The lvs miss is of this run's making: the partition was swapped
for the one below after the top's GDS had been merged with the previous partition's GDS. The
top's GDS streamed again with the new partition's GDS (the flow's own klayout command, into a
scratch folder) passed sign-off's lvs alone (``--only lvs``, 12 of 12 items, 1 passed).

The drc check did not finish: one of its three decks (``extra0``) was killed by the kernel's
out-of-memory killer at 17.8 GB while the top's detailed route, another sign-off run and a
mutant run shared the machine's 47 GB, and sign-off reports it as an error (``klayout exited with
-9``). The other two drc items passed. Sign-off's hold figure is +0.027 ns (the flow's +0.043).
The top's sign-off has to run with the machine to itself.

The partition's reset delay cell
--------------------------------

Hold repair runs in func mode, where the only timed load of the partition's ``rst_n`` is the
retiming flop's removal check. It had put a ``sg13g2_dlygate4sd3_1`` between the pin and the fork
to the test mux, so that shift mode carried it too. The ECO round now takes such cells off the
shared path and chains them onto the retiming flop's branch (``flow/fseq_channel/test_reset.tcl``,
b6ce156); the first round moved one cell, the second found none. Shift-mode removal through the
mux at the fast corner drops from +0.34 to about +0.08 ns (scratch STA on the final database),
which the flow does not repair, since it runs func mode only. The partition was rebuilt from run
037's routed database: final +0.031 ns setup, +0.217 / +0.045 ns hold, and its full sign-off
with ``--record`` on b6ce156 gave SIGNOFF PASS, 28 checks (setup +0.030, hold +0.045 ns).

Flat timing (``scripts/flat_timing.py``) of run 038's top (flow netlist and parasitics) with this
partition read shift-mode setup -0.788 ns on 6,719 partition registers (-1.483 ns on 14,164
before). With run 040's top, from both sign-offs' netlists and parasitics, it reads
-0.745 ns on 6,178 registers; 37 of 41 checks pass::

    FAIL func slow setup: worst slack -1.31323 ns, TNS -307.693 ns, 523 failing endpoints
    FAIL func slow boundary_setup: worst slack -0.058798 ns, TNS -0.09 ns, 2 failing endpoints
    FAIL shift slow setup: worst slack -0.745252 ns, TNS -1234.887 ns, 6178 failing endpoints
    FAIL shift slow boundary_setup: worst slack -0.745252 ns, TNS -1234.887 ns, 6178 failing endpoints

Flat hold passes (+0.060 / +0.043 ns) and the boundary skew is within -0.160 to +0.014 ns. On run
038's top with this partition, what
is left of the shift path is 1.45 ns in the top (input buffer, a ``mux2_2`` at 0.84 ns of slew on
0.26 pF, a ``buf_16``) and 2.9 ns in the partition (its input buffer, the mux and a reset tree of
nine buffers, 1.99 ns), against the 3.6 ns that the pin's input delay leaves, as run 039's record
explains.

The scheduler as a collapsing queue
-----------------------------------

The matrix gave each of 64 slots a row of 63 pair flops, and every readiness bit went to every row.
The queue keeps the 64 held descriptors packed at the front in grant order (level descending, then
intake order), so the winner is the first ready entry, found by a prefix OR over the positions. An
intake goes in behind the last entry at or above its level, and a grant takes its entry out while
the entries behind it move up one (fb15ad7). It matches the matrix version output for output in
a lockstep bench (``make sched-lockstep``, 8 seeds of 200,000 cycles, with 16 more seeds run once),
which fails on a copy that inserts ahead of equal levels (``make test-sched-lockstep``). The
scheduler's own unit bench, with its reference model, passes 11 of 11 (``make sched-tb``); both
now run in CI. Sign-off's mutants first left one scheduler mutant alive (an entry left valid
behind the queue's end); the top bench's ``queue`` run gained a case with every slot in use and
the program data arriving while the queue drains (025ef7b), and the mutant is caught. That case
was written with the new RTL in view, not independently of it. The bench figures stay 267 and 9 cycles; coverage 98.7% of lines
and 97.9% of branches, mutants 26 of 30 and 19 of 20.

Built to global routes, the first version placed at -1.688 ns. Its worst path ran from a
readiness flop through the prefix and then through twelve ``nand4``/``nor4`` gates: the winner's
die was an OR accumulated entry by entry, which synthesis kept as a chain of 64. The winner's
slot, die and ceiling are now reductions over their columns, which map as balanced trees
(61e9c65). After the tree, the stage's removal of rebuffer chains took out 102 buffers for 29
named chain cells, and the repair without new buffers that followed left -2.908 ns where setup
repair had reached -0.654 ns; chains are now taken out in placement only (c38e5d1).

======================== ========================== ========================== ==========================
Stage                    Matrix (run 038)           Queue, chained OR          Queue, column trees
======================== ========================== ========================== ==========================
synthesis                46,967 cells               37,841 cells, 10,957 flops 38,064 cells, 10,957 flops
placed, before repair    -12.215 / -13,796.7        -11.703 / -16,249.3        -11.392 / -17,558.4
placed                   -2.257 / -555.2            -1.688 / -173.1            -0.598 / -189.0
clock tree               -1.062 / -219.3            -1.771 / -890.4            -0.744 / -155.8
global routes, repaired  -0.737 / -137.4            -1.617 / -182.5            -0.750 / -47.5
global route wire        12.70 m                    9.94 m                     10.11 m
======================== ========================== ========================== ==========================

The middle column's clock tree still had the chain removal, which found no chains there. All three
global routes have 0 overflow. With the column trees the worst path at global routes is no longer
the scheduler's: it is the clock-gate enable of the crossbar's host-reader FIFO head
(``u_xbar.u_host_reader.u_fifo.gen_head.u_gate``, -0.751 ns). The congestion map of the last
column is ``fseq_top_congestion_040.png``.

The detailed route of this top did not converge. Its violations fell from 54,933 after the first
pass to 457 at the fifth optimization iteration and 123 at the thirteenth, and the fourteenth and
fifteenth left 123 (8.51 m of wire, against 10.9 m for run 038's routed top). The stage was
stopped there, so this top has no ECO rounds, final database or sign-off yet, and where its 123
violations lie was not read (the router writes its report only at the end). The next run should
read them first: run 038's route of the matrix top, on the same floorplan, converged to 0.

Not run or not closed
---------------------

- The top with the queue: detailed route stopped at 123 violations, no ECO rounds, final
  database, GDS or sign-off.
- The top's drc in run 040's sign-off (killed for memory, see above); lvs passed only on the
  GDS streamed again in a scratch folder, not in the recorded run.
- The ECO's buffer for a slow port-driven net (eecf821) was tried in a scratch session on run
  040's final database, not in a run.
- The partition's shift-mode removal margin through the test mux (+0.08 ns estimated) is what its
  sign-off passed with; the flow does not repair shift-mode hold.
- The design review and the protocol model's description (which speaks of an age matrix) were not
  updated for the queue.
- Flat shift timing (-0.745 ns), clock trunks at both levels and the stricter antenna deck stay
  open as in run 039.
