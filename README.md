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
abstract and per-corner Liberty built, and built again from a clean folder with the same figures
and SIGNOFF PASS (run 035). The top level, on a taller band (runs 033, 034), is placed, clock-tree
built and globally routed on the partition's early views and detail-routed on its final views with
0 router violations and 4 nets over the antenna ratio (run 035, commit 00323b5's flow). Its timing
ECO stage stopped on a script error, so the top has no final database, GDS or sign-off yet.

## Targets and results

Figures come from the runs in `runs/index.rst`. Run 020 is the partition on the flow of commit
13de60e, signed off with the configuration of 18802e9 (SIGNOFF PASS). Run 028 is the top on the
RTL as committed now (48c1fe5), built by make through its clock tree with the flow of a0ef8aa on
run 020's partition views, and run 029 its global route with the flow of d0e9c08. Run 026 is the
tree of c38e97f, and run 027 the clock-tree stage of a0ef8aa on run 026's placement. Run 025 is
the top on the RTL of c3bcb37 with the flow of 5ecf15c, and run 022 the scheduler of a510665 on
the floorplan of run 018. Run 017 is on c3bcb37 with the partition's early views, run 006 on
commit 8953072, run 009 on the flow of 348bc68.

| Target | Specification | Measured | Run |
|---|---|---|---|
| setup slack, slow corner, extracted | >= 0 at 8.695 ns | partition +0.029 ns (sign-off); top -0.275 ns after its clock tree, -8.15 ns on its global routes before repair, not detail-routed (estimates) | 020, 028, 029 |
| placed setup slack, both levels | >= -0.43 ns | partition -0.030 ns; top -0.105 ns (estimates, one placement each) | 020, 028 |
| hold slack, slow and fast corners | >= 0 | partition +0.219 / +0.046 ns (sign-off +0.046); top +0.061 / +0.050 ns after its clock tree | 020, 028 |
| slew, capacitance, fanout | kit limits | partition 0 over (worst slew 2.497 ns against 2.507); top not routed | 020 |
| cells, partition | planned 16,000, size limit 48,000 | 17,558 in synthesis (16,199 without buffers and ties), `QUEUE_DEPTH` 3 | 020 |
| cells, top | planned 16,000, size limit 48,000 | 46,464 in synthesis | 028 |
| placed cells, all levels | about 80,000 | 4 x 22,668 (partition, final) + 71,980 (top, after its tree) = 162,652 | 020, 028 |
| partition utilization at floorplan | 56% | 56.04% (65% final) | 008, 020 |
| partition outline | 1.6:1, taller than wide | 770.40 x 1,233.12 um (1.601) | 020 |
| channels between partitions | <= 25 um | 24.96 um | 009 |
| detailed-route DRC, partition | 0 | 0 router violations, sign-off drc and lvs pass | 020 |
| top global route overflow | 0 | 0 with every trunk at the plain width, 12.9 m of wire; with the trunk rule kept, not converged (the rule given up on 39 nets in 30 rounds, on 105 over eight passes of 10) | 029, 027 |
| sector cycles at the PHY, worst channel | <= 267 | 267 (bench run; 268 on one seed of a 64-seed sweep) | 006, 020 |
| host read to its PHY command | <= 10 cycles | 9 | 006, 020 |
| static IR drop | 1.2% partition, 0.8% top, 2% in all | partition 0.099% (1.18 mV, fed at the top's vias); top not measured | 020 |
| rule check: reserved tracks, clock trunks, padding | 0, 0, 0 | partition 0, 7,970.2 um, 0 (19.1 um in an unconverged trial); top not routed, and its 2,115 trunk nets are globally routed without their rule | 020, 021, 029 |
| mutants caught | 26 of 30, 14 of 20 | partition 26/30 and 18/20; top 27/30 and 19/20 | 020, 028 |
| coverage, lines and branches | 90% | partition 97.2% / 95.6%; top 98.5% / 97.3% | 020, 028 |
| sign-off | SIGNOFF PASS at both levels | partition PASS; top not run | 020 |

## Status

Closed: the specification (`doc/interface.rst`), the plan (`doc/plan.rst`), the design review
table, the Murphi models (`make model`), the ECC reference model, the whole RTL at full size with
all 13 SRAM macros, the top-level testbench (twelve runs, all pass, with coverage and mutants run
in CI), the constraints for both modes, the scan shift simulation through every chain of both
levels' stitched netlists (`make scan-shift`), the four-state simulation of the top (`make xsim`),
and the partition: its flow from RTL to GDS, abstract and per-corner Liberty, with two timing ECO
rounds on the routed database (`flow/fseq_channel/eco.tcl`, `eco2.tcl`), signed off by the full
`signoff run` in every mode and corner (run 020).

Open, each listed in `signoff/pending` where sign-off sees it:

- Run 035 (flow of 00323b5): the top's detailed route reads setup -2.883 ns (TNS -1,011.6 ns) and
  hold -0.391 / -0.202 ns extracted, before any repair. Its ECO stage (`flow/fseq_top/eco.tcl`)
  stops at its long-net buffer step, which looks up instance names from a path report with the
  hierarchy's brackets escaped (`invalid command name "NULL"`). The figures below from runs 028
  and 029 are older than run 035's; run 035's stages are in its record. The worst setup path at
  global route is the crossbar's read-slot search into a channel output buffer's clock-gate enable
  (-1.09 ns, of which 1.55 ns is the gate's early clock), an RTL matter for the freeze.
- `make signoff` from clean now overlaps the top's placement with the partition's routing, but
  still takes longer than one working session: about 2.4 h to the top's global route, 1.8 h of
  detailed route and antenna rounds, then the ECO, views and both sign-off runs (run 035).

- The partition's clock trunks: 7,970.2 um of trunk wire on Metal2 and Metal3 (647 trunk nets),
  where the rule allows only Metal4 and Metal5. Routing the trunks alone and holding them through
  the main route (run 019) brings it to 1,089.4 um, all inside neighbouring trunks' pin windows.
  Routing them in passes of trunks whose windows don't touch (run 021) brought it to 19.1 um on
  8 nets, but the passes did not converge: trunks routed late find their pins boxed in by held
  Metal4 columns and supply stacks among tightly packed clock buffers. Both trials are kept as
  patches beside their records, not in the flow. The partition is signed off, but this project
  rule is not met.
- The top's timing. The top places at -0.105 ns with an ideal clock (run 028), within the
  -0.43 ns placement target. Its clock tree no longer takes the partitions as sinks, which had
  cost a string of delay buffers and 1.1 ns of insertion delay (run 027), and the staging FIFOs
  now write an arriving word before the grant decides whether it stays, which took the bank
  arbiter out of the crossbar's clock-gate enables (run 028). After the tree the top reads
  -0.275 ns, worst a crossbar register path through the bank arbiter. On the global routes of
  run 029 it reads -8.15 ns before repair, because many nets are routed far round the congested
  west area.
- The top's global route and layout. With the trunk rule kept the router does not converge on
  the top's tree (run 027), so the flow routes the trunks at the plain width on Metal4 and Metal5
  and lists them for the rule check. The global route then converges (run 029), but the area
  west of the staging block, where the scheduler, the host interface and the descriptor queue
  sit, runs at 80 to 100% of its routing capacity, and the detours wreck the timing. The stage's
  hold repair did not converge on those routes and is now capped by passes. The top's detailed route,
  GDS, timing model and sign-off, the flat timing across the levels and the IR-drop sum are not
  done. A tree for each region that the bank rows wall in took every trunk off the banks, but
  the router still gave up the rule on 29 trunks in the corridor under the lower west bank, and
  the registers arrived 0.9 ns later (run 030, kept as a patch). The scheduler alone
  fills the west area at the placer's density of 0.50 and carries 3.1 m of the top's 8.0 m of
  placed wire, and neither the placer's routability mode nor a lower density shortened the routes
  (run 031). The next steps are more band height in the west, so that the scheduler can sit at
  about 0.35, and then the corridor's gated trees.
- The workload's sector figure is 268 on one seed of 64 (run 006); the bench's own run passes.
- The flow's own IR figure for the partition (10.9 / 11.3 mV) is an estimate at the default
  activity and the slow corner (110 mW); sign-off's, with the workload's activity, is the one in
  the table (run 012 explains the difference).
- RTL freeze is not declared, since the top has not been through routing on the current RTL. The
  partition's RTL has not changed since commit 8953072. The top's RTL last changed in 48c1fe5
  (staging FIFO writes, run 028).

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
