033: more band height for the area west of the staging block
============================================================

Run 031 found that the scheduler packs the area west of the staging block at the placer's
target density of 0.50, and that the router then detours round it. This run gives the band more
height and the placer a lower target, and judges the result by trial global routes of 30 rounds
with the global_route stage's layer setup and ``estimate_parasitics -global_routing``, at 4
threads, on run 028's netlist and the partition views of run 020. The flow is that of commit
2e1168a with two settings changed per trial.

Trials
------

* b0: run 028's global placement (band at 40%, density 0.50), detailed placement only.
* b1: ``band_utilization`` 0.33 and ``place_density`` 0.40, floorplan to global placement, then
  detailed placement only.
* b2: ``band_utilization`` 0.33 and ``place_density`` 0.36, the same way.
* q1: b1 through the place stage (repair included), like for like with run 031's baseline p0,
  which is run 028's place stage.
* q2: q1's placement routed with the layer adjustments raised to 0.5 on Metal2 and 0.35 on
  Metal3, to move wire up to Metal4 and Metal5, which the routes leave at 13 to 28% of capacity.

At 33% the band is 1,603.7 um high against 1,380.1 um, and the die 3,196.80 x 2,900.64 um
against 3,196.80 x 2,677.44 um (9.27 mm2 against 8.56 mm2, +8.3%). Utilization with the partitions
counted as macros is 63.1% at the floorplan, against 68.5%. The partitions keep their places, and
the partition's committed IR-drop feed points still match the top's grid on b1's power grid
(``scripts/partition_feed_points.py --check``: PASS).

Results
-------

Wire figures: half-perimeter length from the trial's own count, global-route length from
GRT-0018. Detour: the routed length of every signal net of 2 to 16 pins against a rectilinear
spanning tree of its pins, summed over those nets; "excess" is the length beyond 1.25 times the
tree plus 20 um, and "west" counts nets whose pins' centre is west of x = 1,290 um. Density: cell
area in 100 um bins of the west area, mean over the bins where the scheduler holds the majority.

================= ======== ========= ======= ========== ============ ========== =============== ==================
Placement         HPWL (m) Global    Rounds  Routed /   Excess (m),  Nets over  Scheduler bins  Setup WNS / TNS,
                           route (m)         tree       all / west   2x tree    density         global routes (ns)
================= ======== ========= ======= ========== ============ ========== =============== ==================
b0, no repair     6.00     9.67      8       1.211      0.197 / 0.020 104       0.43            not comparable
b1, no repair     6.54     10.41     4       1.195      0.206 / 0.009 100       0.34            not comparable
b2, no repair     6.92     10.90     7       1.192      0.234 / 0.007 162       0.32            not comparable
p0 (run 028)      7.96     11.56     19      1.270      0.659 / 0.381 365       0.50            -6.316 / -3,714.5
q1 (b1 repaired)  8.78     12.02     5       1.194      0.297 / 0.033 130       0.41            -3.376 / -809.0
q2 (q1, adjusted) 8.78     12.36     18      1.229      0.444 / 0.107 193       0.41            -4.373 / -890.6
================= ======== ========= ======= ========== ============ ========== =============== ==================

Every route ended with 0 overflow. Setup is at the slow corner with ideal clocks, after no repair
on the global routes; without repair the placements b0 to b2 still have their high-fanout nets as
single trees, so their slack is not comparable.

With the taller band and the lower target, the scheduler's bins fall from 0.50 to 0.41 after
repair. The router needs 5 rounds against 19 to clear its overflow, the length routed beyond the
nets' spanning trees in the west area falls from 0.38 to 0.03 m, and the nets routed at more than
twice their tree from 365 to 130. Half-perimeter length grows by 10% (the cells are further
apart), routed length by 4%. Setup on the global routes improves from -6.316 to -3.376 ns, and
its TNS from -3,714 to -809 ns.

The worst path on the global routes is the same kind in both: the core reset from
``core_retime_q[1]`` through its test-mode mux to the reset pins, a recovery check. In q1 a
``mux2_1`` drives 0.15 pF and ``buf_1`` fanout buffers drive up to 0.25 pF at 1.4 ns a stage; the
reset tree that placement repair builds is sized on placement wires. That is the next thing to
fix.

Raising the lower layers' adjustments (q2) moved wire to Metal4 and Metal5 (26% and 37% used,
against 18% and 23%) but cost 13 more rounds, more detour and 1 ns of setup, so it is not taken.

.. image:: 033-congestion-floorplan.png

The map is q1 at the end of its route. Against run 031's maps, the west area is no longer red
across its width; the scheduler's core is still the warmest part of it.

What changed
------------

``band_utilization`` 0.33 and ``place_density`` 0.40 in the top's settings. b1 went on through
the flow's place stage (-0.502 / -80.6 ns placed, against -0.105 / -1.725 for run 028: the
grant loop's cells are further apart) and its clock-tree stage (-0.618 / -27.3 ns, hold
+0.065 / -0.036 ns). Its global_route stage, with setup repair of 100 iterations on the global
routes (``late_repair_iterations`` 100, set for this trial only), was running when this record
was written.

Not run: detailed routing of this floorplan, and hold repair after its tree (the fast corner's
-0.036 ns is left to the ECO stage).
