025: the top with a taller corridor
===================================

Run 024's router gave up the trunk rule on gated-clock trunks in the corridor under the staging
block. Here the band's height beyond the routing estimate goes 40% to the corridor, 40% to the
channel and 20% to the strip round the descriptor SRAM, and the band holds the cells at 40%. The
corridor grows from 277.7 to 362.4 um, the channel stays at 362.9 um, and the die is 3,196.80 x
2,662.56 um. RTL (c3bcb37, 44,805 cells), netlist and views are those of runs 023 and 024, the
flow is that of commit 5ecf15c, and every session used 4 threads.

Result
------

The five-round trial route after global placement fell from 47 to 2 overflow. The full global
route with the clock tree still did not converge in 30 rounds, and the router dropped the trunk
rule on 32 nets, against 80 in run 024's first pass, so the stage stops again
(``check_soft_ndr``). Its second pass, left running to see whether it would converge, dropped the
rule on 22 more nets (72 in run 024) and was stopped after nine more rounds. Of the first 32, only
8 are gated-clock trunks in the corridor. The rest are trunks of the main register tree and of the
root, whose buffers stand on both sides of the lower west bank. Their net spans, taken from the
clock-tree database, run from the corridor into the channel at x = 1,570 to 2,050 um, so the
wide wire has to go round the bank on Metal4 and Metal5::

    W 6 x 1720-2050 y 1595-2007 clknet_7_77_0_core_clk_regs
    W 6 x 1766-2037 y 1576-2158 clknet_7_79_0_core_clk_regs

The tree builder clusters sinks by distance and knows nothing of the banks, so one branch serves
registers above and below a bank. The next step is a tree that keeps each branch on one side of
the bank rows: the corridor's and the channel's registers on branches of their own that join
west of the block, where the band is open.

Setup after the tree is -2.82 ns. The worst path is a clock-gating check in the crossbar's
channel buffers: the gate sees the clock at the head of its branch, about 2.5 ns before the leaf
registers that drive its enable, and the top's tree has 5.3 ns of insertion delay, 2 ns of it in
a string of delay buffers at the root that meets the partitions' insertion delay. The place stage
repairs setup against an ideal clock and so cannot see this.

Figures
-------

============================== ====================== ================== ================ ========
Stage                          Setup WNS / TNS (ns)   Hold slow / fast   Cells, util.     Overflow
============================== ====================== ================== ================ ========
global placement, trial                                                                         2
placed and repaired            -1.546 / -345.0        +0.005 / +0.001    62,309, 71%
clock tree                     -2.823 / -1,878.0      +0.066 / +0.056    70,939, 73%
global route, rule on                                                                     stopped
============================== ====================== ================== ================ ========

The partitions' clock pins arrived at 2.42 to 2.81 ns after the tree, against the 2.699 ns that
their views ask for.

Not run: repair after global routing, detailed routing and everything after it. The scheduler
of run 022, which places at -0.244 ns, came after this run and has not been through the clock
tree or routing.
