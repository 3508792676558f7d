# Puffin-FSEQ

Puffin-FSEQ is the four-channel NAND flash sequencer of an industrial eMMC controller, built for
IHP SG13G2 at 115 MHz. One hardened partition, `fseq_channel`, serves a NAND channel of four
dies with its sequencer, scrambler, parallel BCH encoder (t = 24 over GF(2^14), 1 KB sectors) and
two 512x32 sector buffers. It is placed four times under the top level, `fseq_top`, which holds
the die scheduler with its per-die resource ceilings, the 64-entry descriptor queue and the 16 KB
staging crossbar with its four 512x64 banks.

![fseq_channel after its routed ECO: the two sector-buffer SRAMs on the west side of the middle band, logic above, below and in the east column](runs/fseq_channel_routed.png)

The picture shows the channel partition, 770.40 x 1,233.12 um, routed and repaired by two ECO rounds
in run 044 (run 045 built it again with the same figures). The RTL on main carries the mends of six
top-level faults found against the interface specification (design review rows D1 to D6): read
statuses in read order with their own flags, the slot check on the handshake, intake and staging
that programs waiting for data no longer stop, the status of a read of an absent die, register reads
across a core reset, and command intake that stops at 65 waiting programs so that a program for a
busy slot is answered at once. In run 045 both levels were built by make from an empty build folder.
The partition passes sign-off with setup slack +0.038 ns. The top, 3,196.80 x 2,900.64 um with the
four partitions in a row below its band, was routed, repaired by two ECO rounds and a closing round
on the extracted result, and written to GDS and hand-off views. Its sign-off fails on setup alone,
mostly in the scheduler's readiness loop, which this synthesis built as a chain of eleven AND gates.
Figures of runs 038 to 042 in the table below are on the RTL before the mends, and are marked so.

## Targets and results

Figures come from the runs in `runs/index.rst`. Run 045 is the RTL on main, both levels built by
make from an empty build folder on 2b1afe0 and signed off on it with `--record`. Runs 040 to 042
are the top on the RTL before the mends: run 040 the matrix scheduler's full sign-off, runs 041
and 042 the collapsing queue (route and a stalled ECO round). Runs 006 and 009 are the bench sweep
and the floorplan on older commits.

| Target | Specification | Measured | Run |
|---|---|---|---|
| setup slack, slow corner, extracted | >= 0 at 8.695 ns | partition +0.038 ns (sign-off); top -1.234 ns on 191 endpoints (sign-off, TNS -137.0 ns), 160 of them in the scheduler's readiness loop; flat timing: boundary setup +0.298 ns, shift setup +0.557 ns | 045 |
| placed setup slack, both levels | >= -0.43 ns | partition -0.009 ns; top -1.438 ns (TNS -128.2 ns), the scheduler's readiness loop | 045 |
| hold slack, slow and fast corners | >= 0 | partition +0.039 ns (sign-off); top passes in sign-off (+0.031 ns in flat timing, fast corner) | 045 |
| slew, capacitance, fanout | kit limits | partition 0 over (sign-off); top 0 over (sign-off) | 045 |
| cells, partition | planned 16,000, size limit 48,000 | 17,338 in synthesis (15,986 without buffers), `QUEUE_DEPTH` 3 | 045 |
| cells, top | planned 16,000, size limit 48,000 | 40,637 in synthesis, 11,728 flops | 045 |
| placed cells, all levels | about 80,000 | 4 x 22,668 (partition) + 76,860 (top with the matrix) = 167,532, without fill, decap and antenna diodes, before the mends | 037, 038 |
| partition utilization at floorplan | 56% | 56.04% (65% final) | 037, 045 |
| partition outline | 1.6:1, taller than wide | 770.40 x 1,233.12 um (1.601) | 037 |
| channels between partitions | <= 25 um | 24.96 um | 038 |
| detailed-route DRC | 0 | partition 0, sign-off drc and lvs pass; top 0 router violations and 0 antenna nets after two ECO rounds and the closing round, sign-off routing check, drc and lvs pass | 045 |
| top global route overflow | 0 | 0 (10.37 m of wire) | 045 |
| sector cycles at the PHY, worst channel | <= 267 | 267 (sign-off bench; also at queue depths 2, 5 and 8 on scratch builds, run 044) | 045 |
| host read to its PHY command | <= 10 cycles | 9 | 045 |
| static IR drop | 1.2% partition, 0.8% top, 2% in all | partition 0.087% / 0.081% (VDD / VSS, sign-off); top 0.21% / 0.68% (sign-off); both levels 0.30% / 0.76% (scripts/ir_drop_sum.py) | 045 |
| rule check: reserved tracks, clock trunks, padding | 0, 0, 0 | partition 0, 7,735.9 um, 0; top 0, 312,999.1 um, 0 | 045 |
| clock skew and insertion at the partition boundary | within 0.25 ns | -0.098 to +0.025 ns (flat timing, both modes and corners); insertion 2.07 ns slow, 0.87 ns fast | 045 |
| mutants caught | 85% of all, 70% of control | partition 26/30 and 18/20 (sign-off); top 26/30 and 19/20 (sign-off) | 045 |
| coverage, lines and branches | 90% | partition 97.55% / 96.36% (sign-off); top 98.80% / 98.12% (sign-off) | 045 |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS (28 checks); top FAIL on setup alone (29 checks pass); both on 2b1afe0, and the slack check alone reports the top's setup item open under the open list of c6e2cb9 | 045 |

## Status

Closed: the specification (`doc/interface.rst`), the plan (`doc/plan.rst`), the design review table,
the Murphi models (`make model`), the ECC reference model, the whole RTL at full size with all 13
SRAM macros, the top-level testbench (twelve runs, all pass, with coverage and mutants run in CI;
the six cases of the mends fail on the RTL before them, runs 043 and 044, and `suspend_reset`
fails on a lost reset of the registered suspend events, run 045), the scheduler's unit bench
against its reference model and its lockstep bench against the matrix version (`make sched-tb`,
`make sched-lockstep`), the constraints for both modes, the scan shift simulation through every
chain (`make scan-shift`), the four-state simulation of the top with every register read after
reset (`make xsim`, and `make test-xsim` on two lost resets), all of these in CI, and both levels
from RTL to GDS and hand-off views by make from an empty build folder (run 045). The top's flow
ends with a closing ECO round on the second round's extraction, which takes the hold endpoints and
the drivers near their limits that the last reroute leaves. The partition's sign-off of run 045
passes all 28 checks; the rows are in `runs/signoff.csv`. The top's sign-off of run 045 passes
every check but setup: drc, routing, lvs, electrical, crossings, equivalence, gate-level
simulation, IR drop, coverage and mutants among them, and its figures are recorded in
`runs/signoff.csv`. Flat timing passes but for the
top's own setup miss. The outline and feed-point checks pass, and the rule check finds no cell on
reserved tracks and no unpadded cell at either level.

Open, each listed in `signoff/pending` where sign-off sees it:

- Top setup (run 045): sign-off reads -1.234 ns on 191 endpoints (TNS -137.0 ns), the only failing
  item of its slack check. 160 of them are in the die scheduler, whose readiness loop this
  synthesis built as a chain of eleven AND gates from `ready_q[1]` to `ready_q[60]` (placed
  -1.438 ns; run 043's synthesis, with the same scheduler RTL, placed at -0.302 ns), 26 in the
  crossbar and 5 in the host interface. Making the loop's prefix OR keep its shape through
  synthesis is the next step; the crossbar select change of run 042
  (`runs/042-xbar-select-groups.patch`) stays open with it.
- Flat timing across the levels (run 045) passes 40 of its 41 items; the failing one is the top's
  own setup miss. Boundary setup reads +0.298 ns and shift setup +0.557 ns.
- Weak points of the mends, found by reasoning and not by a failing test: the crossbar's
  override of the read share after a channel has waited 255 cycles for program data was never
  triggered in any bench run, and the uncorrectable flags of a die's reads are still gathered in
  the order the crossbar sends that die's read sectors, which is their arrival order today. No
  run holds host_sts while rejections wait.
- Surviving mutants of the top's bench: a fetch error never reset, the STATUS register read, a
  copyback's suspend ceiling, a clock gate of the program order queue's 34th entry, and a
  die-select update during a held read; of the partition's: a copyback's suspend ceiling, the end
  of a program's bus phase and the remainder copy. Four of the top's change nothing that the
  ports show: no sequence at the ports makes a sector of the wrong length, STATUS can only be 0
  without a protocol error, the ceiling value that the mutant changes is reported without a
  suspend event, and the queue's entry 33 is never read in the cycle it is written. The fifth
  keeps the last die selected between operations, which the interface specification does not
  forbid.
- The bench's runs take 55 s of simulation in all in sign-off (run 045), over the 40 s it advises.
- The kit's stricter antenna deck on run 038's top GDS: ratios up to 384 against 200; not repaired.
- Clock trunks: 7,735.9 um of the partition's trunk wire is off Metal4 and Metal5, and 297,446.1 um
  of the top's is at the plain width (run 045). Trials that kept the rule did not converge (runs
  019, 021, 027, 030).
- RTL freeze is not declared.
- `make signoff` was not run as one command. Its steps, run one by one in run 045, took about
  4 h 40 min in all.
- The flow's own IR figures (partition 9.95 / 10.9 mV, top 10.60 / 8.30 mV against its 9.6 mV
  share) are estimates at the default activity; sign-off's, with the workload's activity, are the
  ones in the table.

## Building

The project needs the machine's EDA image: Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit under `$PDK_ROOT`, and the `signoff`
command, which is the project's sign-off. `make model` also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks at both levels, the partition's flow through global placement with its checks and scan shift, sign-off's early checks, the scheduler's unit and lockstep benches, the project's own script tests, the four-state simulation and its failing inputs |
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
