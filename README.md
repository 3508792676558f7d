# Puffin-FSEQ

Puffin-FSEQ is the four-channel NAND flash sequencer of an industrial eMMC controller, built for
IHP SG13G2 at 115 MHz. One hardened partition, `fseq_channel`, serves a NAND channel of four
dies with its sequencer, scrambler, parallel BCH encoder (t = 24 over GF(2^14), 1 KB sectors) and
two 512x32 sector buffers. It is placed four times under the top level, `fseq_top`, which holds
the die scheduler with its per-die resource ceilings, the 64-entry descriptor queue and the 16 KB
staging crossbar with its four 512x64 banks.

![fseq_channel after its routed ECO: the two sector-buffer SRAMs on the west side of the middle band, logic above, below and in the east column](runs/fseq_channel_routed.png)

The picture shows the channel partition, 770.40 x 1,233.12 um, routed, repaired by two ECO rounds
on the routed database and signed off, with its GDS, LEF abstract and per-corner Liberty built
(runs 020 to 040). The top level, 3,196.80 x 2,900.64 um with the four partitions in a row below
its band, reached GDS in runs 037, 038 and 040; its routed picture is `runs/fseq_top_routed.png`
(run 040, after two ECO rounds). In run 040 the top was taken again from run 038's routed database with changed ECO
rounds: its sign-off fails setup (-1.313 ns, against -2.368 ns in run 038), two electrical items
and one lvs item that the run itself caused (see Status). The partition's reset delay cell left
the test path and the partition was signed off again. The die scheduler's priority matrix was then
replaced by a collapsing queue, which is in the RTL on main; the top with it was built from
synthesis in run 040. In run 041 its detailed route was made to converge by spreading the cells
of crowded pins before global routing; in run 042 its first ECO round's reroute stalled in the same
crowded window and was stopped (see Status for the stage it reached).

## Targets and results

Figures come from the runs in `runs/index.rst`. Run 042 is the queue top's first ECO round taken
again from run 041's routed database on the flow of 7c28f6e (stopped, not converging), with three
trials on top of it: ECO buffers kept out of crowded bins, a read-pointer copy per group of the
crossbar write buffer's bits (RTL, to the global routes), and stronger spreading before global
routing; none of them is in the flow or the RTL. Run 041 is both levels built again by make from
an empty folder (on d81a365), the partition signed off again with `--record` on a66d424 with the
same figures as run 040, and the queue top from its tree's database on the flow of a66d424. Run 040 is three things. First, the top taken
again from run 038's routed database through ECO rounds whose incremental route keeps half the
layer adjustment on Metal2 and Metal3 and none above, on the RTL of run 038, with its full
sign-off (with `--record`) on ae7ba95. Second, the partition rebuilt from run 037's routed database
with its reset delay cell off the test path, signed off with `--record` on b6ce156. Third, the top
with the scheduler's collapsing queue (the RTL on main), built from synthesis on the flow of
c38e5d1. Run 038 is the top rebuilt from its floorplan on the RTL of 7ebb073. Run 037 is both
levels built by make from a clean folder on the RTL of 48c1fe5. The partition's RTL has not changed
since then. Run 021 is a trunk trial, runs 027 and 029 the top's tree and global route with the
trunk rule, runs 006 and 009 the bench sweep and the floorplan on older commits.

| Target | Specification | Measured | Run |
|---|---|---|---|
| setup slack, slow corner, extracted | >= 0 at 8.695 ns | partition +0.030 ns (sign-off); top -1.313 ns after two ECO rounds (sign-off, 522 endpoints, the scheduler's readiness loop of the matrix RTL), -2.368 ns in run 038; top with the queue: -0.953 ns after global-route repair with crowded pins spread (-0.750 ns without), -1.058 ns detail-routed before the ECO (TNS -54.0 ns); the ECO's reroute did not converge (run 042) | 040, 041, 042 |
| placed setup slack, both levels | >= -0.43 ns | partition -0.030 ns; top with the queue -0.598 ns (matrix RTL: -2.257 ns) | 037, 040 |
| hold slack, slow and fast corners | >= 0 | partition +0.217 / +0.045 ns (flow; sign-off +0.045); top +0.060 / +0.043 ns (flow; sign-off +0.027); flat across the levels +0.060 / +0.043 ns | 040 |
| slew, capacitance, fanout | kit limits | partition 0 over; top: `test_mode` (a port-driven net of 4.3 mm) at 3.035 ns of slew against 2.507 on 3 diode pins, and one flop output at 300.7 fF against 300 fF, slow corner (run 038's two misses are gone) | 040 |
| cells, partition | planned 16,000, size limit 48,000 | 17,558 in synthesis (16,199 without buffers and ties), `QUEUE_DEPTH` 3 | 037 |
| cells, top | planned 16,000, size limit 48,000 | 38,064 in synthesis with the queue (46,967 with the matrix) | 040 |
| placed cells, all levels | about 80,000 | 4 x 22,668 (partition, final) + 76,860 (top with the matrix, final) = 167,532, without fill, decap and antenna diodes | 037, 038 |
| partition utilization at floorplan | 56% | 56.04% (64.65% final) | 037 |
| partition outline | 1.6:1, taller than wide | 770.40 x 1,233.12 um (1.601) | 037 |
| channels between partitions | <= 25 um | 24.96 um | 038 |
| detailed-route DRC | 0 | partition 0, sign-off drc and lvs pass; top 0 router violations, sign-off lvs passes on the GDS streamed again with the new partition; sign-off drc did not finish in run 040 (one deck killed for memory) and passed in run 038; the top with the queue: 0 router violations after the main route's 8th iteration once crowded pins were spread (run 040's routes stayed at 116), and 0 after each of its three antenna rounds; its first ECO round's reroute stalled at about 9,500 violations, most of them in the same window, and was stopped | 040, 041, 042 |
| top global route overflow | 0 | 0 with every trunk at the plain width, 10.27 m of wire with the queue and crowded pins spread (10.11 m without, 12.70 m with the matrix); with the trunk rule kept, not converged | 040, 027 |
| sector cycles at the PHY, worst channel | <= 267 | 267 (bench run, on the queue as on the matrix; 268 on one seed of a 64-seed sweep) | 006, 040 |
| host read to its PHY command | <= 10 cycles | 9 | 006, 040 |
| static IR drop | 1.2% partition, 0.8% top, 2% in all | partition 0.10% / 0.08% (VDD / VSS, fed at the top's vias); top 0.22% / 0.68% (fed at its TopMetal2 pins); sum 0.32% / 0.75% (`scripts/ir_drop_sum.py`) | 037, 038 |
| rule check: reserved tracks, clock trunks, padding | 0, 0, 0 | partition 0, 7,970.2 um, 0; top 0, 330,152.7 um (all 2,259 trunks at the plain width), 0 | 037, 040 |
| clock skew and insertion at the partition boundary | within 0.25 ns | partition registers -0.160 to +0.014 ns from the top's (flat timing, slow and fast); insertion 1.91 ns slow, 0.81 ns fast | 040 |
| mutants caught | 26 of 30, 14 of 20 | partition 26/30 and 18/20; top with the queue 26/30 and 19/20 | 037, 040 |
| coverage, lines and branches | 90% | partition 97.2% / 95.6%; top with the queue 98.7% / 97.9% | 037, 040 |
| sign-off | SIGNOFF PASS at both levels | partition PASS (runs 040 and 041, 28 checks; run 041 on a66d424); top FAIL (run 040, matrix RTL: slack, electrical and one lvs item fail, drc not finished); the top with the queue not yet signed off | 040, 041 |

## Status

Closed: the specification (`doc/interface.rst`), the plan (`doc/plan.rst`), the design review
table, the Murphi models (`make model`), the ECC reference model, the whole RTL at full size with
all 13 SRAM macros, the top-level testbench (twelve runs, all pass, with coverage and mutants run
in CI), the scheduler's unit bench against its reference model and its lockstep bench against the
matrix version (`make sched-tb`, `make sched-lockstep`, both in CI), the constraints for both modes,
the scan shift simulation through every chain of both levels' stitched netlists (`make
scan-shift`; the top's 8 chains and 27,829 flops on run 038's netlist), the four-state simulation
of the top (`make xsim`), and the partition: its flow from RTL to GDS, abstract and per-corner
Liberty, with two timing ECO rounds on the routed database, signed off by the full `signoff run` in
every mode and corner (runs 020, 035, 037, 039 and 040; the rows of run 040 are in
`runs/signoff.csv`). Both levels reach GDS from committed files, and the project's scripts (flat
timing, IR-drop sum, outline, rule check, feed points) run on them. In the top's sign-off of run
040 the gate-level simulation (24 of 24 runs), clocks, recovery and shift-mode timing, hold,
crossings, equivalence, routing, IR drop, mutants and coverage pass, and its rows are in
`runs/signoff.csv`.

Open, each listed in `signoff/pending` where sign-off sees it:

- The top with the collapsing queue (runs 040 and 041, `runs/041-queue-top-routed.rst`):
  synthesis 38,064 cells (46,967 with the matrix), placed -0.598 ns, -0.744 ns after the tree.
  Run 040's detailed route stayed at 116 to 123 violations, all in one 40 x 100 um window over the
  east end of the first staging bank, where the bank write data's select stood at 0.33 signal pins
  per um2 (median bin 0.07) after the tree's repairs. The global-route stage now spreads the cells
  of bins over 0.20 pins/um2 (a66d424): global routes -0.953 ns after repair (-0.750 ns without),
  0 overflow, 10.27 m, and the main detailed route reached 0 violations in its 8th iteration.
  Its antenna rounds (222, 28 and 3 nets) each stalled in the same window for 30 to 50 minutes
  before the reroute cleared; the route stage ended with 0 violations and 2 antenna nets left to
  the ECO, in 2 h 35 min. Extracted before the ECO: setup -1.058 ns (TNS -54.0 ns; the matrix top
  at the same point -1.142 / -257.2 ns), hold -0.055 / -0.083 ns. The worst paths are now the
  crossbar's, not the scheduler's: a bank write select broadcast through ten fanout buffers and a
  long wire to `bank_write_data_q`. The ECO's first round estimates -0.298 ns (TNS -12.6 ns) with
  hold +0.070 / +0.050 ns, but its reroute of 6,711 nets did not converge (run 042,
  `runs/042-eco-window-and-select-groups.rst`): 31,300, 12,622, 12,566, 9,631 and about 9,450
  violations in five iterations of 8 to 25 minutes, with about 10,200 of 12,629 in the same
  window after the second. The window is full before the ECO (0.240 signal pins per um2 after
  its repairs), and the round adds 67 cells there and sizes up 35. Placing the ECO's long-net
  buffers outside crowded bins did not change the counts (run 042, not kept). The round's
  incremental global route also drops the wires of 810 nets that the round left unchanged, 766 of
  them in the window, so about 900 of the window's nets are routed again at once; keeping those
  wires is the next step (two tries at starting that route after the repairs routed no net). So the queue top
  has no ECO result, final database or sign-off yet. The ECO's spreading of cells under
  violations left by the route has not run, since the route leaves none.
- A register copy of the write buffer's read pointer for each group of 17 bits (run 042,
  `runs/042-xbar-select-groups.patch`, not in the RTL): sign-off's function checks pass on it, and
  on the global routes the crossbar's groups gain 0.17 to 0.33 ns and the read pointer leaves the
  worst bank write path, but the top reads -1.214 ns against -0.953 ns because the die
  scheduler's readiness loop came out of synthesis as a deeper gate chain (-1.214 against
  -0.478 ns on the same scheduler RTL).
- The top's sign-off on the matrix RTL (run 040): setup -1.313 ns on 522 endpoints (run 038:
  -2.368 ns), in the scheduler's readiness loop. The ECO's incremental route no longer sends
  rerouted nets round filled gcells, so the second round's reroute costs 0.32 ns where it cost
  1.6 ns. Electrical: `test_mode`, driven straight from its port over 4.3 mm, at 3.035 ns of slew
  on three diode pins, and one flop output 0.7 fF over its 300 fF; the ECO now buffers a slow
  port-driven net at its port (eecf821, not yet run on this database). The recorded run's lvs fails on the partition's GDS,
  which was swapped after the top's GDS had been merged; streamed again, the top's GDS passes lvs
  alone. Its drc did not finish: one deck was killed for memory while other runs shared the
  machine, so drc of the top stands from run 038.
- Flat timing across the levels (run 040, `scripts/flat_timing.py`, 37 passed, 4 failed): besides
  the top's own setup miss, boundary setup -0.059 ns on 2 endpoints, and shift-mode setup
  -0.745 ns on 6,178 partition registers (-1.483 ns on 14,164 in run 039). The partition's reset
  delay cell is off the test path now; what is left is the top's part (1.45 ns) and the
  partition's input buffer, mux and reset tree (2.42 ns extracted) against 3.6 ns from the pin,
  since the pin's input delay is referenced to a register's clock pin. A partition reset tree
  rebuilt as balanced clusters (2.75 ns) and two buffer layouts for the partitions' reset pins at
  the top (later at the pins) were tried in run 041 and not kept. Flat hold and the boundary skew
  pass.
- The kit's stricter antenna deck on run 038's top GDS: ratios up to 384 against 200 (up to 220
  may stand), with items over 220 on Metal2 to TopMetal2; not repaired (run 039).
- Clock trunks: the partition has 7,970.2 um of trunk wire off Metal4 and Metal5; the top routes
  all 2,259 trunks at the plain width (330,152.7 um off the rule in run 040). Trials that kept the
  rule did not converge (runs 019, 021, 027, 030).
- RTL freeze is not declared. The scheduler's queue is the RTL change that run 038 called for; the
  top with it has not yet been signed off, and the crossbar select change that run 041's routed
  paths call for is held back until the scheduler's loop is stable across syntheses (run 042). The partition's RTL has not changed since commit
  8953072.
- `make signoff` from clean takes longer than one working session: about 3 h to the top's final
  database, then the top's sign-off, of which drc alone runs for over an hour.
- The workload's sector figure is 268 on one seed of 64 (run 006); the bench's own run passes.
- The flow's own IR figure for the partition (10.9 / 11.3 mV) is an estimate at the default
  activity and the slow corner (110 mW); sign-off's, with the workload's activity, is the one in
  the table (run 012 explains the difference).

## Building

The project needs the machine's EDA image: Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit under `$PDK_ROOT`, and the `signoff`
command, which is the project's sign-off. `make model` also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks at both levels, the partition's flow through global placement with its checks and scan shift, sign-off's early checks, the scheduler's unit and lockstep benches, the project's own script tests |
| `make` | every result from committed files: both levels through the last stage that the flow has |
| `make model` | the Murphi models of the scheduling protocol |
| `make signoff` | both levels from a clean build, the full sign-off at each level, flat timing, the IR-drop sum, the outline and rule checks (hours) |
| `make scan-shift`, `make xsim`, `make mutants` | the scan shift simulation of both levels, the four-state simulation, sign-off's mutants alone |
| `make sched-tb`, `make sched-lockstep` | the scheduler's unit bench against its reference model, and the scheduler in lockstep with its matrix version (`make test-sched-lockstep` shows the lockstep bench failing on a bad copy) |

`build/` is where every result goes. It may be a link to a cache folder.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench |
| `model/` | the ECC reference model and the Murphi protocol models |
| `constraints/` | SDC by level, for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `doc/` | the plan, the interface specification, the design review, the protocol models |
| `runs/` | the table of runs and their records |
| `tests/` | unit benches, the scheduler's matrix version that the lockstep bench compares against, and a model of the kit's clock gate for it |
| `tests/cases/` | test inputs written by the project |
