042: the queue top's ECO reroute stalls in the crowded window; a select-copy RTL trial
===========================================================================================

The build folder of run 041 survived, so the queue top's first ECO round was started again on
its routed database with the committed flow of 7c28f6e (the same files as run 041's). All figures
below are the flow's own OpenSTA, its router's counts, or scratch OpenROAD sessions on the stage
databases; none is a sign-off figure. No level was signed off in this run.

The ECO round's reroute does not converge
------------------------------------------

The round's repairs repeated run 041's exactly: 60 clock-leaf buffers, 6 buffers ahead of the
partitions' clock pins, 80 buffers after weak drivers of long nets, 10 at the drivers of slow
nets, 377 hold buffers, and an estimate of -0.298 ns (TNS -12.6 ns) with hold +0.070 / +0.050 ns.
It then took 6,711 nets' wires off (3,727 of them for their extended points) and routed them
again. The detailed router's counts were 31,300 after its first pass, then 12,622, 12,566, 9,631
and 9,452 (most of the way through the fifth iteration), at 8 to 25 minutes an iteration. The main
route of run 041 was at 494 after its fifth. The round was stopped after 80 minutes as not
converging, so there is still no extracted ECO figure, final database, GDS or sign-off for the
queue top.

Where the violations are: the round's repaired database, written just before its detailed route
(a scratch copy of the stage), was routed again in a scratch session with a report after each
iteration. After its second pass 12,629 violations were left, and 10,198 of them lay in
x 1,900 to 2,100 um and y 1,900 to 2,200 um: the window of crowded pins over the east end of the
first staging bank, at the mouth of the gap between the bank pairs, that run 041 found. Most are
Metal2 shorts (6,871) and Metal2 spacing (2,219), then Metal3 shorts (2,184). The route stage's
antenna rounds of run 041 stalled in the same place for 34 to 48 minutes each with far fewer nets
to route.

What the round changed in that window (an odb comparison of the route stage's database with the
repaired one): 67 new cells, of which 49 are the ``buf_4`` placed next to weak drivers of long
nets (the bank write data's select drives 1 mm of wire to the bank registers from there), 7
clock-leaf buffers and hold delay cells; 35 cells sized up (28 ``buf_4`` to ``buf_8``); 34 cells
moved by the legalizer (up to 69 um). The highest 20 um bin after the repairs held 0.240 signal
pins per um2, against 0.235 after the global route stage's spreading. The window is therefore
full before the ECO, and every net that the round takes off and routes again through it competes
for the same tracks.

Why the window is routed almost anew: wires dropped by the incremental global route
------------------------------------------------------------------------------------

The round takes the wires off the nets it changed (2,984, with the new cells' nets) and off the
nets whose wires hold an extended point (3,727, every one of them on a macro pin or a port), 6,711
in all. A scratch copy of the stage counted the signal nets without a wire at each step: 16 on
the routed database, 702 after the repairs (the new nets), 6,727 after the round's own removal,
and 7,521 after ``global_route -end_incremental``. The incremental global route, started before
the repairs, dropped the wires of 810 more nets that the round had left as they were, and 766 of
them have a pin in the window of x 1,900 to 2,100 um and y 1,900 to 2,200 um: the nets of the
failing paths there, which the repairs touched with moves that they then rejected and undid. So
about 900 of the window's nets were routed again at once, on top of the round's own changes there.

A first try started the incremental global route only after the repairs and the legalization and
marked the changed cells for it by moving each onto its own location: that marked nothing (0 nets
routed), and the run was stopped. A second try moved each changed cell by one database unit and back (cells
placed by the round only; the partitions are FIRM and refuse a move): the incremental global route
still rerouted 0 nets, so the new nets would have had no guides, and that run was stopped too. The
incremental global route does not take up cells moved after its start from Tcl in this way; how it
picks its nets, and how to keep it from dropping wires the round did not change, is the open
question for the next round of work on the ECO. Neither try is in the flow.

Trial, not kept: the long-net buffers outside crowded bins
----------------------------------------------------------

A buffer whose driver stood in a 20 um bin over 0.17 signal pins per um2 was placed along the line
to its loads' centre, at the first point in a bin under that limit and at most half way
(``042-eco-buffer-relocation.patch``, written by ``git diff`` against 7c28f6e). 14 of the 80
buffers moved. The reroute read 30,734 after its first pass and 12,506 after its second (against
31,300 and 12,629), with the same window holding most of them, so the trial was stopped and is not
in the flow. What the committed ECO keeps from it is a violation report after every iteration of
its detailed route, as the route stage has.

Trial, not kept: a read-pointer copy for each group of the channel write buffer's bits
---------------------------------------------------------------------------------------

Run 041's worst routed path started at ``u_xbar.gen_channel_out[0].u_buffer.read_pointer_q[0]``:
about 5 ns of the 9 ns data path was the pointer's decode and the fanout buffers that carry it to
the 68 bits of the buffer's read mux. The trial (``042-xbar-select-groups.patch``, written by
``git diff`` against 7c28f6e) gives ``fseq_top_fifo`` a ``SELECT_GROUPS`` parameter: each group of
bits has its own register copy of the read pointer, kept through synthesis and asserted equal to
the pointer every cycle. The crossbar's four channel write buffers use four groups of 17 bits. The
pointer itself is then read by nothing and synthesis removes it: 36 more flops in all (10,993).

On the trial's worktree, sign-off's lock, design, bench (16 of 16), coverage and mutant checks
passed (``signoff run --only``, which is no sign-off). The top was built from synthesis to its
global routes:

=============================  ======================  ======================
Stage                          Committed RTL (041)     Select copies (trial)
=============================  ======================  ======================
placement, repaired            -0.598 / -189.0         -1.453 / -373.4
clock tree                     -0.744 / -155.8         -1.541 / -691.7
global routes, repaired        -0.953 / -78.5          -1.214 / -174.3
hold at the global routes      -0.051 / -0.127         -0.136 / -0.129
=============================  ======================  ======================

Worst slack by register group on the global routes (scratch session with the global routes'
parasitics, slow corner; negative input pins in brackets):

=====================================  ================  ================
Group                                  Committed RTL     Select copies
=====================================  ================  ================
``u_xbar.bank_write_data_q``           -0.866 (49)       -0.892 (25)
``u_xbar.busy_q``                      -0.795 (16)       -0.550 (19)
``u_xbar.bound_q``                     -0.822 (16)       -0.655 (16)
channel write ports' ``ready_q``       -0.953 (4)        -0.619 (4)
``u_die_sched.ready_q``                -0.478 (100)      -1.214 (101)
=====================================  ================  ================

The copies did what they were for: the read pointer is no longer on the worst bank write path,
which now starts at a channel write buffer's count and runs through the bank arbiter's pick into
an ``a22oi_1`` that drives 0.08 pF and the ``nand3_1`` after it (0.86 and 0.91 ns), cells that
the ECO sizes or buffers; the crossbar's slot-table and ready groups gained 0.17 to 0.33 ns. The top
as a whole lost, because the die scheduler's readiness loop came out of synthesis as a different
gate structure: a chain of nine ``and2``/``and3``/``and4`` gates (about 3.4 ns) where the
committed netlist has ``a22oi``/``nand4``/``a221oi`` stages. The two synthesized netlists differ
well beyond the buffer (37,707 against 38,064 cells; 73 against 90 ``and4`` cells), although the
scheduler's RTL is the same. The change is kept out of the RTL until the scheduler's loop no
longer swings by 0.7 ns between two syntheses of the same source.

Trial: stronger spreading of crowded pins before global routing
---------------------------------------------------------------

From run 041's tree database, with the global route stage's spreading taken from bins over 0.20
signal pins per um2 with three sites of padding to bins over 0.16 with four (a change to two
settings in ``global_route.tcl``, on a copy of the build folder): 2,612 cells were padded and placed
again (643 in run 041), and the highest bin went from 0.330 to 0.223 pins/um2 (0.235 in run 041).
The cost was timing: -7.526 ns before the global routes' repair (-3.086 ns in run 041) and
-1.620 ns (TNS -141.9 ns) after it (-0.953 / -78.5 ns), hold -0.103 / -0.180 ns (-0.051 /
-0.127 ns), 0 overflow, 10.47 m of wire (10.27 m). Padding after placement cannot take much more
out of the window without pulling the select's cells far from their registers, so the trial was
not routed and is not in the flow. The window's load is structural: the bank write data's select
for four banks of 64 bits from six writers meets the banks' pins at the mouth of the gap. What
remains to try is giving that place room before global placement (a partial placement blockage
over the mouth of the gap) or taking the select's width out of it in the RTL (a registered write
word per bank, which adds a cycle to the bank write). One try of the first, a partial blockage of
50% over x 1,900 to 2,100 um and y 1,880 to 2,200 um set just before global placement, stopped
the global placer at once (GPL-0305, the step length became invalid); it was not taken further
in this run.

Not run or not closed
---------------------

- The queue top's ECO rounds, final database, GDS, sign-off and flat timing: not run to an end.
  The window's routing is the blocker: it is full before the ECO, and the incremental global route
  drops the wires of 766 of its unchanged nets. The committed flow has no remedy for it yet.
- The select-copy change is not in the RTL; the scheduler's loop varies with synthesis.
- RTL freeze is not declared.
- Flat shift timing, clock trunks at both levels and the stricter antenna deck stay open as in
  run 041.
