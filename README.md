# Puffin-FSEQ

Puffin-FSEQ is the four-channel NAND flash sequencer of an industrial eMMC controller, built for
IHP SG13G2 at 115 MHz. One hardened partition, `fseq_channel`, serves a NAND channel of four
dies with its sequencer, scrambler, parallel BCH encoder (t = 24 over GF(2^14), 1 KB sectors) and
two 512x32 sector buffers. It is placed four times under the top level, `fseq_top`, which holds
the die scheduler with its per-die resource ceilings, the 64-entry descriptor queue and the 16 KB
staging crossbar with its four 512x64 banks.

![fseq_channel after its routed ECO: the two sector-buffer SRAMs on the west side of the middle band, logic above, below and in the east column](runs/fseq_channel_routed.png)

The picture shows the channel partition of run 020 (`runs/index.rst`), 770.40 x 1,233.12 um,
routed, repaired by two ECO rounds on the routed database and signed off, with its GDS, LEF
abstract and per-corner Liberty built. It was built again from a clean folder with the same figures
and SIGNOFF PASS in runs 035 and 037. The top level, 3,196.80 x 2,900.64 um with the four
partitions in a row below its band, reached GDS for the first time in run 037 and went through the
full sign-off once. It does not pass: timing, electrical limits, clock slew, the gate-level
simulation and TopMetal1 drc fail, and four configuration and flow faults that the run found are
mended since. Its routed picture, after two ECO rounds, is `runs/fseq_top_routed.png`.

## Targets and results

Figures come from the runs in `runs/index.rst`. Run 037 is both levels built by make from a clean
folder on the RTL of 48c1fe5: the top's first final database with the flow of 25e641e and its full
sign-off with the configuration of 0510e21, then two ECO rounds with the flow of 97ec1dc and nine
sign-off checks with that commit's configuration. The partition's figures there equal run 020's
(flow 13de60e, signed off with the configuration of 18802e9). Run 036 is the crossbar change,
detail-routed on the flow of e21edd1 and part of the RTL since 7ebb073, so the next build from
main differs from run 037's. Run 021 is a trunk trial, runs 027 and 029 the top's tree and global
route with the trunk rule, runs 006 and 009 the bench sweep and the floorplan on older commits.

| Target | Specification | Measured | Run |
|---|---|---|---|
| setup slack, slow corner, extracted | >= 0 at 8.695 ns | partition +0.029 ns (sign-off); top -1.639 ns after two ECO rounds (sign-off, 950 endpoints, all on the scheduler's ready vector), -3.048 ns in the full sign-off of the one-round database | 037 |
| placed setup slack, both levels | >= -0.43 ns | partition -0.030 ns; top -0.255 ns (estimates) | 037 |
| hold slack, slow and fast corners | >= 0 | partition +0.219 / +0.046 ns (sign-off +0.046); top +0.076 / +0.041 ns (flow, two ECO rounds; sign-off +0.041); flat across the levels -0.122 / -0.058 ns on the one-round database | 037 |
| slew, capacitance, fanout | kit limits | partition 0 over (worst slew 2.497 ns against 2.507); top 3 slew pins (2.523 ns) and 1 capacitance pin (300.1 fF) over at the slow corner after two ECO rounds | 037 |
| cells, partition | planned 16,000, size limit 48,000 | 17,558 in synthesis (16,199 without buffers and ties), `QUEUE_DEPTH` 3 | 037 |
| cells, top | planned 16,000, size limit 48,000 | 46,455 in synthesis | 037 |
| placed cells, all levels | about 80,000 | 4 x 22,668 (partition, final) + 75,089 (top, final) = 165,761, without fill and 3,087 + 4 x 77 antenna diodes | 037 |
| partition utilization at floorplan | 56% | 56.04% (64.65% final) | 037 |
| partition outline | 1.6:1, taller than wide | 770.40 x 1,233.12 um (1.601) | 037 |
| channels between partitions | <= 25 um | 24.96 um | 037 |
| detailed-route DRC | 0 | partition 0, sign-off drc and lvs pass; top 0 router violations and lvs passes, sign-off drc 29,268 TM1.a and 1 TM1.b (TopMetal1 width and space) | 037 |
| top global route overflow | 0 | 0 with every trunk at the plain width, 12.69 m of wire, 7 rounds; with the trunk rule kept, not converged | 037, 027 |
| sector cycles at the PHY, worst channel | <= 267 | 267 (bench run; 268 on one seed of a 64-seed sweep) | 006, 037 |
| host read to its PHY command | <= 10 cycles | 9 | 006, 037 |
| static IR drop | 1.2% partition, 0.8% top, 2% in all | partition 0.10% / 0.08% (VDD / VSS, fed at the top's vias); top 0.23% / 0.73% (fed at its TopMetal2 pins); sum 0.33% / 0.81% (`scripts/ir_drop_sum.py`) | 037 |
| rule check: reserved tracks, clock trunks, padding | 0, 0, 0 | partition 0, 7,970.2 um, 0; top 0, 307,297.2 um (all 2,247 trunks at the plain width), 0 | 037 |
| clock skew and insertion at the partition boundary | within 0.25 ns | partition registers 0.64 to 0.81 ns ahead of the top's at the slow corner (flat timing); insertion 1.91 ns slow, 0.81 ns fast | 037 |
| mutants caught | 26 of 30, 14 of 20 | partition 26/30 and 18/20; top passes sign-off's bars (bench of 12 runs with catchup) | 037 |
| coverage, lines and branches | 90% | partition 97.2% / 95.6%; top passes sign-off's bars | 037 |
| sign-off | SIGNOFF PASS at both levels | partition PASS; top FAIL (run 037: full run on the one-round database, nine checks again on the two-round one) | 037 |

## Status

Closed: the specification (`doc/interface.rst`), the plan (`doc/plan.rst`), the design review
table, the Murphi models (`make model`), the ECC reference model, the whole RTL at full size with
all 13 SRAM macros, the top-level testbench (twelve runs, all pass, with coverage and mutants run
in CI), the constraints for both modes, the scan shift simulation through every chain of both
levels' stitched netlists (`make scan-shift`), the four-state simulation of the top (`make xsim`),
and the partition: its flow from RTL to GDS, abstract and per-corner Liberty, with two timing ECO
rounds on the routed database, signed off by the full `signoff run` in every mode and corner
(runs 020, 035, 037). Both levels reach GDS from committed files, and the project's scripts (flat
timing, IR-drop sum, outline, rule check, feed points) run on them.

Open, each listed in `signoff/pending` where sign-off sees it:

- The top's timing (run 037). Detail-routed and extracted before repair it reads -2.883 ns
  (TNS -1,011.6 ns). Two ECO rounds on the routed database, which keep weak buffers and delay
  cells out of the setup and slew repairs, bring it to -1.639 ns (TNS -520.1 ns) with hold
  +0.076 / +0.041 ns, and every failing endpoint is then the die scheduler's ready vector
  (`u_die_sched.ready_q`), an RTL matter. In shift mode the reset pin reaches the registers
  through 7.2 ns of the placement stage's `sg13g2_buf_1` fanout tree and misses recovery by
  3.616 ns; 118 clock pins in a gated branch of the crossbar's output buffers see 260 ps of slew
  at the typical corner against 150 ps.
- Flat timing across the levels (run 037, `scripts/flat_timing.py`): the partitions' registers
  are clocked 0.64 to 0.81 ns ahead of the top's at the slow corner (limit 0.25 ns), because the
  top's register tree carries 2.2 ns of delay buffers at its root; boundary setup -0.310 ns, and
  hold -0.122 / -0.058 ns flat where sign-off's per-level views pass hold.
- The top's full sign-off (run 037, one ECO round) fails slack, electrical, clocks, gatesim,
  drc and record and, on the configuration of that run, structure, crossings, equiv, rtl and
  macros, which are mended since and pass on the two-round database or alone on the same one.
  The two-round database has not had a full sign-off run, its timing model and views were not
  built, and the flat timing and rule check figures are from the one-round database.
- The top's gate-level simulation (run 037): all 24 runs stop at the first clock edge on partition
  RTL assertions that have no reset qualifier; the likely cause is in `signoff/pending`.
- The top's drc (run 037): 29,268 TopMetal1 slivers under the 1.64 um width, where the rail
  stacks' TopVia1 pads overhang the top's 2.2 um stripes by 0.07 um (the partition's 2.4 um
  stripes pass), and one TopMetal1 space not read yet.
- Clock trunks: the partition has 7,970.2 um of trunk wire off Metal4 and Metal5; the top routes
  all 2,247 trunks at the plain width (307,297.2 um off the rule). Trials that kept the rule did
  not converge (runs 019, 021, 027, 030).
- RTL freeze is not declared. The crossbar change of run 036, which takes the read-slot search out
  of the clock-gate enables, is in the RTL since 7ebb073, with the bench's catchup run that
  tests a reader catching up with the writer; it went through detailed routing (-2.488 ns
  extracted against -2.883 ns) but not through sign-off. The scheduler's ready vector is the
  worst path with it (-2.49 ns extracted) and calls for an RTL change before the freeze. The
  partition's RTL has not changed since commit 8953072.
- `make signoff` from clean takes longer than one working session: about 2.6 h to the top's first
  final database on this machine, then the second ECO round, the views and both sign-off runs,
  of which the top's drc alone runs for over an hour.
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
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks at both levels, the partition's flow through global placement with its checks and scan shift, sign-off's early checks, the project's own script tests |
| `make` | every result from committed files: both levels through the last stage that the flow has |
| `make model` | the Murphi models of the scheduling protocol |
| `make signoff` | both levels from a clean build, the full sign-off at each level, flat timing, the IR-drop sum, the outline and rule checks (hours) |
| `make scan-shift`, `make xsim`, `make mutants` | the scan shift simulation of both levels, the four-state simulation, sign-off's mutants alone |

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
| `tests/cases/` | test inputs written by the project |
