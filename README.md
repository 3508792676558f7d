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
partitions in a row below its band, reached GDS in run 037 and was rebuilt in run 038 with fitted
wire estimates, reset trees sized by load, partition clock pins balanced after routing, buffered
clock leaves and 2.4 um TopMetal1 stripes. Its full sign-off in run 038 fails only setup timing (the
die scheduler's grant loop, -2.368 ns) and electrical limits (two pins of one gate over the slew
limit, one SRAM output over its capacitance); drc passes. Its levels check failed on the
partition's run 037 report, which predates the crossbar change; the partition's sign-off run
again on the same commit passes (SIGNOFF PASS, 28 checks), and the top's levels check alone then
passes. Its routed picture, after two
ECO rounds, is `runs/fseq_top_routed.png`. In run 039 the partition was rebuilt from its routed
database of run 037 with its reset tree sized in its ECO rounds and signed off again, and a change to the
scheduler's priority matrix was tried on the top and taken out again (see Status).

## Targets and results

Figures come from the runs in `runs/index.rst`. Run 039 is the partition rebuilt from run 037's
routed database with its reset buffers sized in the ECO rounds (5e64fb8, signed off; the later
rebuilds with the tree rebuilt failed electrical and were set back), and the top's RTL trial,
stopped. Run 038 is the top rebuilt from its floorplan on
the RTL of 7ebb073 with the partition of run 037: the stages up to the clock tree on the flow of
c3e392f, global routing and every later stage on that of 244b973, and its full sign-off (with
`--record`) on the configuration of 244b973. Run 037 is both levels built by make from a clean
folder on the RTL of 48c1fe5; the partition's figures there equal run 020's (flow 13de60e, signed
off with the configuration of 18802e9). The partition's RTL has not changed since. Run 021 is a
trunk trial, runs 027 and 029 the top's tree and global route with the trunk rule, runs 006 and 009
the bench sweep and the floorplan on older commits.

| Target | Specification | Measured | Run |
|---|---|---|---|
| setup slack, slow corner, extracted | >= 0 at 8.695 ns | partition +0.036 ns (sign-off, run 039, 5e64fb8); top -2.368 ns after two ECO rounds (sign-off, 416 endpoints: the scheduler's ready vector, die masks and credits, and the crossbar's flags), -1.142 ns detail-routed before them | 037, 038 |
| placed setup slack, both levels | >= -0.43 ns | partition -0.030 ns; top -2.257 ns on the fitted estimates (-0.255 ns on the platform's in run 037) | 037, 038 |
| hold slack, slow and fast corners | >= 0 | partition +0.217 / +0.048 ns (flow, run 039; sign-off +0.048); top +0.073 / +0.045 ns (flow and sign-off); flat across the levels +0.073 / +0.045 ns | 038, 039 |
| slew, capacitance, fanout | kit limits | partition 0 over (worst slew 2.497 ns against 2.507); top 2 slew pins of one `nand4_1` at 2.57 ns and one SRAM output at 65.78 fF against 64 fF, slow corner | 037, 038 |
| cells, partition | planned 16,000, size limit 48,000 | 17,558 in synthesis (16,199 without buffers and ties), `QUEUE_DEPTH` 3 | 037 |
| cells, top | planned 16,000, size limit 48,000 | 46,967 in synthesis | 038 |
| placed cells, all levels | about 80,000 | 4 x 22,668 (partition, final) + 76,860 (top, final) = 167,532, without fill, decap and 2,558 + 4 x 77 antenna diodes | 037, 038 |
| partition utilization at floorplan | 56% | 56.04% (64.65% final) | 037 |
| partition outline | 1.6:1, taller than wide | 770.40 x 1,233.12 um (1.601) | 037 |
| channels between partitions | <= 25 um | 24.96 um | 038 |
| detailed-route DRC | 0 | partition 0, sign-off drc and lvs pass; top 0 router violations, sign-off drc and lvs pass | 037, 038 |
| top global route overflow | 0 | 0 with every trunk at the plain width, 12.70 m of wire; with the trunk rule kept, not converged | 038, 027 |
| sector cycles at the PHY, worst channel | <= 267 | 267 (bench run; 268 on one seed of a 64-seed sweep) | 006, 037 |
| host read to its PHY command | <= 10 cycles | 9 | 006, 037 |
| static IR drop | 1.2% partition, 0.8% top, 2% in all | partition 0.10% / 0.08% (VDD / VSS, fed at the top's vias); top 0.22% / 0.68% (fed at its TopMetal2 pins); sum 0.32% / 0.75% (`scripts/ir_drop_sum.py`) | 037, 038 |
| rule check: reserved tracks, clock trunks, padding | 0, 0, 0 | partition 0, 7,970.2 um, 0; top 0, 340,143.0 um (all 2,259 trunks at the plain width), 0 | 037, 038 |
| clock skew and insertion at the partition boundary | within 0.25 ns | partition registers -0.150 to -0.078 ns from the top's at the slow corner, -0.002 to +0.017 ns at the fast (flat timing); insertion 1.92 ns slow, 0.81 ns fast | 038 |
| mutants caught | 26 of 30, 14 of 20 | partition 26/30 and 18/20; top passes sign-off's bars (bench of 12 runs) | 037, 038 |
| coverage, lines and branches | 90% | partition 97.2% / 95.6%; top passes sign-off's bars | 037, 038 |
| sign-off | SIGNOFF PASS at both levels | partition PASS; top FAIL (run 038: 27 passed; slack, electrical and levels fail) | 037, 038 |

## Status

Closed: the specification (`doc/interface.rst`), the plan (`doc/plan.rst`), the design review
table, the Murphi models (`make model`), the ECC reference model, the whole RTL at full size with
all 13 SRAM macros, the top-level testbench (twelve runs, all pass, with coverage and mutants run
in CI), the constraints for both modes, the scan shift simulation through every chain of both
levels' stitched netlists (`make scan-shift`; the top's 8 chains and 27,829 flops again on run 038's
netlist), the four-state simulation of the top (`make xsim`), and the partition: its flow from RTL
to GDS, abstract and per-corner Liberty, with two timing ECO rounds on the routed database, signed
off by the full `signoff run` in every mode and corner (runs 020, 035, 037, and again with
`--record` on 244b973 in run 038). Both levels reach GDS
from committed files, and the project's scripts (flat timing, IR-drop sum, outline, rule check,
feed points) run on them. In the top's sign-off of run 038 the gate-level simulation (24 of 24
runs), clocks, recovery and shift-mode timing, hold, crossings, equivalence, lvs, IR drop, mutants
and coverage pass, and a row for the top is in `runs/signoff.csv`.

Open, each listed in `signoff/pending` where sign-off sees it:

- Run 039 (`runs/039-row-local-pairs-and-partition-reset.rst`): giving each row of the
  scheduler's priority matrix its own copy of every pair flop placed the top at -1.689 ns (run
  038: -2.257) but read -1.641 ns after the clock tree (-1.062) and -0.955 ns in global-route
  repair (-0.737), with 26% more global-route wire and 10,701 more cells; the top was stopped
  there and the RTL is run 038's again, the change kept as a patch. The record's analysis of run
  038's ECO rounds: 67 nets grew by over 30% in the reroutes, and the worst one kept its pins and
  places and went from 238 to 703 um. The top's ECO now repairs slew and capacitance with margins
  (not yet run). The scheduler's matrix has since given way to a queue kept in grant order, with
  the winner found by a prefix OR (the plan, Read latency). It matches the matrix version cycle
  for cycle in a lockstep bench (`make sched-lockstep`), and the top has not been rebuilt with it.
- The top's setup timing (run 038): -2.368 ns (TNS -672.8 ns) on 416 endpoints, in the die
  scheduler's grant loop (the ready vector, the die masks and credits, the age pairs) and in the
  crossbar's bound, busy and complete flags. Detail-routed before the ECO rounds the top read
  -1.142 ns; each round reroutes some 3,700 nets for the router's extended points as well as
  the repaired ones, and the second round's reroute left a single-size `nand4_1` on 0.14 pF
  (2.35 ns) on the worst path. The same gate's two pins are the slew misses (2.57 ns against
  2.507 ns), and one SRAM data output is at 65.78 fF against 64 fF. The scheduler's grant loop
  runs some 15 gate levels and three broadcast trees in one cycle; without an RTL change it does
  not close with margin.
- Flat timing across the levels (run 038, `scripts/flat_timing.py`, 37 passed, 4 failed):
  besides the top's own setup miss, boundary setup -0.052 ns on 2 endpoints, and in shift mode the
  reset pin reaches all 15,048 partition registers through both levels' test muxes, a delay cell
  and the partition's `sg13g2_buf_1` fanout tree in 8.97 ns against its one-period bound
  (-5.459 ns). With the partition's reset buffers sized by load (run 039, partition signed off)
  the same check read -1.483 ns: the tree is still nine buffers deep. Rebuilding it as three
  balanced levels routed clean but failed sign-off's slew limit on one net, so that step is out
  of the flow again (run 039). The partition's ``rst_n`` input still carries a 1.16 ns delay cell for its
  retiming register's removal check, ahead of the fork to the test mux, and the pin's input delay
  is referenced to a register's clock pin, so that path has 3.6 ns from the pin. Boundary skew
  (within 0.15 ns) and flat hold pass.
- The kit's stricter antenna deck on run 038's top GDS: ratios up to 384 against 200 (up to 220
  may stand), with items over 220 on Metal2 to TopMetal2; not repaired (run 039).
- Clock trunks: the partition has 7,970.2 um of trunk wire off Metal4 and Metal5; the top routes
  all 2,259 trunks at the plain width (340,143.0 um off the rule). Trials that kept the rule did
  not converge (runs 019, 021, 027, 030).
- RTL freeze is not declared. The scheduler's grant loop is the top's only large setup miss after
  run 038's flow changes and calls for an RTL change first. The partition's RTL has not changed
  since commit 8953072; the top's last change is the crossbar's of 7ebb073.
- `make signoff` from clean takes longer than one working session: about 3 h 10 min to the top's
  final database on this machine in run 038 (placement 19 min, tree 28, global route 18, detailed
  route 65, two ECO rounds 51), then the top's sign-off, of which drc alone runs for over an hour.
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
