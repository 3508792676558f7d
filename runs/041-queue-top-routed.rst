041: the queue top's detailed route, crowded pins, and two reset trials
=======================================================================

The machine was replaced between sessions, so both levels were built again by make from an empty
folder on d81a365 (with 8da9a5a, below). Every figure up to the top's global routes equals run
040's: the partition placed -0.030 ns, after the tree -0.062 ns, final +0.031 ns with hold +0.217 /
+0.045 ns; the top with the queue placed -0.598 ns (TNS -189.0), -0.744 ns after the tree, -0.750
ns after the global routes' repair, 0 overflow. The partition took 55 minutes to its views
(detailed route 27, ECO rounds 15 and 7), the top 18.5 minutes to place, 8 for the tree and 12 for
the global routes.

A race in make
--------------

The first make, with the partition and the top in one parallel run, stopped at the top's route:
its stamp read the partition's fast Liberty view while that view was still being written. The
stage rules now list the level's views as prerequisites of the stamp (8da9a5a); no stamp's content
changed.

Why the queue top's detailed route did not converge
---------------------------------------------------

The router now writes its violations after every iteration (77635b0). The route on run 040's
global routes went as in run 040, 54,933 violations after the first pass, then 20,734, 19,666,
1,601, 709, 457, 407, 334, 334, 324, 156, 133, 133, 123, 123, 116 and 116 (17 iterations, about
five minutes each from the ninth on, since all the work lay in one place). From the sixth
iteration on, every violation lay in one window of 40 x 100 um (x 2,005 to 2,043 um, y 1,984 to
2,084 um), shorts and spacing on Metal2 to Metal4: over the east end of the first staging bank, at
the west mouth of the gap between the bank pairs, which carries the staging block's north-south
traffic.

That window held 341 cells on 4,860 um2, mostly ``a22oi_1`` (147), ``nand4_1``, ``nand3_1`` and
``nand2_1`` of the bank write data's select (``u_xbar.bank_write_data_q``), with 83 buffers. Its
cell area was 35% of the window after global placement, 60% after the placement stage and 90% after
the tree stage, whose repairs added 868 slew buffers, 146 setup buffers and 2,094 hold buffers
across the top, and whose legalization packed the window. Cell density alone does not single it
out: 130 bins of 20 um stand above 90% of their area, and the rest of them routed. Signal pins per
um2 do: the window's bins stood at 0.26 to 0.33, against 0.07 for the median bin and 0.17 for the
99th percentile.

The global-route stage now counts signal pins per um2 of free area in 20 um bins before routing,
and gives the cells in bins over 0.20 three sites of padding a side and places them again (a66d424):
643 cells, and the highest bin went from 0.330 to 0.235 pins/um2. On the top rebuilt from its
tree's database with that change alone, the global routes' repair read -0.953 ns (TNS -78.5), 0
overflow, where the same stage read -0.750 ns without it, and the detailed route went 55,717,
22,368, 20,418, 1,554, 494, ... and 20, then 0 in its eighth iteration. The violations of the
middle iterations still lay round the same place (x 1,900 to 2,100 um), spread over a larger window.

A second variant, which also kept back more of each layer's capacity in the global router round
the bins over 0.17 pins/um2 (73 bins), was stopped during its global routes once the first had
converged; it is not in the flow.

The ECO stage now does the same for any violations that the previous route leaves: the cells under
them, widened by 5 um, get three sites of padding and are placed again, and their nets are routed
again (a66d424). No run has left violations to it yet, so that step has not run.

Antenna rounds
--------------

The route stage then runs up to three antenna rounds, each a repair and a detailed route. Each
round's diodes are legalized among the routed cells, and each reroute went back to the same
crowded place before it cleared:

======  ======================  ==============  =============================================
Round   Antenna nets (diodes)   Reroute         Violations on the way, all round x 1,900 to 2,100 um
======  ======================  ==============  =============================================
main    (none yet)              about 60 min    55,717 ... 494, then 20, 0
1       222 (467 diodes)        about 34 min    12,950 ... 116, 66, ..., 1, 0
2       28 (53 diodes)          about 48 min    3,037 ... 436, 258, 225, 187, 159, 158, 143, 141, 82, 11, 4, 4, 0
3       3 (5 diodes)            over 30 min     949, 283, 207, 197, 178, 127, 120, 51, 30 ... still routing
======  ======================  ==============  =============================================

The third round ended at 0 violations, with 2 nets over the antenna ratio left to the
ECO stage; the route stage took about 2 h 35 min in all (the main route about 60 minutes, the three
antenna rounds about 34, 48 and 40).

The routed timing
-----------------

Extracted on the routed database, before the ECO's repair: setup -1.058 ns (TNS -54.0 ns), hold
-0.055 / -0.083 ns (run 040's matrix top at the same point: -1.142 ns, TNS -257.2 ns). The
scheduler is no longer the top's problem: one ``u_die_sched.ready_q`` endpoint is among the worst
40 (scratch STA on the route stage's database and parasitics); the rest are the crossbar's
``bank_write_data_q`` (15), ``busy_q`` (8), ``bound_q`` (8) and channel buffers. The worst path
runs from ``u_xbar.gen_channel_out[0].u_buffer.read_pointer_q[0]`` through a select decode
(``nor2_1``, three fanout buffers, ``and2_1``) into seven more fanout buffers in series (2.95 ns
from the ``and2_1`` output to the last of them), then the ``a21oi``/``o21ai`` and
``a22oi``/``nand3`` select, and two ``buf_16`` with their wire (1.34 ns) to
``bank_write_data_q[145]``. The select that these paths share is
the crowded cluster above: it sits 1 mm from some of the registers that it feeds. A registered
copy of the select for each group of bank write bits would cut both the broadcast and the wire;
that is an RTL change, not made here.

The ECO's first round
---------------------

The first ECO round (0 routing violations left to it, so its spreading step placed no cell again)
put 60 buffers on clock leaves, 6 ahead of the partitions' clock pins, 80 after weak drivers of
long nets and 10 at the drivers of slow nets, and estimated -0.298 ns (TNS -12.6 ns) with hold
+0.070 / +0.050 ns, against -1.328 ns estimated by the same round on the matrix top (run 040). It
was rerouting 6,711 nets when the session's work stopped, so its extracted figure, the second
round, the final database, the GDS, sign-off and flat timing were not run. The build folder of
this run holds the route stage's database for the next start. The picture of its global routes'
congestion with the spreading is ``fseq_top_congestion_041.png``; the window lies at the west
mouth of the gap between the middle band's banks.

The partition's reset tree, taken apart in placement
----------------------------------------------------

Flat shift-mode timing failed by -0.745 ns in run 040 on the path from the top's reset pin. A trial
took the partition's reset tree apart in the placement stage and built it again as balanced
clusters of at most 8 pins (``strip_reset_trees`` and ``cluster_reset_trees``, which no stage calls
in the committed flow): 675 buffers out, 584 in, three levels of ``buf_4``, ``buf_8`` and
``buf_16``. In a scratch session on each placed database, shift mode, the partition's share of the
path from ``rst_n`` to a register was 2.47 ns against 5.19 ns with the fanout tree of the committed
flow. On the final databases, extracted, it was 2.75 ns against 2.42 ns: the ECO's sizing takes the
committed flow's deep tree of short local nets to ``buf_8`` and ``buf_16``, while each level of the
clustered tree drives long nets (0.56 ns a stage). The trial partition also ended at -0.089 ns of
setup (hold +0.232 / +0.052 ns). It is not in the flow. The partition's share is therefore 2.42 ns,
not the 2.9 ns that run 040 gave from flat timing.

The top's share of that path on the global routes, in a scratch session: the input buffer, the test
mux (``mux2_2``, 0.34 ns) and a ``buf_16`` that drives 0.49 pF across the whole band, with 1.0 ns
of wire delay and 1.90 ns of slew at the fourth partition's pin. A chain of ``buf_8`` cells, one
above each partition's pin, read 6.49 ns of arrival at the fourth pin against 6.03 ns; one
``buf_16`` or ``buf_8`` at the centre of the four pins read 6.54 and 6.64 ns. The net stays long
because the top's own reset tree hangs on the same buffer. Neither is in the flow.

The partition's sign-off
------------------------

The partition built here from an empty folder was signed off on a66d424 with ``--record`` (6 jobs):
SIGNOFF PASS, 28 checks, setup +0.030 ns, hold +0.045 ns, the same figures as run 040, so the rows
in ``signoff.csv`` did not change.

Not run or not closed
---------------------

- The queue top's ECO rounds had not ended when the session's work stopped, so its final
  database, GDS, sign-off and flat timing were not run. Whether
  the crowded window, spread but still where every reroute stalls, needs more room (more padding,
  or capacity kept back in the global router there, which the stopped second variant tried) is not
  known.
- The ECO's spreading of cells under left violations, and its buffer for a slow port-driven net
  (eecf821), have not run in a stage.
- Flat shift timing (-0.745 ns, run 040), clock trunks at both levels and the stricter antenna
  deck stay open as in run 040.
