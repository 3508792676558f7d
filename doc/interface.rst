Puffin-FSEQ interface specification
===================================

Puffin-FSEQ takes commands and data from the eMMC host interface block, schedules them over sixteen
NAND dies on four channels, and moves sectors between a 16 KB staging memory and the channels'
NAND PHYs. Every sector is scrambled and protected by a BCH code on its way to the flash. Sectors
that come back with a nonzero BCH remainder are sent to the chip's correction block and written
back corrected before the host sees them.

This document states what is seen at the ports and registers of the top level, ``fseq_top``, and
of the channel partition, ``fseq_channel``. It is the reference for the testbench and for the
reference model in ``model/``.

Clocks and conventions
----------------------

========== ========= ====================================================================
Clock      Period    Domain
========== ========= ====================================================================
core_clk   8.695 ns  every port except the register port
reg_clk    40 ns     the register port, asynchronous to ``core_clk``
========== ========= ====================================================================

Every port is sampled and driven on the rising edge of its clock. The streams use valid/ready
handshakes: a word moves on an edge where both valid and ready are 1. Once valid is 1 it stays 1,
with its data unchanged, until the word moves. No ready output of the design depends
combinationally on the partner's valid.

Global die numbers count ``channel * 4 + die``, so die 2 of channel 1 is global die 6.

Descriptors
-----------

A command is one 64-bit descriptor. The submitter chooses its slot. Slots 0 to 31 are host
tasks, and slots 32 to 63 are background moves (garbage collection and wear leveling), so bit 5
of the slot is the command's class.

======= ========= ========================================================================
Bits    Field     Meaning
======= ========= ========================================================================
5:0     slot      descriptor slot, bit 5 = background class
7:6     opcode    0 read, 1 program, 2 erase, 3 copyback
9:8     level     0 to 3, 3 is the highest
11:10   ceiling   background program and copyback only (see below)
13:12   channel   NAND channel
15:14   die       die within the channel
35:16   row       NAND row (block and page); an erase ignores the page bits
39:36   first     first sector within the 16-sector page
43:40   count     number of sectors minus one
59:44   seed      scrambler seed
63:60   reserved  written as 0, ignored
======= ========= ========================================================================

A copyback has no staged data and needs no seed, so its destination row is carried in bits 55:36
in place of ``first``, ``count`` and ``seed[11:0]``. A copyback always moves a whole page.

A background program or a copyback (slot bit 5 set, opcode 1 or 3) holds a ceiling while it runs.
Its effective ceiling is the larger of ``level`` and ``ceiling``. Other commands ignore the
``ceiling`` field.

The scrambler seed belongs to the data, not to the location. Firmware keeps it with its mapping
table. A copyback therefore leaves the source's scrambled data and parity unchanged at the
destination, and a later read of the destination must carry the source's seed.

Top-level ports
---------------

================================ ====== ===== =====================================================
Port                             Dir    Width Meaning
================================ ====== ===== =====================================================
core_clk                         in     1     core clock
reg_clk                          in     1     register-port clock
core_rst_n                       in     1     core reset, active low, asynchronous assertion
reg_rst_n                        in     1     register-side reset, active low, asynchronous assertion
test_mode                        in     1     scan test; resets come straight from the pins
scan_en                          in     1     scan shift enable
scan_in                          in     8     scan chain inputs
scan_out                         out    8     scan chain outputs
csr_req                          in     1     register request
csr_write                        in     1     1 for a write
csr_addr                         in     8     byte address, bits 1:0 are 0
csr_wdata                        in     32    write data
csr_ack                          out    1     register acknowledge
csr_rdata                        out    32    read data, valid while ``csr_ack`` is 1
host_cmd_valid, host_cmd_ready   in/out 1     command stream
host_cmd_data                    in     64    descriptor
host_wr_valid, host_wr_ready     in/out 1     program data stream
host_wr_data                     in     64    program data word
host_rd_valid, host_rd_ready     out/in 1     read data stream
host_rd_data                     out    64    read data word
host_rd_slot                     out    6     slot of the read
host_rd_sector                   out    4     sector within the page
host_rd_last                     out    1     last word of the sector
host_sts_valid, host_sts_ready   out/in 1     status stream
host_sts_data                    out    64    status word
dec_tx_valid, dec_tx_ready       out/in 1     sector to the correction block
dec_tx_data                      out    64    6 remainder words, then 128 data words
dec_tx_tag                       out    4     staging slot
dec_tx_last                      out    1     last word of the sector
dec_rx_valid, dec_rx_ready       in/out 1     corrected sector from the correction block
dec_rx_data                      in     64    128 data words
dec_rx_tag                       in     4     staging slot
dec_rx_last                      in     1     last word
dec_rx_uncorrectable             in     1     with ``dec_rx_last``: the sector could not be corrected
ch<c>_phy_tx_valid, _tx_ready    out/in 1     transmit word to the PHY of channel c (0 to 3)
ch<c>_phy_tx_kind                out    2     0 CMD, 1 ADDR, 2 DATA, 3 READ
ch<c>_phy_tx_data                out    32    word
ch<c>_phy_rx_valid               in     1     receive word from the PHY
ch<c>_phy_rx_data                in     32    word
ch<c>_phy_ce_n                   out    4     die select, active low
ch<c>_phy_rb_n                   in     4     die ready (1) or busy (0), synchronous to ``core_clk``
================================ ====== ===== =====================================================

Host command stream
~~~~~~~~~~~~~~~~~~~

Each word on ``host_cmd`` is one descriptor. The command is accepted on its handshake. A command is
rejected, and answered at once on ``host_sts`` with ``rejected`` set, when its slot still holds an
earlier command whose status has not been sent, or, for a read or program, when ``first + count`` is
above 15. A rejected command is not executed and does not disturb the slot's earlier command. The
host still sends the data of a rejected program on ``host_wr``, and the block accepts and discards
them, so the data stream stays in command order.

``host_cmd_ready`` is held low for one cycle whenever a grant reads the descriptor memory in the
cycle that the command would be written. A burst of grants therefore delays intake, never a grant.
``host_cmd_ready`` is also low while two rejection statuses wait for ``host_sts`` and another
rejected command waits behind them, and while 65 programs, rejected ones included, wait for their
data. A program waits from its handshake until the last word of its data is taken on ``host_wr``.
Fewer waiting programs do not hold intake back.

Program data
~~~~~~~~~~~~

Program data arrive on ``host_wr`` in command order: all sectors of one program, in sector order,
before any of the next program. The data of a program are sent only after its command's handshake. A
sector is 128 words of 64 bits. Word ``j`` holds bytes ``8j`` to ``8j + 7`` of the sector, with byte
``8j`` in bits 7:0. At the PHY the same sector is 256 words of 32 bits, the low half of a 64-bit
word first.

Once no staging slot is free for write data, the block takes at most two more words, and
``host_wr_ready`` then stays low until a slot is free. The data of a rejected program need no slot.
A program is not granted to its die until its first sector is in staging, so a program whose data
have not arrived never holds a die queue entry.

Read data
~~~~~~~~~

Each sector of a read leaves on ``host_rd`` as 128 words, tagged with the read's slot and the
sector index, with ``host_rd_last`` on the last word. The sectors of one read leave in sector
order. Sectors of different reads may interleave, sector by sector, in any order. A sector whose
remainder was nonzero leaves after it has come back from the correction block.

Status
~~~~~~

Every accepted command gets exactly one status word. The status of a read is sent after all its
sectors have been sent on ``host_rd``. The status of a program, erase or copyback is sent after the
die has reported its result. A command for an absent die (its DIE_ENABLE bit is 0) reaches no PHY
and gets a status with ``fail`` set, and a read of an absent die sends no sectors. A rejected
status has only ``slot``, ``opcode`` and ``rejected`` set.

======= ================ =============================================================
Bits    Field            Meaning
======= ================ =============================================================
5:0     slot             the command's slot
7:6     opcode           the command's opcode
8       fail             the die reported a failure, the die is absent (DIE_ENABLE), or a sector of staged data had the wrong length
9       uncorrectable    at least one sector came back uncorrectable
10      rejected         the command was not executed
15:11   reserved         0
31:16   uncorrectable    one flag per sector index
47:32   corrected        one flag per sector index: remainder nonzero, sent for correction
63:48   reserved         0
======= ================ =============================================================

Decoder link
~~~~~~~~~~~~

A sector with a nonzero remainder is sent on ``dec_tx`` as its six remainder words followed by its
128 data words, tagged with its staging slot. The correction block returns the 128 corrected data
words on ``dec_rx`` with the same tag, and sets ``dec_rx_uncorrectable`` with the last word when
the sector has more errors than the code corrects. The returned words are written back in place.
Sectors from different channels leave in round-robin order. The correction block may hold
``dec_tx_ready`` or delay ``dec_rx`` for any time, and sectors may come back in any order. The
128 words of one sector return together, with no word of another sector between them.
A returned word whose tag has no sector out (sent on ``dec_tx`` and not yet returned with
``dec_rx_last``) is accepted and dropped. The correction block can therefore finish the sectors it
held across a core reset, as long as it returns them before their slots are sent again.

The remainder ``R[335:0]`` is packed most significant bit first. Word ``i`` (0 to 5) carries
``R[335-64i -: 64]``, and word 5 carries ``R[15:0]`` in bits 63:48 with zeros below.

Register port
-------------

An access is a four-phase handshake on ``reg_clk``. The requester raises ``csr_req`` with
``csr_write``, ``csr_addr`` and ``csr_wdata``, and holds them until ``csr_ack`` rises. The design
raises ``csr_ack`` with the read data on ``csr_rdata``. The requester then drops ``csr_req``, and
the design drops ``csr_ack``. A new request may start once ``csr_ack`` is low.

======= ============== ====== =========== =====================================================
Addr    Name           Access Reset       Meaning
======= ============== ====== =========== =====================================================
00h     ID             RO     4653_4551h  identification ("FSEQ")
04h     CTRL           RW     0000_0003h  bit 0 grant enable, bit 1 program suspend enable
08h     STATUS         RW1C   0000_0000h  bit g: ceiling protocol error on global die g
0Ch     DONE_COUNT     RO     0000_0000h  status words sent on ``host_sts``, wraps
10h     UNCORR_COUNT   RO     0000_0000h  sectors returned uncorrectable, wraps
14h     DIE_ENABLE     RW     0000_FFFFh  bit g: global die g is present
18h     CEILING_LO     RO     0000_0000h  ceiling masks of global dies 0 to 7, die g in bits 4g+3:4g
1Ch     CEILING_HI     RO     0000_0000h  ceiling masks of global dies 8 to 15
======= ============== ====== =========== =====================================================

Unused bits read as 0. Unmapped addresses read as 0 and ignore writes. With grant enable at 0,
commands are accepted and queued but not granted. Suspend enable and the die enables are static
configuration: they are changed only while no command is outstanding.

NAND PHY port
-------------

Each channel has one transmit and one receive word stream to its PHY, which turns them into NAND
bus cycles. A transmit word applies to the die whose ``phy_ce_n`` bit is low. At most one bit is
low, and it changes only between operations, never while a transmit word is waiting.

===== ====== =========================================================================
Kind  Name   Data
===== ====== =========================================================================
0     CMD    bits 7:0 hold the NAND command byte
1     ADDR   bits 19:0 row, bits 23:20 sector index, bits 31:24 zero
2     DATA   one 32-bit program data word
3     READ   bits 3:0 sector index; the die returns that sector's 267 words
===== ====== =========================================================================

After a READ word the PHY returns the sector's 267 words (256 data words, then 11 parity words) on
``phy_rx``, one word every cycle without gaps, starting 3 to 6 cycles later on an idle bus. A READ
sent while an earlier sector is still arriving is queued, and its sector follows the earlier one
with no gap. ``phy_rx`` has no ready. The channel sends a READ only when it has room for the whole
sector. It sends the next READ of one transfer no sooner than 261 cycles after the previous one and
only once a sector buffer is free, so the sectors of a read arrive back to back whatever the PHY's
delay. With an idle host and a PHY delay of 3 to 6 cycles, the READ words of one transfer leave 263
to 267 cycles apart. The PHY returns receive words in the order of the transmit words that asked
for them, so a status word follows any sector that is still arriving.

========= ================================================================================= ==================================================
Operation Transmit words                                                                    Then
========= ================================================================================= ==================================================
read      CMD 00h, ADDR (row, first), CMD 30h                                               busy (tR), then READ k for each sector
program   CMD 80h, ADDR (row, first), 267 DATA per sector, CMD 10h                          busy (tPROG)
erase     CMD 60h, ADDR (row, 0), CMD D0h                                                   busy (tBERS)
copyback  CMD 00h, ADDR (row, 0), CMD 35h, wait for ready, CMD 85h, ADDR (dest, 0), CMD 10h busy (tR), then busy (tPROG)
status    CMD 70h                                                                           one receive word: bit 0 fail
suspend   CMD 84h                                                                           busy (tSUS), then ready with the program suspended
resume    CMD 13h                                                                           busy for the rest of tPROG
========= ================================================================================= ==================================================

The channel starts an operation on a die only while the die's ``phy_rb_n`` bit is 1, because a
die can still be busy with an operation that began before a core reset. After a phase that makes
the die busy, ``phy_rb_n`` must fall within 31 cycles of the phase's last transmit word. The channel
takes a die that shows no busy by then as finished. After a program, erase or copyback ends, the
channel reads the die's status for the fail bit. It sends CMD 70h only while the die's ``phy_rb_n``
bit is 1 and uses bit 0 of the receive word alone, so the die's other status bits may take any
value.
Within one program, consecutive sectors follow without gaps when staging keeps up. Within one read,
the first words of consecutive sectors are 267 cycles apart when staging keeps up.

Channel partition
-----------------

The partition ``fseq_channel`` serves one NAND channel with four dies. It is placed four times
(``u_channel_0`` to ``u_channel_3``). Its PHY ports are the top's ``ch<c>_phy_*`` ports, and its
other ports face the top's logic.

================================ ====== ===== =====================================================
Port                             Dir    Width Meaning
================================ ====== ===== =====================================================
core_clk                         in     1     core clock
rst_n                            in     1     synchronous reset from the top, active low
test_mode, scan_en               in     1     scan test and shift enable
scan_in, scan_out                in/out 4     scan chains
cfg_die_enable                   in     4     dies present
cfg_suspend_en                   in     1     program suspend allowed
cmd_valid                        in     1     a granted descriptor
cmd_desc                         in     64    the descriptor
evt_dequeue                      out    4     per die: one queue entry freed
evt_suspend                      out    4     per die: a background operation reached its suspend point
evt_ceiling                      out    8     per die: that operation's effective ceiling
done_valid, done_ready           out/in 1     completion
done_slot                        out    6     the command's slot
done_fail                        out    1     the die reported failure
done_nonzero                     out    16    per sector: remainder nonzero
stg_req_valid, stg_req_ready     out/in 1     request for one program sector
stg_req_slot                     out    6     the program's slot
stg_req_sector                   out    4     the sector index
stg_in_valid, stg_in_ready       in/out 1     program data, 128 words per request, in request order
stg_in_data                      in     64    data word
stg_in_last                      in     1     last word of the sector
stg_out_valid, stg_out_ready     out/in 1     read data to staging
stg_out_data                     out    64    128 data words, then 6 remainder words when nonzero
stg_out_slot                     out    6     the read's slot, constant over a sector
stg_out_sector                   out    4     the sector index, constant over a sector
stg_out_rem                      out    1     this word is a remainder word
stg_out_nonzero                  out    1     the sector's remainder is nonzero
stg_out_last                     out    1     last word of the sector
phy_tx_valid, phy_tx_ready       out/in 1     as ``ch<c>_phy_tx_*``
phy_tx_kind                      out    2
phy_tx_data                      out    32
phy_rx_valid                     in     1     as ``ch<c>_phy_rx_*``
phy_rx_data                      in     32
phy_ce_n                         out    4
phy_rb_n                         in     4
================================ ====== ===== =====================================================

``cmd_valid`` has no ready. The top holds one credit per die queue entry and sends a descriptor
only against a credit, which ``evt_dequeue`` returns when the sequencer takes the entry. The
``evt_*`` outputs are one-cycle pulses. The ``done`` stream carries one word per operation: after
the status read for a program, erase or copyback, and after the last sector has left on
``stg_out`` for a read.

For one operation, ``evt_suspend`` always comes before its ``done`` word.

The top holds one remainder per channel. It keeps ``stg_out_ready`` low before the first remainder
word of a nonzero sector while that channel's previous remainder has not yet gone to the
correction block. The channel then holds its read at the next sector boundary, so no remainder is
overwritten and every sector is corrected with its own remainder.

Scheduling
----------

The top keeps every accepted command in a descriptor slot until it is granted to its die's queue
in the channel. The rules follow the task scheduler and the stack resource policy of "Co-Processador
de Hardware para o Executivo de Tempo-Real OReK" (section 2.1.3.2 and section 3.2.6), with a die in
place of the processor.

Ceilings
~~~~~~~~

Every die keeps a 4-bit mask of the ceilings held on it. The die's ceiling is the highest set bit,
or none when the mask is clear. When a background program or copyback is granted, the bit of its
effective ceiling is set in the same cycle. The bit is cleared when the channel reports that
operation's suspend point. Because a new ceiling is granted only above the die's current ceiling,
the ceilings held on one die are always distinct.

A suspend event that names a ceiling bit which is clear is a protocol error. It is recorded in
STATUS bit g of the die and leaves the mask unchanged. Setting a bit that is already set cannot
happen, because a grant's ceiling is at least its level and its level is above every bit held on
the die.

Readiness and selection
~~~~~~~~~~~~~~~~~~~~~~~

A command is ready when all of these hold:

- its level is above its die's ceiling (every level is above none),
- its die queue has a free entry, where the last free entry is given only to host reads,
- it is not a program whose first sector is still missing from staging.

Among the ready commands, the highest level wins, and within a level the oldest. One command is
granted each cycle. The grant takes a queue entry and sets the ceiling bit in that cycle, so the
next cycle's selection already sees both.

Example: die 3 runs a background program with ceiling 2. A host read at level 3 is granted at once
and starts at the program's suspend point. A host read at level 2 waits at the top until the
program reaches its suspend point.

Suspend points
~~~~~~~~~~~~~~

The suspend point of a program or copyback is the start of its program array-busy time, right after
CMD 10h. At that moment the channel reports the point (``evt_suspend`` with the operation's ceiling)
for a background program or copyback, and the top clears the ceiling bit. From then until the
operation ends, the operation's ceiling no longer applies in the channel either, so any host read
queued for the die may start. The channel suspends the program (CMD 84h), runs the read, and resumes
(CMD 13h). The channel decides to suspend on ``phy_rb_n``, so its CMD 84h can reach the die after
the program has ended. The die then ignores that CMD 84h and the CMD 13h after the read, and its
status still reports the program. Reads start in level and then age order. A read of the row that is
being programmed waits until the program has ended, so it always returns the new data.

Only host reads start during a suspended program. A program, erase or copyback, and a background
read, waits until the running operation has ended. A read of the programmed row is passed over, so
it does not hold back the reads queued behind it. It can still occupy the entry kept for host reads,
and a later read that would preempt then waits for the rest of the program, at most one program
time. The protocol models found this case, and the plan accepts it. The page register is never used
between a copyback's read and program halves. Erase is never suspended. Program suspend is used only
when CTRL bit 1 is 1.

Order within a die
~~~~~~~~~~~~~~~~~~

The channel serves each die queue by level, then age, one operation at a time per die. Age is the
order in which commands entered the die queue. A command that the top holds back by a ceiling or by
the entry kept for host reads can enter after a younger one, and is then served after it. Different
dies of one channel overlap, because the bus serves another die while one is busy.

Staging
-------

The staging memory holds 16 sectors. One slot per channel is kept for that channel's reads. Program
data use only the other 12, which they share with read sectors. Program data can always get 3 of
them, and all 12 while no read is granted to a channel, in staging or waiting for a slot. Otherwise
9 are held for reads, until a channel has waited 255 cycles for a program sector that is still to
come on ``host_wr``. A slot is freed when the channel has taken a program sector, or when the host
has taken a read sector.

Resets
------

``core_rst_n`` resets the core domain. It is asserted asynchronously and released through a
two-flop synchronizer, and every core register leaves reset on the same edge. While the core
domain is in reset, and until that edge, every valid and ready output is 0 and every
``phy_ce_n`` bit is 1. All queued commands, slots, ceilings and staged sectors are dropped, and
so are the channels' suspend and dequeue events in flight, so STATUS reads 0 after a core reset
until a new protocol error.

``reg_rst_n`` resets only the ``reg_clk`` side of the register handshake. The core domain keeps
running, and no core register changes.

No port accepts a transfer while the logic behind it is in reset. A register access that is open
when the core domain is reset completes after the core reset ends, and then reads reset values. The
acknowledge crosses back through a two-flop synchronizer, so an access whose ``csr_ack`` rises
within three ``reg_clk`` cycles after ``core_rst_n`` falls may return the value read before the
reset, and a write that is open at a core reset may be undone by it. Outside that window ``csr_ack``
never rises while ``core_rst_n`` is low. An access that is open when the register side is reset is
dropped, and the next access after both sides are out of reset completes normally. A dropped write
may or may not have taken effect.

The NAND PHY and the NAND dies are reset together with the core domain. So no receive word arrives
after a core reset for a transmit word sent before it, and a program that was suspended at a core
reset is not resumed.

In ``test_mode`` every register's reset comes straight from the reset pin, so that shifting the
scan chains never resets the design.

Where requests meet
-------------------

============================================== ==========================================================
Case                                           Outcome
============================================== ==========================================================
two commands ready for one die in one cycle    one grant a cycle: the higher level, then the older
two grants for one die in consecutive cycles   the second sees the first's credit and ceiling
host read against a background ceiling         granted only if its level is above the ceiling
read of a row being programmed                 starts after the program has ended
two channels with nonzero sectors              one sector at a time on ``dec_tx``, round-robin order
host and a channel on one staging bank         one access a cycle, round-robin; neither loses data
intake and a grant on the descriptor memory    the grant first, intake one cycle later
register access during a core reset            completes after the reset, with reset values (see Resets)
command to a busy slot                         rejected with status, the earlier command is unaffected
command for a slot as that slot's status moves accepted or rejected, either may happen
============================================== ==========================================================

Scrambler
---------

The scrambler is a 32-bit Fibonacci LFSR with the polynomial x^32 + x^22 + x^2 + x + 1. Its state
S shifts left once per output bit, and the bit entering at S[0] is S[31] ^ S[21] ^ S[1] ^ S[0].
The output bit is S[31] before the shift. A 32-bit keystream word holds 32 successive output bits,
the first in bit 31. For sector k of the page (0 to 15), the state starts at
``{seed[15:0], 12'h5A5, k[3:0]}``. Data word j of the sector is XORed with keystream word j. Only
the 256 data words are scrambled, not the parity. ``model/fseq_ecc.py`` is the reference.

BCH code
--------

The code works over GF(2^14) with the primitive polynomial x^14 + x^10 + x^6 + x + 1 and corrects
t = 24 errors. Its generator g(x) is the least common multiple of the minimal polynomials of alpha
to alpha^48, of degree 336.

The message m(x) is the 8,192 scrambled data bits of a sector. Bit 31 of data word 0 is the
highest-degree coefficient, followed by the rest of word 0 down to bit 0, then word 1. The parity
is p(x) = m(x) x^336 mod g(x). It follows the data, highest degree first. Parity word 0 bit 31 is
the coefficient of x^335, and parity word 10 holds x^15 to x^0 in bits 31:16, with zeros in bits
15:0.

On a read the remainder is R(x) = r(x) mod g(x), over the 8,528 received bits (data then parity,
without the 16 pad bits). It is zero for an error-free sector.

Performance
-----------

================================================================ ========= =============
Figure                                                           Bound     Source
================================================================ ========= =============
cycles between first words of consecutive sectors of a transfer  267       the specification
host read handshake to its CMD 00h on the PHY, no contention     10 cycles the specification
================================================================ ========= =============
