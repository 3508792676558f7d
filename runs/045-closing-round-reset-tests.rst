045: a closing ECO round in make, and tests for a lost reset of the suspend events
===================================================================================

A clean build of 4c7086d by ``make signoff`` failed three items that the open list did not
cover: one hold endpoint and one driver over its capacitance limit at the top, and the record of
the top's excepted endpoints. A lost reset of four bits of ``evt_suspend_q`` at the top also passed
every test. This run adds a closing ECO round to the top's flow, adds the tests, and builds both
levels again by make from an empty build folder, which this machine started with. Figures are the
flow's own OpenSTA and router counts unless called sign-off.

Closing round
-------------

The second ECO round repairs on the first round's extraction and estimates, then routes the
changed nets again, and no stage after it acted on the extracted result. The make build of this
run reproduces the reported figures exactly in the flow's own timer on the second round's
database:

.. code-block:: text

   hold     fast         -0.030       -0.030
   Closing: 16 pins near their capacitance or slew limit: _43016_/X ... _43334_/X ...

The new stage ``eco3`` (``flow/fseq_top/eco_close.tcl``) extracts the second round's database,
puts a delay cell on each hold endpoint under 0.03 ns at either corner, gives each driver within
5% of its capacitance or slew limit (at most 15 fF or 0.1 ns of it) the next size up, or a buf_4
where there is none, and routes only the nets of those cells again. Here it put 2 delay cells on 2
endpoints, gave ten and3_1 gates and six scan flops the next size, and routed 72 nets again to 0
violations and 0 antenna nets in 9 minutes. The hand-off reads its result. The by-hand ECO after
sign-off of run 044 is removed, since its abstract mismatch cannot arise in a make build.

========================================= ===================== =====================
Stage (fseq_top)                          setup WNS / TNS (ns)  hold slow / fast (ns)
========================================= ===================== =====================
placed, repaired                          -1.438 / -128.2       +0.063 / 0.000
clock tree                                -1.503 / -371.9       +0.082 / +0.016
global routes                             -1.343 / -177.0       -0.409 / -0.344
routed and extracted                      -1.253 / -149.6       -0.358 / -0.315
ECO round 1, repair estimate              -1.149 / -118.0       +0.139 / +0.050
ECO round 2, routed and extracted         -1.260 / -140.4       -0.319 / -0.280
ECO round 2, repair estimate              -1.069 / -100.6       +0.149 / +0.050
closing round, extracted                  -1.234 / -137.0       +0.158 / -0.030
closing round, repair estimate            -1.234 / -137.0       +0.158 / +0.036
final, extracted                          -1.234 / -137.3       +0.160 / +0.031
========================================= ===================== =====================

The route stage took 51 minutes (0 violations, 0 antenna nets), the first ECO round 28 minutes
and the second 17. The global routes had 0 overflow and 10.37 m of wire.

Tests for the lost reset
------------------------

With ``evt_suspend_q[4*c +: 3]`` in the reset branch, bit 3 of each channel's registered suspend
event keeps its value through a core reset and is unknown after power-up. At the first edge after
the reset the die scheduler reads it as a suspend of a die that holds no ceiling, and STATUS shows
a protocol error on global die 3, 7, 11 or 15. No test read STATUS after a reset that met a
suspend event, and the four-state run read only the ID register.

- The four-state run (``make xsim``) now reads every register and one unmapped address after the
  resets and at the end, and each word must be known and at its reset value. With the fault:
  ``XSIM register 08 reads 0000XXXX after reset (unknown bits 00008888), expected 00000000``.
  ``make test-xsim`` requires a failing verdict on this fault (``tests/cases/xsim_suspend_reset.patch``)
  and on the lost die select as before. Both are CI steps now.
- The bench case ``suspend_reset``, in the last combined run, asserts ``core_rst_n`` on one of
  four edges around the suspend point of a background program on die 3 of each channel, timed
  from the PHY port, then reads STATUS in the first ``reg_clk`` cycle and sends commands from the
  first core cycle after the reset. With the fault it fails:
  ``STATUS reads 00000008 after a core reset 3 edges after data word 265 of a background program
  on die 3``, and likewise on dies 7, 11 and 15. On the RTL it passes. The bench's runs take
  55 s in all in this run's sign-off, still over the 40 s advised.

The interface specification now says that a core reset drops the channels' events in flight and
that STATUS reads 0 after it until a new protocol error.

Sign-off
--------

Both levels were signed off on 2b1afe0, the partition in 19 minutes and the top in 66, with
``--record``. The partition passes all 28 checks with run 044's figures (setup +0.038 ns, hold
+0.039 ns, IR drop 0.087% / 0.081%, mutants 26 of 30 and 18 of 20). The top passes 29 checks and
fails on setup alone:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.2339 ns (at least 0), u_die_sched.ready_q[1]$_DFF_PN0_/Q to
        u_die_sched.ready_q[62]$_DFF_PN0_/D; 191 of 24805 endpoints miss, by 137 ns in all
   capacitance/func/slow_1p08V_125C 0 pins over; worst u_xbar.gen_bank[2].u_bank.u_macro/A_DOUT[7]
        57.33 fF (at most 64)
   SIGNOFF FAIL fseq_top (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt,
        faults, record

Of the 191 endpoints, 160 are in the die scheduler's readiness loop, 26 in the crossbar and 5 in
the host interface. Hold passes in both modes at every corner (+0.031 ns at the fast corner), as
do drc (66 minutes), lvs, routing, electrical, IR drop (0.21% / 0.68%), coverage (98.80% /
98.12%) and mutants (26 of 30 and 19 of 20, the same five survivors). The open list now names the
setup item by its key; a run of the slack check alone on c6e2cb9 reports it as open
(``OPEN  slack  38 of 39 items passed``). The whole top was not signed off again with that list.

========================== ============== ==============
Figure (fseq_top)          run 044        run 045
========================== ============== ==============
setup slack (ns)           -1.224         -1.234
hold slack (ns)            +0.040         +0.031
timed endpoints            72,939         72,948
excepted endpoints         25,149         25,167
cell area (um2)            1,609,750      1,608,200
wire length (um)           8,773,570      8,764,210
========================== ============== ==============

The record of run 044 came from a top whose route and later stages ran by hand on the older
partition abstract, with a scripted ECO after sign-off. This build times 9 more endpoints and
counts 18 more under exceptions in the two modes, the figure that the reported clean build gave.
The counts of run 044 by exception were not kept, so the 9 endpoints were not traced. The
committed constraints are those of run 044.

Flat timing (``scripts/flat_timing.py``) passes 40 of 41 items; the failing one is the top's
setup miss. Boundary setup reads +0.298 ns, shift setup +0.557 ns, flat hold +0.031 ns, and the
boundary skew lies between -0.098 and +0.025 ns. The IR sum over both levels is 0.30% / 0.76%.
The outline check passes 14 items and the feed points match the top's grid. The rule check finds
0 cells on reserved tracks and 0 unpadded cells at both levels; the clock trunks stay off their
rule (partition 7,735.87 um, top 312,999.12 um).


Not run: ``make signoff`` as one command, whose steps were run one by one here, and the kit's
stricter antenna deck.
