023: the top with a wider gap and channel, and the scheduler spread round a bank
==============================================================================

This was the first top run on the scheduler of run 017 (commit c3bcb37, 44,805 cells in
synthesis), and the first on the partition's final views of run 020 instead of its early ones.
Every session used 4 threads. The floorplan took two changes from the congestion map of run 018:
the gap between the bank pairs went from 240 to 320 um, and the band's height beyond the routing
estimate went 45% to the channel between the bank rows instead of a third, with the band held at
42% instead of 45%. The die grew to 3,196.80 x 2,613.12 um (corridor 277.7 um, channel 369.0 um,
strip round the descriptor SRAM 222.8 um).

Result
------

The run was placed and given its clock tree. The global route stage then left overflow after its
30 rounds, dropped the trunk rule on 59 nets and began again, and was stopped there::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_7_111_0_core_clk_regs

Trial routes of the same run, five rounds after global placement and 30 rounds on the placed
database without a clock tree, showed where::

    placed, 30 rounds:
    Metal2          716990        444235           61.96%             1 /  1 / 615
    Metal3         1047763        719185           68.64%             4 /  0 / 487
    Metal4         1002168        313265           31.26%             1 /  2 / 398
    Metal5          528989        191888           36.27%             3 /  0 / 282

The overflow had moved from the east pair of run 018 to the west: 986 vertical overflow on gcells
of zero capacity over the lower west bank (x = 650 to 1,440 um), and horizontal overflow at the
west end of the block and beside the gap. A map of the registers by module showed why. The
scheduler's 3,288 registers lay in the west wing, in the corridor under the lower west bank and
in the channel above it, so its own nets crossed that bank. The wings of a centred block were
about 630 um wide, too small for the scheduler (about 22,000 cells), and the placer put the rest
on both sides of the bank.

Opening Metal5 over the SRAMs to signal wire changed nothing at global placement (769 overflow
against 771), because the straps and reserved tracks leave the global router almost no Metal5
capacity there. That blockage stays.

Fix
---

The staging block now stands flush with the east core edge, and the band west of it is one open
area of about 1,200 x 1,320 um for the scheduler, the host interface and the descriptor queue. The
channel opens westwards into it. The descriptor SRAM moved west over that area, as far as the host
pins west of it allow. The same five-round trial after global placement then left 47 overflow,
none of it over a bank, with the scheduler's registers in the open area (run 024).

Figures
-------

============================== ====================== ================== ================ ========
Stage                          Setup WNS / TNS (ns)   Hold slow / fast   Cells, util.     Overflow
============================== ====================== ================== ================ ========
global placement, trial                                                                       771
same, Metal5 open over SRAMs                                                                  769
placed and repaired            -2.429 / -635.7        -0.005 / 0.000     62,499, 72%
placed, trial, 30 rounds                                                                    1,782
clock tree                     -2.788 / -1,929.9      +0.069 / +0.051    70,765, 74%
global route, rule on                                                                     stopped
block flush east, trial                                                                        47
============================== ====================== ================== ================ ========

The worst setup path after placement is still the grant loop (``u_die_sched.ready_q[5]`` to
``u_die_sched.ready_q[113]``), through single-drive gates on long wires: an ``a22oi_1`` at 1.29 ns
of slew and a ``nor4_2`` at 0.91 ns. Run 017 placed the same RTL at -1.68 ns on the smaller
band; the wider band lengthens the loop's wires. The partitions' clock pins arrived at 2.30 to
2.51 ns after the tree, against the 2.578 ns that their views ask for.

Not run: repair after global routing, detailed routing and everything after it. The stopped
global route wrote no database.
