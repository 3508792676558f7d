Puffin-FSEQ implementation plan
===============================

Puffin-FSEQ is the NAND flash sequencer of the eMMC controller. It drives four NAND channels of
four dies each at 115 MHz on IHP SG13G2. The design is one hardened partition, ``fseq_channel``,
placed four times as ``u_channel_0`` to ``u_channel_3``, under the top level ``fseq_top``, which
holds the die scheduler, the descriptor queue and the staging crossbar. What the ports and
registers do is specified in the interface specification (``doc/interface.rst``). This document
covers how the design is built: its units, clocks, memories, floorplan, power grid and test.

Data flow
---------

A program travels from the host's write stream into a staging slot, from staging to the channel's
sector buffer, through the scrambler and the BCH encoder, and out to the PHY with its parity
appended. A read travels the other way. The PHY delivers data and parity, the BCH divider computes
the remainder over both, the descrambler restores the data, and the sector buffer drains the sector
to staging. A sector whose remainder is nonzero goes from staging to the correction block with its
remainder, and comes back corrected before the host reads it.

Commands take a separate path. A host command is written to the descriptor SRAM and to the
scheduler's flip-flops. The scheduler grants one command a cycle to a die queue in the channel,
and the descriptor is read from the SRAM and sent to the partition.

Units
-----

Partition ``fseq_channel``:

================== ==========================================================================
Module             Function
================== ==========================================================================
fseq_die_queue     one queue per die, ``QUEUE_DEPTH`` descriptors, served by level, then age
fseq_channel_seq   bus and die state machines: read, program, erase, copyback, suspend, status
fseq_phy_if        registered transmit and receive words, chip enables, ready/busy inputs
fseq_scrambler     32-bit parallel LFSR, seeded per sector
fseq_bch           32-bit parallel BCH divider: parity on programs, remainder on reads
fseq_sector_buf    two 512x32 SRAMs as ping-pong sector buffers, 64/32-bit conversion
================== ==========================================================================

Top ``fseq_top``:

================== ==========================================================================
Module             Function
================== ==========================================================================
fseq_host_if       host command, write, read and status streams, slot checks
fseq_desc_queue    64x64 descriptor SRAM with its one-port arbitration
fseq_die_sched     per-descriptor state, per-die ceiling masks and credits, one grant a cycle
fseq_xbar          four 512x64 staging banks and the registered 64-bit switch
fseq_dec_if        remainders, sectors to and from the correction block
fseq_csr           register file, with the ``reg_clk`` handshake in ``fseq_csr_bridge``
================== ==========================================================================

``QUEUE_DEPTH`` lives in ``fseq_pkg`` because a hardened partition is instantiated without
parameter overrides. It is 3, within the accepted range of 2 to 8.

Clocks, resets and modes
------------------------

=========== ========== ==========================================================
Clock       Period     Use
=========== ========== ==========================================================
core_clk    8.695 ns   everything except the register port's own side
reg_clk     40 ns      register port, asynchronous to ``core_clk``
=========== ========== ==========================================================

There are two modes. In ``func`` the clocks run as above. In ``shift`` both run at 40 ns with
``scan_en`` and ``test_mode`` at 1. Setup uncertainty is 260 ps and hold uncertainty 50 ps in both
modes. Setup is closed at the slow corner (1.08 V, 125 C) and hold at the slow and fast corners,
with 5% on-chip variation.

The core reset is synchronized at the top and then retimed through two flops on every path, so
that the top's registers and the partitions' registers leave reset on the same edge. At the top the
two flops are plain retiming flops. For a partition they are the top's output flop and the
partition's input flop. In ``test_mode`` a mux after the last retiming flop takes the reset from
the pin, because otherwise the first zero shifted through a retiming flop would clear a whole
partition in the middle of a shift.

The only clock crossing is the register port. ``csr_req`` is synchronized into ``core_clk``, the
access is done there, and the acknowledge is synchronized back. Address, write select and data are
held by the requester from request to acknowledge, so they cross as qualified data.

Memories
--------

=========================== ====== ================ =====================
Macro                       Count  Size (um)        Use
=========================== ====== ================ =====================
RM_IHPSG13_1P_512x32        2 per  416.6 x 191.3    sector buffers
                            part.
RM_IHPSG13_1P_64x64         1      784.5 x 64.4     descriptor queue
RM_IHPSG13_1P_512x64        4      784.5 x 191.3    staging banks
=========================== ====== ================ =====================

Each macro sits behind a wrapper that ties off the BIST inputs, sets the bit mask to all ones and
ties ``A_DLY`` high. At the slow corner the access time is 6.4 ns for the 512-word macros and
5.2 ns for the 64-word one, against 8.43 ns of period after uncertainty. Read data are therefore
captured by a register at the macro's pins, with no logic in between.

The macros need 0.85 to 1.05 ns of hold on address and data at the slow corner. A flop gives about
0.41 ns of clock-to-output, so each macro input needs one or two delay cells. That is about 690
pins in all, 82 per partition and 362 at the top, which are counted in the cell budgets and in the
channel areas beside the pin edges.

Throughput
----------

A sector with its parity is 1,066 bytes, or 267 words of 32 bits, so a channel moves one sector in
267 cycles. Each sector buffer is filled in 267 cycles and drained to staging in 256 (128 words of
64 bits into a 32-bit SRAM), which frees it 11 cycles before the next sector needs it. The
sequencer starts a sector at the PHY only when a buffer is free, so a slow staging side holds the
PHY at a sector boundary and never overruns a buffer.

Staging words are interleaved over the four banks by word address bits 1:0, so every sequential
stream visits the banks in turn. Four channels at 128 words per 267 cycles need 1.9 bank accesses
a cycle of the 4 that the banks give. The host streams move one 64-bit word a cycle, so the host
can serve about two channels at full rate at once. The decoder link also moves one word a cycle in
each direction, and a corrected sector costs two extra bank accesses a word. At high error rates
the decoder link therefore sets the read rate, and the channels slow down through their flow
control.

Read data from a channel reach the banks through a write buffer of five words. The channel's
bank writer takes the oldest buffered word or, when the buffer is empty, the word that has just
arrived. The port's ready leaves a place for every word in flight, so an arriving word always
finds the buffer's tail entry free. The word is therefore written into that entry as it arrives,
and the bank grant only decides whether the tail pointer moves past it. This keeps the bank
arbiter out of the entries' clock gate enables. Those gates get the clock at the head of their
branches, up to 1.4 ns before the registers where the grant's cone starts, and the grant alone
takes most of the cycle. For the same reason the buffer keeps no head register, which would have
to advance on the grant. Its oldest word is read from the ring of five entries through a 5:1 mux,
and a grant moves only the read pointer. The staging readers' FIFOs and the host interface's
program FIFO write their tail entries on arrival in the same way.

A channel's program reader may start on a sector that the host writer is still filling, and it
must stay behind the writer. It judges one cycle ahead whether its next word has been written,
taking it that the reader moves on a word in that cycle and the writer does not, and registers
the result. The slot's state and the two word counters then stay out of the bank requests, and so
out of the grants, which release and complete slots. The judgment errs only toward waiting. A
reader that has caught up takes a word once the writer has written the next one, so a sector whose
host data come slower than the channel takes them starts at the PHY 2 to 3 cycles later (the
bench's catchup run).

Read latency
------------

A host read reaches its die's command at the channel's PHY port in at most 10 cycles without
contention. The pipeline uses 8:

====== ===================================================================
Edge   Step
====== ===================================================================
0      ``host_cmd`` handshake, command word registered at the north edge
1      slot allocated, descriptor written to the SRAM, scheduler state written
2      selection and grant registered
3      SRAM read, address from the grant register
4      descriptor captured at the SRAM's pins
5      top output register, driving the long wire to the partition
6      partition input register
7      die queue bypass to the sequencer
8      PHY transmit register holds the read command
====== ===================================================================

The scheduler's grant loop is the critical path of the top. The descriptors that the scheduler
holds sit in a queue of 64 entries, packed at the front in grant order: highest level first, then
intake order. Each entry keeps its slot number (6 bits), level (2), die (4), ceiling reach (4), a
host-read flag, a staged flag and its readiness. In that order the winner is simply the first ready
entry. A prefix OR over the positions, six levels of two-input gates, tells each entry whether a
ready entry lies ahead of it, and the winner is the ready entry with none ahead. Its slot number,
die and ceiling reach are gathered by a one-hot AND-OR.

An intake goes in behind the last entry at or above its level. Levels fall along the queue, so the
entries that stay ahead of the intake form a prefix, and each entry learns from its own level
compare and its neighbours' whether the intake lands on it, ahead of it or behind it. A grant takes
its entry out and the entries behind it move up one. Each entry's next value is therefore one of
four: the entry behind, its own, the entry ahead, or the new descriptor. The choice needs only the
prefix OR and the level compares, not the one-hot winner. For example, with levels 3, 2, 2 and 1
at positions 0 to 3, a level-2 intake and position 1 granted in the same cycle, position 1 takes
the entry behind it, position 2 takes the intake and position 3 keeps its own, which leaves 3, 2,
2 (the intake), 1.

Readiness itself is a register per entry. Before the clock edge, each entry works out its next
readiness twice from the die state and this cycle's events: once for its die left alone (kept), and
once for its die granted (taken), where the grant takes one queue credit. The loop then runs from
the readiness flops through the prefix OR to the winner, gathers the winner's die and ceiling reach,
compares that die with each entry's own, picks the taken or the kept value, and moves it with its
entry through the four-way select. A taken value is also cleared when the winner's ceiling reaches
the entry's level. For example, when the entry of slot 40 on die 5 wins with a ceiling of 2, a
level-2 read waiting on die 5 sees its next readiness fall even though it had a credit, while a
read on die 6 keeps its value. The die's credit count and ceiling mask are updated in the same
cycle, so the next selection sees both, and the grant order is that of the scheduling rules cycle
for cycle.

The intake's readiness comes from the new die's own registers and event bits, picked by the new die
and decoded after the pick, rather than from the die flags that fan out to the 64 entries. Whether
the new die is granted in the same cycle takes one more compare of the winner's die, and that
result is the one late bit that goes to every entry besides the winner's die, reach and grant.
Staging compares ``staged_slot`` with each entry's slot number. Every entry can move on a grant, so
the queue flops take a plain select and the scheduler has no clock gate left. No stage can be
added to this loop without breaking either the read latency or the scheduling rules.

Floorplan
---------

Utilization here is standard-cell plus macro area over core area.

The partition starts at 56% on the scan-replaced netlist, before repair. Its outline is a 1.6:1
rectangle, taller than wide, fixed at RTL freeze. The first estimate, with about 290,000 um2 of
cells and 159,400 um2 of SRAM, is a die of about 720 x 1,150 um. The flow derives the outline from
the synthesized area and prints it. The two SRAMs stand on the west side of the middle band, the
lower one mirrored so that both pin edges face a shared channel of about 80 um where the sector
buffer logic sits. The BCH codec, the scrambler and the PHY interface fill the south band. The die
queues, the sequencer, and the command and staging ports fill the north band, and an east column
carries the north-south flow past the SRAMs. The PHY pins are on the south edge in bit order and all
other pins on the north edge. The east and west edges face the 25 um channels and carry no pins.

The top places the four partitions in a row along the south core edge, in channel order from west
to east, 25 um apart, so that each channel's PHY pins lie just above the matching top pins. The top
logic is a band above them. No signal crosses a macro from north to south, because the macros
block Metal1 to Metal4 and Metal5 runs east-west. The band is therefore sized from the nets that
must pass around the macros. Each partition has about 280 north-edge nets and the crossbar about
560 bank nets, against about 4.2 usable tracks per um of height on Metal3 and Metal5. Partitions 2
and 3 bring about 560 nets into the corridor under the lower banks from its west end, which with
the 560 bank nets needs about 800 um of band with the halos and the descriptor SRAM.

The band must also hold the top's own cells. With padding they take about 1.31 mm2, and at 40% of
the band's rows, with 40 um kept clear round every SRAM, they need a band of about 1,370 um, which
is the larger figure and sets the die at 3,196.80 x 2,662.56 um. The height beyond the routing
estimate is shared out by where the global routes overflowed: 40% goes to the corridor under the
lower banks, where the decoder interface's remainder registers and the crossbar's channel buffers
sit beside the partitions' staging pins (run 024), 40% to the channel between the bank rows, whose
traffic leaves through its west end and the gap (run 018), and 20% to the strip round the
descriptor SRAM.

The four staging banks form a 2 x 2 block with a gap of 320 um between the two pairs, pin edges
facing a central channel that holds the crossbar. The block stands flush with the east core edge,
so the band west of it is one open area of about 1,200 x 1,370 um, into which the channel opens.
The scheduler, the host interface and the descriptor queue are placed there, and north to south
routes pass the block at its west end or through the gap, whose rows are cut so that it holds no
cells. With the block centred, each wing was about 630 um wide, too narrow for the scheduler, which
spread round the lower west bank and then had its own nets routed over it (run 023). At a gap of
100 um about 580 crossbar nets had to cross the lower banks against about 340 vertical tracks, and
at 240 um about 65 nets were still routed over the east pair (run 018).

The descriptor SRAM lies along the north edge over the open area, centred on it but far enough
east to leave the host pins a slot on every second Metal2 track with a quarter to spare. The host
pins lie west of it and the decoder pins east of it. The register file and its crossing sit in a
fence on the west edge by their pins.

Clock trees
-----------

Each level builds its own tree with OpenROAD's builder, in leaf clusters of at most 8 sinks
because Liberty's fanout limit of 8 holds for clock nets too. The top's clock pins are on the west
edge, and a 16x buffer beside each pin drives its tree.

At the top the partitions' clock pins are taken off ``core_clk`` while the tree is built. When
they were sinks, the builder met their insertion delay (2.155 ns at the slow corner, from the
partition's view) with a string of 18 delay buffers ahead of the whole register tree, which put
the top's registers at 4.8 ns (run 026). Without them the top's registers arrive at 3.7 ns on
average. Each partition pin is then hung on a tree net that arrives its insertion delay earlier
than that mean, through one buffer beside the net's driver and one beside the pin, so that the
partitions' registers see the clock within the 0.25 ns window of their port budgets. A net that
ends up with more than 8 loads gets one more buffer level.

The builder moves every clock gate to the middle of its gated registers, up to 870 um from the
logic that drives its enable. A gate sees the clock at the head of its gated branch, about 1.3 ns
before the leaf registers, so the gate's enable has that much less time than a register input.
Slew repair at half the Liberty limit and a setup pass therefore follow the tree.

Manufacturability rules
-----------------------

These rules hold at both levels. The routed database of each level is checked by a project script,
which reports each figure below and requires it to be zero.

- Clock nets from the root down to the inputs of the last buffer level run only on Metal4 and
  Metal5, at double width and double spacing. Leaf nets are free. A Metal5 clock trunk uses only
  the middle track between two reserved tracks (0.84 um modulo 1.68 um from the origin), because a
  double-width wire on a track next to a reserved one leaves too little space for the chip's own
  minimum-width wire there. The check treats every reserved track as holding a minimum-width wire
  with its required spacing.
- Every cell with five or more signal pins (every pin but the supplies, the clock included) gets one
  site of placement padding on each side. The list of cells is built by script from the kit's LEF.
- Metal5 tracks are 0.42 um apart from each level's origin, and every fourth track is reserved for
  the chip's own routing. Each partition is placed at a y that is a multiple of 1.68 um, so its
  reserved tracks continue the top's. No shape of ours, signal, clock or supply, via landings
  included, is placed on a reserved track.
- Signals use Metal1 to Metal5 at both levels, nothing above.

The Metal1 rails step by one Metal5 track every row (3.78 um = 2 x 1.68 + 0.42 um), so only one rail
in four would land a via stack between reserved tracks. The stacks from the rails to TopMetal1 are
therefore built by script with a short Metal4 jog that centres each Metal5 landing 0.84 um (modulo
1.68) from the origin, midway between reserved tracks.

The rule check (``scripts/check_rules.py``, run by ``make rules`` on each level's routed database)
measures the rules as follows.

- Each reserved track is taken to hold a 0.20 um Metal5 wire. A Metal5 shape of ours breaks the
  rule when it comes closer to the track's centre than 0.10 um plus the LEF's spacing for its width
  and run length. Wires, via landings, patches, pins, supply shapes and macro or partition
  geometry all count. Signal length, supply shapes and block shapes are reported apart.
- Clock trunks are found by walking from every register clock pin back through buffers, inverters
  and clock gates to the root, then forward again. A trunk is a clock net that drives a buffer or
  inverter. Its wire must be on Metal4 or Metal5, at least 0.40 um wide and routed under a rule
  with at least 0.42 um of spacing, and a Metal5 segment must run east-west centred 0.84 um
  (modulo 1.68) from the origin. Vias, and lower-metal segments within 1 um of the net's pins, are
  allowed.
- A padded cell breaks the rule when the site on either side overlaps another cell with signal
  pins. Fill cells have none, so they may stand there.

The check exits with an error when any figure is nonzero, and also when it cannot read its inputs
or finds no clock.

Power grid
----------

The partition's grid is Metal1 rails, Metal5 straps over the SRAMs between reserved tracks, and
TopMetal1 stripes, with its supply pins on TopMetal1. The top's grid is TopMetal1 and TopMetal2,
which join the partitions' TopMetal1 pins and reach the top's SRAMs' Metal4 supply pins through
via stacks. The static IR-drop limit of 2% of 1.2 V (24 mV) is shared between the levels, because
their drops add: 1.2% (14.4 mV) inside the partition and 0.8% (9.6 mV) at the top.

Test
----

Full scan with muxed-D scan flops is inserted by the flow before the power grid and stitched by
placement after global placement. Each partition has four chains and the top eight, and the top
joins each partition's chains to its own. Chains never mix clock domains and never end on a
synchronizer's first stage. Clock gates are instantiated in the RTL through ``fseq_clock_gate``, on
the kit's gate whose test enable is tied to ``scan_en``.

Budgets
-------

================================ ========================== ====================
Item                             Partition                  Top
================================ ========================== ====================
cells, planned                   16,000                     16,000
cells, the specification's limit 32,000                     32,000
die, first estimate              720 x 1,150 um             3,000 x 2,000 um
static IR drop                   1.2%                       0.8%
setup and hold slack             0 or more at slow and fast 0 or more, also flat
================================ ========================== ====================

About 80,000 placed cells in all. The cell counts are measured at the first synthesis, and
``QUEUE_DEPTH`` is then set within 2 to 8 to come nearest the planned size.
