026: the top placed with run 022's scheduler on the floorplan of run 025
=======================================================================

Run 022 placed its scheduler at -0.244 ns on the floorplan of run 018 (centred block, 240 um
gap). This run is the committed tree of commit c38e97f, built by make from synthesis: that
scheduler and place stage on the floorplan of run 025 (block flush east, die 3,196.80 x
2,662.56 um), on run 020's partition views, at 4 threads.

Result
------

Synthesis gave 46,227 cells, as in run 022. Placement met neither run 022's figure nor the
target of -0.43 ns::

    check    corner     WNS (ns)     TNS (ns)
    setup    slow         -0.525       -6.044
    hold     slow         -0.001       -0.001
    hold     fast         -0.000       -0.000

The largest-size rounds took the worst path, in the crossbar, from -0.83 to -0.30 ns, and the
removal of rebuffer chains after them left -0.37 ns. Hold repair then put in 1,209 buffers, and
the grant loop came out worst at -0.525 ns. Its path spends 2.2 ns in two single-size gates on
long wires, a ``nand4_1`` driving 0.07 pF at 1.33 ns of slew and a ``nor4_2`` at 1.11 ns::

    Startpoint: u_die_sched.ready_q[70]$_DFF_PN0_
    Endpoint: u_die_sched.ready_q[74]$_DFF_PN0_
     1    0.07    1.33    1.31    2.49 v _34893_/Y (sg13g2_nand4_1)
     1    0.08    1.11    0.91    4.03 ^ _34895_/Y (sg13g2_nor4_2)

TNS fell from -313 to -6 ns against run 024, so only a few loop paths are left. These gates are
the kind that the largest-size rounds buffer, but they were not on a failing path when the rounds
ran. The place stage repairs hold after its last setup pass, so no setup pass sees what hold
repair costs. The 0.28 ns between this run and run 022 is within the placement noise that run
016 measured (about 0.5 ns).

============================== ====================== ================== ================
Stage                          Setup WNS / TNS (ns)   Hold slow / fast   Cells, util.
============================== ====================== ================== ================
placed and repaired            -0.525 / -6.044        -0.001 / 0.000     64,342, 71%
clock tree                     -2.783 / -1,451.6      +0.060 / +0.044    72,624
============================== ====================== ================== ================

After the clock tree the worst path is a clock-gating check, as in run 025: the gate of a
crossbar channel buffer entry (``u_xbar.gen_channel_out[0].u_buffer.gen_entry[2]``) sees the clock
at the head of its branch, well before the leaf registers that drive its enable.

Not run: global routing and everything after it.
