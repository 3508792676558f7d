035: both levels from a clean build folder, the top on the partition's early views
=================================================================================

The build folder was lost with its machine, so both levels were built again by make from the
committed files (RTL of 48c1fe5, flow of 00323b5). For the first time the top's stages up to its
global route ran beside the partition's routing, on the partition's early views: the abstract
written from its placement and the Liberty written from its clock tree. The top's detailed route
and every later stage run on the final views, after ``check_abstract_match.py`` found the same
outline and pins in both abstracts. Every OpenROAD session used 4 threads, detailed routing 8 in
the partition and 10 in the top.

The partition
-------------

The partition's stages gave every figure of run 020 again, to the picosecond and the cell:

=================================== ================= ================
Stage                               Setup WNS / TNS   Hold slow / fast
=================================== ================= ================
placement, repaired                 -0.030 / -0.055
clock tree                          -0.062 / -0.181   +0.162 / +0.058
global route, end of stage          -0.740 / -23.46   +0.197 / +0.027
detailed route, extracted           -0.321 / -3.520   +0.216 / +0.044
second ECO round, final             +0.030 / 0        +0.219 / +0.046
=================================== ================= ================

It took 2 h 20 min to its views (detailed route 66 min, the ECO rounds 35 and 26). The full
sign-off of this database, 4 jobs, 31 minutes, with the lock compared::

    PASS  slack        42 of 42 items passed, 770 s
    PASS  drc          3 of 3 items passed, 1529 s
    PASS  mutants      2 of 2 items passed, 1825 s
    figures: ... power_mw=21.512 period_ns=8.695 setup_slack_ns=0.029458 hold_slack_ns=0.04573 ...
    SIGNOFF PASS fseq_channel: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The rule check reads the same 7,970.2 um of trunk wire off Metal4 and Metal5 on 647 trunks, and 0
for the reserved tracks and the padding.

The two abstracts
-----------------

The early abstract and the final one have the same size and the same 360 pins, shape for shape.
Their obstructions differ: at placement the cells and supplies reach 4.8 um from the west and east
edges, and once routed the partition's wires reach 0.8 um and 2.7 um from them. Every early
obstruction lies inside a final one. The route stage therefore adds the final abstract's 739
obstruction rectangles to the partition's master in the top's database before routing, so that no
top wire can cross a partition wire in the strips that the early abstract leaves open. The first
form of the check, which asked for equal obstructions, failed on exactly these strips, and the
route that had been started on the early abstract alone was stopped.

The top to its global route
---------------------------

The early Liberty gives the partition 2.165 ns of clock insertion, and the top hung the partitions'
clock pins at 2.05 to 2.44 ns against a target of 2.26 ns.

=========================== ===================== ======================= =========
Stage                       Setup WNS / TNS (ns)  Hold slow / fast (ns)   Time (s)
=========================== ===================== ======================= =========
place, unrepaired           -11.913 / -22,484     -0.624 / -0.510
place (estimates)           -0.255 / -23.2        -0.003 / +0.001         2,165
clock tree, before repair   -2.087 / -653.2       -0.584 / -0.271
clock tree                  -0.877 / -31.2        +0.065 / -0.035         2,731
global routes, unrepaired   -1.959 / -756.5       -0.281 / -0.245
global route, repaired      -1.087 / -148.5       -0.211 / -0.245         2,538
=========================== ===================== ======================= =========

The router cleared its overflow in 7 rounds with 12.69 m of wire, every trunk at the plain width::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          891998        384511           43.11%             0 /  0 /  0
    Metal3         1299271        666538           51.30%             0 /  0 /  0
    Metal4         1246555        249540           20.02%             0 /  0 /  0
    Metal5          653915        178194           27.25%             0 /  0 /  0

The top then held 76,074 cells and the nine SRAMs, 6,063,739 um2 with the partitions (67%).

The worst setup path at the end of the stage (-1.09 ns) is the crossbar's read-slot search again,
from ``u_xbar.gen_channel_in[2].u_reader.slot_q[2]`` through about 30 gates to the enable of the
clock gate of ``u_xbar.gen_channel_out[0].u_buffer.gen_head``::

    0.47    4.94 ^ u_xbar.gen_channel_in[2].u_reader.slot_q[2]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
    ...
    0.61   12.05 v _54690_/Y (sg13g2_a21oi_2)
    0.05   12.11 v u_xbar.gen_channel_out[0].u_buffer.gen_head.u_gate.u_gate/GATE (sg13g2_slgcp_1)
    0.00   11.60 ^ u_xbar.gen_channel_out[0].u_buffer.gen_head.u_gate.u_gate/CLK (sg13g2_slgcp_1)

The launch register is clocked at 4.46 ns and the clock gate at 2.91 ns, since the gate sits near
the root of its branch, so 1.55 ns of the path's budget goes to skew before its 7.6 ns of logic.
Wire is not the cause: no stage on it is a weak gate on a long net. The reset tree's recovery paths
pass at +0.15 ns, behind one buf_4 that drives its whole branch for 2.05 ns.

Detailed route and the ECO stage
--------------------------------

Detailed routing on the final views, with the final obstructions added, took 6,345 s: 77,301
violations in the first pass, none after about 70 minutes, then three antenna rounds (418, 19 and
4 nets, 758 and 49 diodes in the first two). It left 0 routing violations and 4 nets over the
antenna ratio, which go on to the ECO stage. Extracted at the slow corner, before any repair::

    setup    slow         -2.883    -1011.622
    hold     slow         -0.391      -11.086
    hold     fast         -0.202      -12.282
    ECO: setup -2.883 ns, hold -0.391 ns, 50 slew violations, 0 routing violations and 4 antenna nets before repair

The ECO stage then stopped three minutes in, after its repair_design (229 buffers)::

    Error: eco.tcl, 127 invalid command name "NULL"

Its search for weak drivers of long nets reads instance names out of a path report, where the
hierarchy's brackets come escaped, and ``findInst`` returns nothing for such a name. The partition's
names have no brackets in those paths, so its ECO never met this. Not run, therefore: the ECO's
repair and reroute, the final database, the top's GDS, timing model and sign-off, flat timing, the
IR-drop sum and the top's rule and outline checks. The routed database of this run is the
starting point for the next session if its build folder survives.
