Runs
====

One row per run that decided something. Slack figures are at the slow corner for setup and at
the slow and fast corners for hold, with 5% OCV and 260/50 ps uncertainty, from the flow's own
OpenSTA reports on the stage's database (placement-based wire estimates before routing). None is
a sign-off figure. Cells exclude buffers unless stated; area is cells plus macros. The pictures in this folder are
written by the flow's placement stage and scaled down with ImageMagick.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS / TNS (ns)
     - Hold WNS slow / fast (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - `001 <001-channel-first-placement.rst>`__
     - fseq_channel
     - detailed placement, no repair
     - -8.813 / -4,690.9
     - -0.553 / -0.236
     - 1,578 (trial route)
     - not routed
     - 24,782
     - 581,622
   * - `002 <002-channel-rtl-rework.rst>`__
     - fseq_channel
     - detailed placement with repair
     - +0.012 / 0.000
     - -0.544 / -0.232
     - not routed
     - not routed
     - 16,995 (depth 4)
     - not recorded
   * - `003 <003-channel-depth-3.rst>`__
     - fseq_channel
     - global route, repaired
     - -0.096 / -1.372
     - +0.228 / -0.043
     - 0
     - 41 after 49 detailed-route iterations, unfinished
     - 16,094 (depth 3)
     - 475,976
   * - `004 <004-bench-workload.rst>`__
     - fseq_top
     - RTL bench, workload run
     - sector_cycles 1,165 then 629 then 269
     - read latency 9 cycles
     - n/a
     - n/a
     - n/a
     - n/a
   * - `005 <005-top-first-placement.rst>`__
     - fseq_top
     - global route (trial)
     - -24.684 / -42,342.6
     - -0.609 / -0.253
     - 271,209
     - not routed
     - 60,652
     - 2,632,336 (synthesis)
   * - `006 <006-read-spacing.rst>`__
     - fseq_top
     - RTL bench, workload run
     - sector_cycles 267
     - read latency 9 cycles
     - n/a
     - n/a
     - n/a
     - n/a
   * - `007 <007-top-size.rst>`__
     - fseq_top
     - detailed placement, repaired (stub partition views)
     - -5.7 to -8.8 (grant loop)
     - not recorded
     - not routed
     - not routed
     - 38,874 (with buffers)
     - 1,616,518 (synthesis)
   * - `008 <008-channel-first-full-pass.rst>`__
     - fseq_channel
     - GDS, views, full sign-off (FAIL)
     - -0.926 / -49.97
     - +0.206 / -0.056
     - 0
     - 0
     - 17,558 (with buffers)
     - 587,511 (placed, 63%)
   * - `009 <009-top-clock-tree-trial-route.rst>`__
     - fseq_top
     - clock tree, trial global route (stub partition views)
     - -7.999 / -6,308.3
     - +0.067 / +0.057
     - 17,741 (trial, settings now committed)
     - not routed
     - 38,587 (with buffers)
     - 6,119,630 (core incl. partitions, 84%)
   * - `010 <010-channel-wire-estimate.rst>`__
     - fseq_channel
     - global route with fitted wire values
     - -0.273 / -1.28 (new estimate)
     - +0.183 / -0.151
     - 0
     - not routed
     - 22,567 (placed)
     - 596,287
   * - `011 <011-grant-loop.rst>`__
     - fseq_top
     - detailed placement, repaired (stub partition views, ideal clock)
     - -4.64 / -2,248
     - +0.003 / +0.004
     - not routed
     - not routed
     - 42,557 (with buffers)
     - not recorded
   * - `012 <012-flow-ir-difference.rst>`__
     - fseq_channel
     - IR analysis reruns on run 008's routed database
     - n/a
     - n/a
     - n/a
     - n/a
     - 17,558 (with buffers)
     - 587,511 (placed, 63%)
   * - `014 <014-trunks-first.rst>`__
     - fseq_channel
     - detailed route trial, trunks first (run 008 placement)
     - -0.912 / -47.05
     - +0.147 / -0.085
     - 0
     - 0
     - 17,558 (with buffers)
     - 587,511 (placed, 63%)
   * - `016 <016-registered-readiness.rst>`__
     - fseq_top
     - detailed placement, repaired (stub partition views, ideal clock)
     - -2.72 / -949
     - +0.011 / +0.007
     - not routed
     - not routed
     - 44,768 (synthesis)
     - not recorded
   * - `017 <017-grant-loop-rework.rst>`__
     - fseq_top
     - detailed placement, repaired (early partition views, ideal clock)
     - -1.68 / -454
     - +0.001 / 0.000
     - not routed
     - not routed
     - 44,805 (synthesis); 62,242 placed
     - not recorded
   * - `018 <018-top-global-route.rst>`__
     - fseq_top
     - global route (early partition views), not converged
     - -4.024 / -4,240.2 (clock tree)
     - +0.068 / +0.050
     - 2,432 (trunk rule off)
     - not routed
     - 67,607 (placed, with buffers)
     - not recorded (76% utilization)
   * - `019 <019-trunks-held.rst>`__
     - fseq_channel
     - detailed route trial, trunks held (run 020's global route)
     - -0.300 / -5.152
     - +0.203 / +0.045
     - 0
     - 0
     - 22,614 (placed, before routing)
     - not recorded
   * - `020 <020-channel-closed.rst>`__
     - fseq_channel
     - GDS, views, two routed ECO rounds, full sign-off
     - +0.030 / 0
     - +0.219 / +0.046
     - 0
     - 0
     - 22,668 (placed, with buffers)
     - 598,664 (placed, 65%)
   * - `021 <021-channel-trunks-held.rst>`__
     - fseq_channel
     - trunk route in passes (trial), stopped unconverged in pass 95; trunk wire off the rule 19.1 um at pass 74
     - not routed
     - not routed
     - 0
     - not routed
     - not recorded
     - not recorded
   * - `022 <022-grant-fanout.rst>`__
     - fseq_top
     - detailed placement, repaired (run 020 partition views, ideal clock)
     - -0.244 / -13.8
     - -0.001 / 0.000
     - not routed
     - not routed
     - 46,227 (synthesis); 64,118 placed
     - not recorded
   * - `023 <023-top-scheduler-spread.rst>`__
     - fseq_top
     - global route stopped (router dropped the trunk rule on 59 nets)
     - -2.788 / -1,929.9 (clock tree)
     - +0.069 / +0.051
     - 1,782 (trial on the placed database, no clock tree)
     - not routed
     - 70,765 (after the tree, with buffers)
     - 5,997,610 (74%, partitions as macros)
   * - `024 <024-top-block-east.rst>`__
     - fseq_top
     - global route stopped (router dropped the trunk rule on 152 nets in two passes)
     - -2.488 / -766.4 (clock tree); -1.404 / -313.3 placed
     - +0.056 / +0.046
     - 47 (five-round trial after global placement)
     - not routed
     - 71,795 (after the tree, with buffers)
     - 6,012,835 (74%, partitions as macros)
   * - `025 <025-top-corridor.rst>`__
     - fseq_top
     - global route stopped (router dropped the trunk rule on 32 nets)
     - -2.823 / -1,878.0 (clock tree); -1.546 / -345.0 placed
     - +0.066 / +0.056
     - 2 (five-round trial after global placement)
     - not routed
     - 70,939 (after the tree, with buffers)
     - 5,998,465 (73%, partitions as macros)
   * - `026 <026-top-placed-new-scheduler.rst>`__
     - fseq_top
     - clock tree (run 022's scheduler on run 025's floorplan)
     - -2.783 / -1,451.6 (clock tree); -0.525 / -6.044 placed
     - +0.060 / +0.044
     - not routed
     - not routed
     - 46,227 (synthesis); 64,342 placed; 72,624 after the tree
     - 5,866,402 (71% placed, partitions as macros)
   * - `027 <027-top-tree-rework.rst>`__
     - fseq_top
     - clock tree without the partitions as sinks (run 026's placement, flow of a0ef8aa); global routes with the trunk rule, stopped
     - -1.496 / -31.2 (clock tree)
     - +0.063 / +0.053
     - not converged: the rule given up on 39 nets in 30 rounds, on 105 in eight passes of 10
     - not routed
     - 71,899 after the tree
     - 6,010,801 (72%, partitions as macros)
   * - `028 <028-gate-enables.rst>`__
     - fseq_top
     - clock tree (staging FIFO entries written on arrival, flow of a0ef8aa)
     - -0.275 / -7.984 (clock tree); -0.105 / -1.725 placed
     - +0.061 / +0.050
     - not routed
     - not routed
     - 46,464 (synthesis); 64,279 placed; 71,980 after the tree
     - 5,862,784 (70% placed, partitions as macros)
   * - `029 <029-top-global-route.rst>`__
     - fseq_top
     - global route of run 028's tree, trunks at the plain width; hold repair stopped
     - -8.151 / -10,896 (global routes, before repair)
     - -0.431 / -0.497 (before repair)
     - 0 (30 rounds, 12.9 m of wire)
     - not routed
     - 71,980 after the tree
     - as run 028
   * - `030 <030-top-tree-regions.rst>`__
     - fseq_top
     - clock tree with one tree for each bank-row region (run 028's placement, a patch beside the record); global routes with the trunk rule, stopped
     - -0.440 / -9.377 (clock tree, regions on)
     - +0.061 / +0.059
     - not converged: the rule given up on 29 corridor trunks in 30 rounds
     - not routed
     - 72,179 after the tree
     - 6,014,477 (72%, partitions as macros)
   * - `031 <031-top-west-congestion.rst>`__
     - fseq_top
     - trial global routes of placements with routability-driven global placement and a lower density, no clock tree
     - -6.316 / -3,714 (global routes, run 028's placement); trials in the record
     - +0.031 / -0.193 (global routes, run 028's placement)
     - 0 (30 rounds, 11.6 m of wire on 8.0 m of half-perimeter length)
     - not routed
     - as run 028
     - as run 028
   * - `033 <033-top-band-height.rst>`__
     - fseq_top
     - trial global routes of a taller band (33%) at density 0.40; that placement through its clock tree
     - -3.376 / -809.0 (global routes, repaired placement, no tree); -0.618 / -27.3 after the tree
     - +0.065 / -0.036 after the tree
     - 0 (30 rounds, 12.0 m of wire on 8.8 m of half-perimeter length, 5 rounds to clear)
     - not routed
     - as run 028
     - die 3,196.80 x 2,900.64 um (63.1% at the floorplan)
   * - `034 <034-top-taller-band.rst>`__
     - fseq_top
     - global route on the taller band; detailed route reached 0 violations, lost with its machine in the antenna rounds
     - -0.952 / -116.3 (global routes, repaired); -0.618 / -27.3 after the tree
     - -0.283 / -0.261 (global routes; hold left to the ECO stage)
     - 0 (6 rounds, 12.69 m of wire)
     - lost before the end of the antenna rounds
     - 75,811 (with buffers)
     - 6,064,150 (with the partitions, 67%)
   * - `035 <035-both-levels-from-clean.rst>`__
     - both
     - partition rebuilt to sign-off (run 020 again, SIGNOFF PASS); top on the early views to global route, detail-routed on the final views; ECO stage stopped on a script error
     - partition +0.030 / 0; top -1.087 / -148.5 (global routes), -2.883 / -1,011.6 (routed, extracted, before repair)
     - partition +0.219 / +0.046; top -0.391 / -0.202 (routed, extracted)
     - 0 (top, 7 rounds, 12.69 m)
     - partition 0; top 0 router violations, 4 antenna nets
     - top 76,074 after global route (with buffers)
     - top 6,063,739 with the partitions (67%)
   * - `036 <036-xbar-search-ahead.rst>`__
     - fseq_top
     - crossbar change (in the RTL since 7ebb073) built to detailed route beside run 037
     - -0.813 / -153.2 (global routes, repaired); -2.488 / -1,304.3 (routed, extracted, before repair)
     - -0.041 / -0.125 (global routes); -0.106 / -0.114 (routed, extracted)
     - 0 (top)
     - 0 router violations, 0 antenna nets
     - 46,967 in synthesis
     - not recorded
   * - `037 <037-first-full-pass.rst>`__
     - both
     - both levels to GDS from a clean folder; partition SIGNOFF PASS; the top's first full sign-off (FAIL), flat timing, outline and rule checks
     - partition +0.030 / 0; top -2.883 / -1,011.6 (routed, extracted, before repair), -3.048 / -3,127.6 after one ECO round, -1.639 / -520.1 after two
     - partition +0.219 / +0.046; top +0.076 / +0.041 after two ECO rounds; flat -0.122 / -0.058 (one round)
     - 0 (top, 7 rounds, 12.69 m)
     - partition 0; top 0 router violations, sign-off drc 29,268 TM1.a and 1 TM1.b
     - partition 22,668; top 75,089 (final, without fill and 3,087 diodes)
     - top die 3,196.80 x 2,900.64 um, 67.48% of the core
   * - `038 <038-top-closure-flow.rst>`__
     - fseq_top
     - top rebuilt from its floorplan with fitted wire estimates, reset trees sized by load, partition clock pins balanced and clock leaves buffered in the ECO rounds, 2.4 um TopMetal1; full sign-off with --record (FAIL: slack, electrical, levels; drc passes)
     - -2.257 / -555.2 (placed, fitted estimates); -0.737 / -137.4 (global routes); -1.142 / -257.2 (routed, extracted, before repair); -2.368 / -674.3 after two ECO rounds (sign-off)
     - +0.073 / +0.045 after two ECO rounds (sign-off); flat +0.073 / +0.045
     - 0 (12.70 m)
     - 0 router violations; sign-off drc and lvs pass
     - 76,860 (final, without fill, decap and 2,558 diodes)
     - 6,250,828 with the partitions (69%)
   * - `039 <039-row-local-pairs-and-partition-reset.rst>`__
     - both
     - top: matrix rows with their own pair flops, stopped in global-route repair and taken out; partition: ECO rounds from run 037's routed database with its reset tree rebuilt and sized
     - top -1.689 / -459.8 (placed), -1.641 / -541.5 (clock tree), -0.955 / -477.8 (in global-route repair); partition +0.036 / 0 (sign-off, reset buffers sized, 5e64fb8; the rebuilt tree's +0.032 failed electrical)
     - top +0.159 / +0.007 (clock tree); partition +0.217 / +0.048
     - top 0 (16.00 m)
     - partition 0 router violations
     - top 57,668 in synthesis
     - not recorded
   * - `040 <040-collapsing-queue-and-eco-routing.rst>`__
     - fseq_top
     - matrix RTL: two ECO rounds from run 038's routed database with the incremental route's adjustments halved, final database, GDS and views, full sign-off (ae7ba95)
     - -1.313 / -307.6 (sign-off, 522 endpoints); flow: round 1 -1.440 / -364.5, final -1.313 / -309.2 (run 038: -1.721, -2.368)
     - +0.060 / +0.043 (flow and sign-off)
     - 0 (run 038's routes)
     - 0 router violations; sign-off drc not finished (one deck killed for memory), lvs passes on the GDS streamed again with the new partition
     - as run 038
     - as run 038
   * - `040 <040-collapsing-queue-and-eco-routing.rst>`__
     - fseq_channel
     - ECO rounds from run 037's routed database with the reset delay cell off the test path, sign-off (b6ce156)
     - +0.030 / 0 (sign-off); flow final +0.031
     - +0.217 / +0.045 (sign-off hold +0.045)
     - 0 (run 037's routes)
     - 0 router violations; sign-off drc and lvs pass
     - as run 037
     - as run 037
   * - `040 <040-collapsing-queue-and-eco-routing.rst>`__
     - fseq_top
     - the scheduler as a collapsing queue with column trees (c38e5d1), from synthesis; detailed route stopped at 123 violations after 15 iterations
     - -0.598 / -189.0 (placed), -0.744 / -155.8 (clock tree), -0.750 / -47.5 (global routes, repaired); chained-OR version -1.688 (placed), -1.617 (global routes)
     - +0.114 / +0.048 (clock tree); -0.023 / -0.092 (global routes, left to the ECO)
     - 0 (10.11 m)
     - 123 router violations, not converged
     - 38,064 in synthesis, 10,957 flops
     - 1,543,377 in synthesis
   * - `041 <041-queue-top-routed.rst>`__
     - fseq_channel
     - built again by make from an empty folder (d81a365); sign-off with ``--record`` on a66d424
     - +0.030 / 0 (sign-off); flow final +0.031
     - +0.217 / +0.045 (sign-off hold +0.045)
     - 0
     - 0 router violations; sign-off drc and lvs pass
     - as run 037
     - as run 037
   * - `041 <041-queue-top-routed.rst>`__
     - fseq_top
     - the queue top from its tree's database with crowded pins spread before global routing (a66d424); main detailed route to 0 violations, three antenna rounds, each back to 0; ECO rounds not finished; detail-routed and extracted -1.058 / -54.0, hold -0.055 / -0.083
     - -0.953 / -78.5 (global routes, repaired; -0.750 without the spreading)
     - -0.051 / -0.127 (global routes, left to the ECO)
     - 0 (10.27 m)
     - 0 after the main route's 8th iteration (run 040's routes: 116, not converged)
     - as run 040
     - as run 040
   * - `042 <042-eco-window-and-select-groups.rst>`__
     - fseq_top
     - the queue top's first ECO round again from run 041's routed database (7c28f6e): repairs as run 041, reroute of 6,711 nets stopped after five iterations (31,300 ... about 9,450 violations, most in the crowded window, where the incremental global route had dropped the wires of 766 unchanged nets); ECO buffers kept out of crowded bins (trial, same counts, not kept)
     - -0.298 / -12.6 (ECO estimate, not routed)
     - +0.070 / +0.050 (ECO estimate)
     - 0 (incremental global routes)
     - about 9,450, not converged
     - as run 041
     - as run 041
   * - `042 <042-eco-window-and-select-groups.rst>`__
     - fseq_top
     - trial, not kept: a read-pointer copy per group of 17 bits in the crossbar's channel write buffers, from synthesis to the global routes; the die scheduler's loop came out of synthesis deeper
     - -1.214 / -174.3 (global routes, repaired; placed -1.453, tree -1.541)
     - -0.136 / -0.129
     - 0
     - not routed
     - 37,707 in synthesis, 10,993 flops
     - 1,544,701 in synthesis
   * - `042 <042-eco-window-and-select-groups.rst>`__
     - fseq_top
     - trial, not kept: crowded-pin spreading before global routing from bins over 0.16 pins/um2 with four sites (2,612 cells; highest bin 0.223)
     - -1.620 / -141.9 (global routes, repaired; -7.526 before)
     - -0.103 / -0.180
     - 0 (10.47 m)
     - not routed
     - as run 041
     - as run 041
   * - `043 <043-top-defects-relayout.rst>`__
     - fseq_channel
     - the mended RTL from synthesis to GDS by make from an empty folder (flow of 389a9c5); sign-off with ``--record`` on e61b0dc fails on setup alone
     - -0.061 / -0.270 (flow final); -0.0625 / -0.292 (sign-off); placed -0.009, global routes -0.284
     - +0.211 / +0.056 (sign-off +0.211 / +0.058)
     - 0
     - 0 router violations; sign-off drc and lvs pass
     - 17,340 in synthesis
     - 446,596 cells (sign-off)
   * - `043 <043-top-defects-relayout.rst>`__
     - fseq_channel
     - trial, not kept: in the second ECO round, each gate at the end of three buffers in series on a failing path takes its input two buffers up (24 gates)
     - -0.493 / -4.914 (repair estimate; -0.048 without)
     - +0.217 / +0.055
     - not routed
     - not routed
     - as above
     - as above
   * - `043 <043-top-defects-relayout.rst>`__
     - fseq_top
     - the mended RTL (e61b0dc) from synthesis through the route stage (81 min), with crowded pins spread (525 cells; highest bin 0.282, then 0.242 pins/um2); the first ECO round's reroute of 7,189 nets unfinished at landing
     - -0.898 / -68.2 (routed, extracted; ECO estimate -0.569 / -27.3); global routes -0.911 / -75.6; placed -0.302 / -16.8, tree -0.624 / -43.4
     - -0.313 / -0.256 (routed; ECO estimate +0.085 / +0.047)
     - 0 (10.58 m)
     - 0 router violations, 7 antenna nets left to the ECO
     - 40,611 in synthesis, 11,721 flops
     - 1,595,001 in synthesis
   * - `044 <044-intake-budget-eco-wires.rst>`__
     - fseq_channel
     - trial, not kept: in the ECO on run 043's routed database, buffer chains of four or more on failing paths taken apart and built again as balanced trees of eight (five trees; ``runs/044-chain-rebuild.patch``)
     - -0.132 / -0.177 (flow final; first round's estimate -0.153)
     - +0.212 / +0.056
     - 0
     - 0 router violations
     - as run 043
     - as run 043
   * - `044 <044-intake-budget-eco-wires.rst>`__
     - fseq_channel
     - run 043's netlist with ``stg_out_ready`` budgeted at 5.2 ns, from the floorplan to GDS by make (flow of b706d4e); sign-off with ``--record`` on e14b911 passes
     - +0.038 / 0.000 (flow final and sign-off); placed -0.009, global routes -0.327
     - +0.191 / +0.054 (sign-off +0.039, worst corner)
     - 0
     - 0 router violations; sign-off drc and lvs pass
     - 17,338 in synthesis
     - 445,010 cells (sign-off)
   * - `044 <044-intake-budget-eco-wires.rst>`__
     - fseq_top
     - trial: run 043's routed database through the first ECO round with the wires of unchanged nets put back (466), in a scratch folder; stopped at the reroute's 7th iteration
     - as run 043
     - as run 043
     - 0 (10.58 m)
     - 25,926, then 3,602, 2,988 and 184 at the 7th iteration (run 043: 31,911, 6,487, 5,358)
     - as run 043
     - as run 043
   * - `044 <044-intake-budget-eco-wires.rst>`__
     - fseq_top
     - the RTL of 45aa2fd from synthesis to GDS and hand-off views: by make to the global routes, then by hand with the flow's scripts; two ECO rounds with the wires of unchanged nets put back, and a scripted ECO after the first sign-off (two nets on the partition's final obstructions, two hold cells); sign-off on a6b47a4 fails on setup alone (29 checks pass)
     - -1.224 / -117.5 (flow final); placed -1.438 / -128.0, global routes -1.345 / -178.1
     - +0.159 / +0.040 (flow final)
     - 0 (10.36 m)
     - 0 router violations and 0 antenna nets after the second ECO round
     - 40,637 in synthesis, 11,728 flops
     - 1,605,648 in synthesis
   * - `045 <045-closing-round-reset-tests.rst>`__
     - fseq_channel
     - the RTL of 2b1afe0 from synthesis to GDS by make from an empty build folder; sign-off on 2b1afe0 passes with the same figures as run 044
     - +0.038 / 0.000 (flow final and sign-off)
     - +0.191 / +0.054 (sign-off +0.039, worst corner)
     - 0
     - 0 router violations; sign-off drc and lvs pass
     - 17,338 in synthesis
     - 445,010 cells (sign-off)
   * - `045 <045-closing-round-reset-tests.rst>`__
     - fseq_top
     - the RTL of 2b1afe0 from synthesis to GDS and hand-off views by make from an empty build folder, with the closing ECO round (eco3) after the second; sign-off on 2b1afe0 fails on setup alone
     - -1.234 / -137.3 (flow final); placed -1.438 / -128.2, global routes -1.343 / -177.0
     - +0.160 / +0.031 (flow final)
     - 0 (10.37 m)
     - 0 router violations and 0 antenna nets after the closing round
     - 40,637 in synthesis, 11,728 flops
     - 1,605,648 in synthesis
