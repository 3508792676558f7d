# Puffin-FSEQ

Puffin-FSEQ is the four-channel NAND flash sequencer of an industrial eMMC controller, built for
IHP SG13G2 at 115 MHz. One hardened partition, `fseq_channel`, serves a NAND channel of four
dies with its sequencer, scrambler, parallel BCH encoder (t = 24 over GF(2^14), 1 KB sectors) and
two 512x32 sector buffers. It is placed four times under the top level, `fseq_top`, which holds
the die scheduler with its per-die resource ceilings, the 64-entry descriptor queue and the 16 KB
staging crossbar with its four 512x64 banks.

![fseq_channel after its routed ECO: the two sector-buffer SRAMs on the west side of the middle band, logic above, below and in the east column](runs/fseq_channel_routed.png)

The picture shows the channel partition, 770.40 x 1,233.12 um, routed and repaired by two ECO
rounds in run 043. The RTL on main carries the mends of five top-level faults found against the
interface specification (design review rows D1 to D5): read statuses in read order with their own
flags, the slot check on the handshake, intake and staging that programs waiting for data no
longer stop, the status of a read of an absent die, and register reads across a core reset. Both
levels were laid out again on it in run 043. The partition's sign-off fails on setup alone
(-0.0625 ns on 16 endpoints behind `stg_out_ready`). The top, 3,196.80 x 2,900.64 um with the four
partitions in a row below its band, was routed with 0 violations on the mended RTL, but its first
ECO round had not finished, so it has no final database or sign-off; figures of runs 038 to 042
in the table below are on the RTL before the mends, and are marked so.

## Targets and results

Figures come from the runs in `runs/index.rst`. Run 043 is the mended RTL (e61b0dc): the
partition built by make from an empty folder and signed off with `--record`, and the top from
synthesis to the stage given in the run table. The RTL on main differs from it only by an unused
port of the host interface and crossbar, removed in 954f4ef. Runs 040 to 042 are the top on the RTL before the
mends: run 040 the matrix scheduler's full sign-off, runs 041 and 042 the collapsing queue (route
and a stalled ECO round). Runs 006 and 009 are the bench sweep and the floorplan on older commits.

| Target | Specification | Measured | Run |
|---|---|---|---|
| setup slack, slow corner, extracted | >= 0 at 8.695 ns | partition -0.0625 ns (sign-off; flow -0.061 ns); top -0.898 ns (TNS -68.2 ns) routed, before its ECO, which estimates -0.569 ns and whose reroute had not finished; before the mends: the queue top -1.058 ns at the same point, the matrix top -1.313 ns after two ECO rounds (sign-off) | 043, 041, 040 |
| placed setup slack, both levels | >= -0.43 ns | partition -0.009 ns; top -0.302 ns (TNS -16.8 ns) | 043 |
| hold slack, slow and fast corners | >= 0 | partition +0.211 / +0.058 ns (sign-off); top -0.313 / -0.256 ns routed before its ECO, +0.085 / +0.047 ns in the ECO's estimate | 043 |
| slew, capacitance, fanout | kit limits | partition 0 over (sign-off); top before the mends: `test_mode` at 3.035 ns of slew against 2.507 on 3 diode pins, one flop output at 300.7 fF against 300 fF | 043, 040 |
| cells, partition | planned 16,000, size limit 48,000 | 17,340 in synthesis, `QUEUE_DEPTH` 3 | 043 |
| cells, top | planned 16,000, size limit 48,000 | 40,611 in synthesis, 11,721 flops (38,064 before the mends) | 043 |
| placed cells, all levels | about 80,000 | 4 x 22,668 (partition) + 76,860 (top with the matrix) = 167,532, without fill, decap and antenna diodes, before the mends | 037, 038 |
| partition utilization at floorplan | 56% | 56.04% (65% final) | 037, 043 |
| partition outline | 1.6:1, taller than wide | 770.40 x 1,233.12 um (1.601) | 037 |
| channels between partitions | <= 25 um | 24.96 um | 038 |
| detailed-route DRC | 0 | partition 0, sign-off drc and lvs pass; top route stage 0 violations with 7 antenna nets left to the ECO (81 min); before the mends the queue top's ECO reroute stalled at about 9,500 | 043, 042 |
| top global route overflow | 0 | 0 (10.58 m of wire, every trunk at the plain width) | 043 |
| sector cycles at the PHY, worst channel | <= 267 | 267 (bench run; the workload at seeds 1 to 64 on a scratch build of e61b0dc's RTL) | 043 |
| host read to its PHY command | <= 10 cycles | 9 | 043 |
| static IR drop | 1.2% partition, 0.8% top, 2% in all | partition 0.087% / 0.084% (VDD / VSS, sign-off); top 0.22% / 0.68% before the mends | 043, 038 |
| rule check: reserved tracks, clock trunks, padding | 0, 0, 0 | not run on run 043; before the mends partition 0, 7,970.2 um, 0; top 0, 330,152.7 um, 0 | 037, 040 |
| clock skew and insertion at the partition boundary | within 0.25 ns | before the mends: -0.160 to +0.014 ns (flat timing); insertion 1.91 ns slow, 0.81 ns fast | 040 |
| mutants caught | 85% of all, 70% of control | partition 26/30 and 18/20 (sign-off); top 26/30 and 19/20 (`--only`) | 043 |
| coverage, lines and branches | 90% | partition 97.55% / 96.36% (sign-off); top passes (`--only`) | 043 |
| sign-off | SIGNOFF PASS at both levels | partition FAIL on setup alone (27 of 28 checks pass, e61b0dc); top not signed off on the mended RTL (before the mends: FAIL, run 040) | 043, 040 |

## Status

Closed: the specification (`doc/interface.rst`), the plan (`doc/plan.rst`), the design review
table, the Murphi models (`make model`), the ECC reference model, the whole RTL at full size with
all 13 SRAM macros, the top-level testbench (twelve runs, all pass, with coverage and mutants run
in CI; the five cases of the mends fail on the RTL before them, run 043), the scheduler's unit
bench against its reference model and its lockstep bench against the matrix version (`make
sched-tb`, `make sched-lockstep`, both in CI), the constraints for both modes, the scan shift
simulation through every chain (`make scan-shift`), the four-state simulation of the top (`make
xsim`, passes on the mended RTL), and the partition's flow from RTL to GDS, abstract and
per-corner Liberty, with two timing ECO rounds on the routed database. Its sign-off of run 043
passes every check but setup: drc, lvs, gate-level simulation (20 runs), equivalence, crossings,
IR drop, electrical, coverage and mutants; the rows are in `runs/signoff.csv`.

Open, each listed in `signoff/pending` where sign-off sees it:

- Partition setup (run 043, `runs/043-top-defects-relayout.rst`): -0.0625 ns on 16 endpoints,
  `stg_out_ready` to the output stage's data flops. The repairs grew the load enable's buffer tree
  to seven buffers in series (two at placement). Run 041 closed this level at +0.030 ns one small
  RTL change earlier. A lower long-net threshold, another repair move order, a third ECO round
  (RSZ-0074) and moving gates up the tree (worse, -0.493 ns) did not close it; a balanced rebuild
  of that tree is next.
- The top on the mended RTL: its route stage ended clean (run 043), but the first ECO round's
  reroute of 7,189 nets had not finished at landing (31,911, 6,487 and 5,358 violations after its
  first three passes, most of them again over the first staging bank), so there is no final database, GDS, sign-off or
  flat timing. Before the mends, the queue top's first ECO round did not converge (run 042): its
  incremental global route dropped the wires of 810 nets that the round had not changed, 766 of them
  in the crowded window above the first staging bank, so about 900 of the window's nets were routed
  again at once. Keeping those wires is the next step for the ECO. The crossbar select change of run
  042 (`runs/042-xbar-select-groups.patch`) and the synthesis variance of the scheduler's readiness
  loop stay open.
- The crossing check of the mended register bridge runs only in the top's full sign-off, so its
  new synchronizer for the core's ready flag has not been checked by it.
- Weak points of the mends, found by reasoning and not by a failing test: the crossbar's
  override of the read share after a channel has waited 255 cycles for program data was never
  triggered in any bench run, and the uncorrectable flags of a die's reads are still gathered in
  the order the crossbar sends that die's read sectors, which is their arrival order today.
- The data of rejected programs are sent and dropped in one case (``rejected_data``, a program
  for a busy slot and one past the page end, between four accepted programs), which passes on
  main. No run fills the program order queue to its 65th entry with a rejected program, and none
  holds host_sts while rejections wait.
- Surviving mutants of the top's bench (run 043): a fetch error never reset, the STATUS register
  read, a copyback's suspend ceiling, a clock gate of the program order queue's 34th entry, and a
  die-select update during a held read; of the partition's: a copyback's suspend ceiling, the end
  of a program's bus phase and the remainder copy. Two bench cases were added against the top's
  five (``program_backlog``, 64 programs waiting for data; ``ceiling_fields``, ceilings, STATUS
  and a program cut by a core reset) and none of the five was caught. Four of them change nothing
  that the ports show: no sequence at the ports makes a sector of the wrong length, STATUS can
  only be 0 without a protocol error, the ceiling value that the mutant changes is reported
  without a suspend event, and the queue's entry 33 is never read in the cycle it is written. The
  fifth keeps the last die selected between operations, which the interface specification does
  not forbid.
- Top electrical before the mends (run 040): `test_mode` slew on three diode pins and one flop
  output 0.7 fF over its limit; the ECO's port buffer (eecf821) has not reached a routed database.
- Flat timing across the levels (run 040, before the mends): shift-mode setup -0.745 ns on 6,178
  partition registers from the reset pin, and boundary setup -0.059 ns on 2 endpoints.
- The kit's stricter antenna deck on run 038's top GDS: ratios up to 384 against 200; not repaired.
- Clock trunks: the partition had 7,970.2 um of trunk wire off Metal4 and Metal5 (run 037), and
  the top routes all its trunks at the plain width (run 040). Trials that kept the rule did not
  converge (runs 019, 021, 027, 030).
- RTL freeze is not declared.
- `make signoff` from clean takes longer than one working session.
- The flow's own IR figure for the partition (9.67 / 11.30 mV) is an estimate at the default
  activity; sign-off's, with the workload's activity, is the one in the table.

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
