034: the top on the taller band, through its global route
========================================================

Run 033's placement b1 (band at 33%, placement density 0.40) taken on through the clock-tree and
global_route stages, on run 028's netlist and run 020's partition views, at 4 threads. The stages
ran with the settings of commit 237c0d8, whose code they are; global routing repaired setup on
the global routes (``late_repair_iterations`` 100) and no hold (``route_hold_passes`` 0).

.. image:: fseq_top_congestion_034.png

Figures
-------

=========================== ===================== ======================= =========
Stage                       Setup WNS / TNS (ns)  Hold slow / fast (ns)   Time (s)
=========================== ===================== ======================= =========
place (estimates)           -0.502 / -80.6        -0.003 / +0.001         1,850
clock tree, before repair   -2.070 / -723.4       -0.584 / -0.271         
clock tree                  -0.618 / -27.3        +0.065 / -0.036         2,887
global routes, unrepaired   -1.884 / -672.2       -0.282 / -0.261         
global route, repaired      -0.952 / -116.3       -0.283 / -0.261         2,094
=========================== ===================== ======================= =========

For comparison, run 028's placement on the 40% band read -8.151 / -10,896 ns on its global routes
before repair (run 029) and -3.143 / -4,010 ns after the stage's electrical repair (run 032).

The router cleared its overflow in 6 rounds (23 in run 029) with 12.69 m of wire, all 2,247
trunks at the plain width::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          886495        385010           43.43%             0 /  0 /  0
    Metal3         1294419        667629           51.58%             0 /  0 /  0
    Metal4         1238816        249171           20.11%             0 /  0 /  0
    Metal5          653901        177628           27.16%             0 /  0 /  0

Setup repair on the global routes went on past its cap of 100 iterations, to about 800 in two
passes, in under 20 minutes: an iteration took about a second, against 15 s on the detoured routes
of the 40% band. Antenna repair left 0 violations after three rounds. The top holds 75,811 cells
after the stage, 6,064,150 um2 with the partitions (67%).

The partitions' clock pins were hung at 2.05 to 2.44 ns against a target of 2.27 ns at the slow
corner, inside the boundary window of 0.25 ns.

Worst paths
-----------

The reset tree's recovery paths, worst in every route of the 40% band, now pass at +0.42 ns.
The worst setup path (-0.95 ns) is the crossbar's read-slot search, from
``u_xbar.gen_channel_in[2].u_reader.slot_q[2]`` to ``u_xbar.bound_q[2]``: 30 gates of 0.1 to
0.5 ns each, none of them weak on a long wire, with the capture register clocked 0.5 ns earlier
than the launch register. It is logic depth and skew, not wire.

Hold is left to the ECO stage on the routed database: -0.283 / -0.261 ns, TNS -5.7 / -19.0 ns.

Detailed routing from this database (flow of 237c0d8, 10 threads) went from 76,586 violations
in its first pass to none in about an hour and a half, and then into antenna rounds (406 nets in
the first). The machine that held the run was shut down during those rounds, and its build folder
was lost with it, so this run has no routed database, no extraction and no sign-off. The next
run builds both levels again from the committed files.
