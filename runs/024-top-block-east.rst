024: the top with the staging block flush east
==============================================

Run 023 showed the scheduler spread round the lower west bank of a centred staging block. Here
the block stands flush with the east core edge, and the band west of it is one open area for the
scheduler, the host interface and the descriptor queue. The descriptor SRAM moved west over that
area, as far as the 275 host pins west of it allow. RTL, netlist, die (3,196.80 x 2,613.12 um),
band shares and views are those of run 023, and every session used 4 threads.

Result
------

The scheduler now lies in one piece in the open area, and the five-round trial route after
global placement fell from 771 to 47 overflow, none of it over a bank::

    Metal2          716894        287512           40.11%             0 /  0 /  0
    Metal3         1047718        542273           51.76%             2 /  0 / 21
    Metal4         1002047        145443           14.51%             0 /  0 /  0
    Metal5          528906        156000           29.49%             2 /  0 / 26

What was left was horizontal, in the corridor under the block (x = 2,000 to 2,500 um, y = 1,300
to 1,600 um). Placement gained a nanosecond over run 023, since the grant loop's registers are
no longer split by a bank.

The full global route with the clock tree did not converge. After 30 rounds the router dropped
the trunk rule on 80 trunk nets and began again, then on 72 more, and the run was stopped in its
third pass. Of the 152 nets, 46 are trunks of the crossbar's gated channel buffer entries, 40 of
the decoder interface's remainder chains and 19 of the main register tree::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_3_3_1_u_dec_if.gen_remainder\[0\].chain_clock

Those registers sit in the corridor under the block, next to the partitions' staging pins. Every
gated group of more than eight registers gets leaf buffers behind its gate, so the net from the
gate is a trunk, held to Metal4 and Metal5 at double width and spacing. The corridor at 277.7 um
carries those trunks beside the partitions' north-edge nets, and it is where the trial had its
overflow.

Fix
---

The band's height beyond the routing estimate is now shared 40% to the corridor, 40% to the
channel and 20% to the strip round the descriptor SRAM, and the band holds the cells at 40%.
The corridor grows from 277.7 to 362.4 um, the channel stays at about 363 um, and the die grows
by 49 um to 3,196.80 x 2,662.56 um (run 025).

Figures
-------

============================== ====================== ================== ================ ========
Stage                          Setup WNS / TNS (ns)   Hold slow / fast   Cells, util.     Overflow
============================== ====================== ================== ================ ========
global placement, trial                                                                        47
placed and repaired            -1.404 / -313.3        +0.003 / +0.001    62,290, 72%
clock tree                     -2.488 / -766.4        +0.056 / +0.046    71,795, 74%
global route, rule on                                                                     stopped
============================== ====================== ================== ================ ========

Setup is the grant loop after placement (``u_die_sched.ready_q[178]`` to ``ready_q[5]``), and it
loses another 1.1 ns with the propagated clock, since the place stage repairs setup against an
ideal clock and the later stages repair hold only. The partitions' clock pins arrived at 2.42 to
2.88 ns after the tree, against the 2.724 ns that their views ask for.

Not run: repair after global routing, detailed routing and everything after it.
