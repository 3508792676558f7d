021: clock trunks routed in passes and held through route and ECO (partition, unfinished)
=========================================================================================

Run 020 signed the partition off with 7,970.2 um of clock-trunk wire off Metal4 and Metal5. Run 019
brought that to 1,089.4 um by routing the 647 trunks alone and holding them as special wiring
through the main route, and left all of it on Metal2 and Metal3 inside the pin window of a
neighbouring trunk. This run puts run 019's stages into a trial of the flow, routes the trunks in
passes in which only the pass's own windows are open, and holds them through both ECO rounds as
well. The trunk route has not converged, so the route, ECO and final stages and sign-off have not
run on this trial. Its changes to the flow are kept as ``021-trunks-in-passes.patch`` beside this
record, made against the flow of commit a07056d, and are not applied: the committed flow stays that
of run 020 until a trunk route converges.

Cause
-----

The trunk route closes Metal1 to Metal3 everywhere except in a window 1.0 um around each trunk
pin, which is the reach that the rule check allows. Those windows form one open area, so a trunk
whose Metal4 column is hard to reach runs through the window of the pin beside it. Pins of
different trunks stand close wherever clock buffers do: the input and output of one buffer belong
to two trunks and are 0.7 um apart. On this placement 889 pairs of trunks have windows that touch.

Fix
---

``route_trunks`` colours the window-overlap graph (greedy, most neighbours first) and routes one
colour a session, with only that colour's windows open and every trunk routed before it held as
special wiring. The 647 trunks take four colours of 267, 284, 91 and 5 trunks. The pins of the
trunks still to come are kept clear on Metal2 and Metal3, and on Metal4 for 1.0 um along the layer,
so that an earlier trunk can't cover a later one's stack. The first session writes the passes to a
plan, and each session can add passes to it:

* A pass that leaves violations is redone around its markers. The pass's trunks at a marker go
  first in a pass of their own, and the held trunks within 1 um of it follow in later passes.
* A trunk whose repair pass comes up for the fourth time in a row is routed without the spacing
  obstructions around the held trunks.
* After the last pass every trunk off the rule is routed again, in passes of trunks whose pins lie
  at least 20 um apart, and with the overlapping windows of one trunk cut apart midway.
* A trunk over the antenna ratio gets its diode and a pass of its own.

The route stage holds every trunk through its detailed route and antenna rounds, as in run 019,
and stops on any trunk off the rule. ``eco.tcl`` (both rounds) does the same: the trunks keep their
wires through the repair and the incremental global route, are left out of the nets that are
routed again for extended points, and are held through the ECO's detailed route and antenna
rounds. The final stage stops on any trunk off the rule.

Trunk route
-----------

The flow ran from a clean build through global route (13 minutes), then the trunk route at 8
threads and 20 router iterations a pass::

    Trunk route: 889 pairs of trunks with touching pin windows, 4 passes of 267, 284, 91, 5 trunks
    Trunk route, pass 1 of 4: 267 trunks, 0 held, 0 violations
    Trunk route, pass 2 of 4: 284 trunks, 267 held, 0 violations
    Trunk route, pass 3 of 4: 91 trunks, 551 held, 24 violations
    Trunk route: pass 3 leaves 24 violations, 7 of its trunks and 18 held ones are routed again in 3 more passes

The first two colours take 3 and 6 minutes. From the third one on, the trunks that come late find
their pins boxed in by held Metal4 columns, the spacing obstructions around them and the rail
stacks of the grid (several markers name ``VDD`` or ``VSS``). Each repair pass mends its own
markers, but the held trunks that it routes again often leave new ones nearby:

============================================ ================ ================= =================
State of the trunk route                     run 019 (one     pass 25, all      pass 74, all
                                             route)           trunks routed     trunks routed
============================================ ================ ================= =================
trunk wire off the rule (um)                 1,089.4          37.9              19.1
trunk nets off the rule                      233 of 647       18                8
trunk wire on Metal2 / Metal3 (um)           337.8 / 1,293.0  163.7 / 475.2     156.1 / 463.4
trunk wire, all layers (um)                  74,138           76,974            77,606
router violations                            0                0                 0
============================================ ================ ================= =================

At pass 25 the wire off the rule was mostly trunks that had dropped from Metal4 into the window
of another trunk of its own pass. At least four of the eight left at pass 74 join two of their own
pins whose windows overlap (``delaynet_9_core_clk`` runs 1.64 um of Metal2 from the output of
``delaybuf_9_core_clk`` to the input of ``delaybuf_10_core_clk`` 0.86 um away), which the rule
check counts as off the rule because no single window holds the wire. The windows of one trunk are
now cut apart in the passes that route such trunks again. The stage was stopped during pass 95 of
97 planned, still adding two or three passes for each one that left violations, with a few trunks
of the die queues' and the sequencer's gated clocks taking turns to fail where their buffers stand
packed (about x 515 to 630 um, y 780 to 1,080 um).

Trials that did not close
-------------------------

Each was run on run 020's global-route database at 4 threads and 20 router iterations a pass.

=========================================================== ======================================
Trial                                                       Result
=========================================================== ======================================
colour passes, nothing kept clear for later trunks           pass 2 stuck at 20 violations
later pins kept clear on Metal2 to Metal4 (pin box)          pass 2 left 1 violation: an input pin
                                                             boxed in by two held Metal4 columns
as above, Metal4 clearance also 0.21 um across the layer     pass 3 left 18 violations
as above, no spacing obstructions around the held trunks     pass 3 at 54 violations after 7
                                                             iterations, stopped
Metal4 clearance 1.0 um along the layer only (as the flow)   pass 3 left 11 violations
=========================================================== ======================================

In the flow the first run of the stage was stopped in pass 3 after 13 of 64 iterations at 25
violations, since a stubborn iteration took over a minute there. The stage now gives each pass 20
iterations and repairs what is left by routing again in another order.

What failed or was not run
--------------------------

* The trunk route has not converged: it took 164 minutes of sessions to finish pass 94 of 97
  without closing, against under 4 minutes for run 019's single route. The stage was resumed from
  the last pass's database four times, after the bound on the number of passes was raised from 24
  to 40 (it was later raised to 80 and 120), after the final check for trunks off the rule was
  added, after the fourth-attempt case was added, and after the windows of one trunk were cut
  apart. The router gave the same result at 8 threads when a pass was repeated, so the first three
  changes leave the earlier passes as they were. The last one does not: the final scripts also cut
  the windows of the trunks routed again after pass 25, so a clean run of the stage takes another
  path from pass 26 on, and it has not been made.
* The route stage, both ECO rounds, the final stage, the views, the rule check on a final
  database and sign-off have not run on this flow. The ECO's hold of the trunks and the final
  stage's stop on trunks off the rule are therefore untried.
* A trunk routed without the spacing obstructions (the fourth-attempt case, once, in pass 67)
  relies on the router keeping its own rule's spacing to the held special wiring. After that pass
  no two shapes of different trunks on Metal4 or Metal5 are closer than 0.42 um (measured by a
  script outside the project on the pass's database), so it did there. The spacing of signal
  nets to the trunks is not measured by any check.
* Before/after figures against run 020 for timing, hold, DRC, cells, area and run times of the
  later stages do not exist yet. Run 020's sign-off stands for the committed flow before this run.
