Design review
=============

The plan was reviewed before design work by reading it against the requirements and working
concrete cases through it. Two rounds found the faults below. Each row gives the failing case, its
severity, the fix that the plan and the interface specification now carry, and the test or run
that covers it. Bench runs are named by their plusargs (``test=queue``), model properties by model
and rule, and flow runs by their stage.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - A copyback moves a page within a die, so its data stay scrambled with the source's sequence.
       A later read of the destination descrambled with the destination's sequence returns garbage
       with good status.
     - high
     - The scrambler seed is a descriptor field kept by firmware with its mapping. A copyback keeps
       its source's seed.
     - bench ``test=remainders`` (copyback, then a read of the destination with the source's seed)
   * - R2
     - With the remainder held in the sector buffer and the sector drained to the decoder, one
       buffer needs 545 cycles against the 534 that ping-pong gives, and the next sector is lost.
     - high
     - Every read sector drains to staging (523 cycles), the remainder goes to the top, the decoder
       interface sends corrected sectors from staging, and a sector starts at the PHY only when a
       buffer is free.
     - bench ``test=remainders`` (nonzero remainders on all four channels, decoder holding ready low)
   * - R3
     - At queue depth 2 a background program takes the last entry behind a host write, and a
       level-3 host read then waits for the whole program.
     - high
     - The last free entry of a die queue is kept for host reads.
     - bench ``test=queue``; message model rule on the last credit
   * - R4
     - A write and an erase above a suspended program's ceiling would start at its suspend point,
       which the die does not allow and which would overwrite a copyback's page register.
     - high
     - Only reads start during a suspended program. The page register is never touched between a
       copyback's halves.
     - bench ``test=preempt``
   * - R5
     - A new command's SRAM write and a grant's SRAM read collide on the one port, and a grant's
       ceiling read from the SRAM arrives two edges late.
     - high
     - A grant's read has the port first, intake waits a cycle. Every field that selection and the
       grant's update read is in flip-flops.
     - grant pipeline model; bench ``test=queue`` (grant burst against intake, a background grant
       then a same-die write)
   * - R6
     - With a ceiling stack, a suspend point of the first background operation pops the second's
       ceiling, because grants and starts come in different orders.
     - high
     - A 4-bit ceiling mask per die. The suspend event names its ceiling and clears that bit.
     - both models (a second background operation granted while the first runs); bench
       ``test=preempt``
   * - R7
     - A read with 25 errors in one sector ends with good status, and the status can reach the host
       before the corrected sector is in staging.
     - high
     - The decoder link carries the slot tag both ways and an uncorrectable flag. A read's status
       is sent after all its sectors, with the flags merged.
     - bench ``test=remainders`` (uncorrectable sector, late decoder)
   * - R8
     - In shift mode the reset retiming flops are on the chains, and the first zero shifted through
       one clears a whole partition.
     - high
     - In ``test_mode`` every register's reset comes from the pin through a mux after the last
       retiming flop, at the top and in each partition.
     - ``make scan-shift``: every chain of the stitched netlists shifts through, the partition's four
       (3,762 flops) and the top's eight with the partitions' chains joined (27,641 flops)
   * - R9
     - The top band cannot route around the staging block with the nets that must pass the banks.
     - high
     - A band of about 800 um, a gap of about 100 um between the bank pairs, and the descriptor
       SRAM clear of the staging block.
     - global routing of the top with its congestion map in the run record (run 005: 271,209
       overflow; run 009: 17,741 on the reduced netlist, open)
   * - R10
     - Grid via stacks land on reserved Metal5 tracks, because the rails step one track a row.
     - high
     - Via stacks built by script with a Metal4 jog, every Metal5 landing 0.84 um (modulo 1.68)
       from the origin. The rule check also reports supply shapes on reserved tracks.
     - the rule check and sign-off's grid check: on the routed partition (run 008) supply shapes on
       reserved tracks 0 and grid 7 of 7 items; the top is not routed yet
   * - R11
     - The SRAMs' address and data inputs fail hold at the slow corner by about 0.6 ns.
     - medium
     - One or two delay cells per macro input, counted in the budgets, with hold repaired at the
       slow and fast corners with both macro views.
     - hold at slow and fast in the full sign-off: partition +0.206 / -0.056 ns (run 008, three
       staging inputs at fast, open); top not signed off yet

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - Two programs for one die are both granted before their data. The first fills staging, the
       die queue serves the second, whose data are stuck behind the first's, and the write stream
       hangs. A read can hang the same way when every slot holds write data for its channel.
     - high
     - A program is ready only once its first sector is in staging, and one staging slot per
       channel is kept for reads.
     - bench ``test=queue`` (die 0 erasing, then two 16-sector programs); message model
   * - S2
     - With every sector correctable on all four channels, a channel's second remainder arrives
       while its first still waits for the decoder link and overwrites it.
     - high
     - Each sector's nonzero flag travels with its remainder, and the top holds the channel's
       staging port before the next nonzero remainder while its remainder register is occupied.
     - bench ``test=remainders``
   * - S3
     - A read of the page being programmed starts at that program's suspend point and returns the
       half-programmed page.
     - high
     - A read of the row being programmed waits until the program has ended.
     - bench ``test=preempt``; message model rule on the programmed row
   * - S4
     - After a suspend point clears the ceiling at the top, low reads fill the die queue but the
       channel still blocks them by the ceiling, so a level-3 read finds no credit.
     - high
     - The channel drops the operation's ceiling at the suspend point, exactly when the top does,
       so any queued read may start during the suspended program.
     - message model; bench ``test=preempt``
   * - S5
     - A double-width clock trunk on a track next to a reserved Metal5 track leaves too little
       space for the chip's wire on the reserved track, yet the check reports zero.
     - medium
     - Metal5 clock trunks use only the middle track between reserved ones, and the rule check
       treats every reserved track as a minimum-width wire with its spacing.
     - the rule check on the routed databases (pending until the first routed database)
   * - S6
     - The partition's PHY timing leaves out the top's clock trunk latency, so flat timing misses
       hold on the PHY inputs after the partition is hardened.
     - high
     - Minimum and maximum latency budgets for the top's trunk are part of the partition's PHY
       constraints.
     - the partition's SDC and flat timing at slow and fast corners (pending until the first full
       pass)

Scheduler queue
---------------

The die scheduler's priority matrix was replaced by a collapsing queue in run 040. The rows below
are not from a reading of the plan: they are the faults that the runs and benches of that change
found, with the fix now in the RTL or the bench and the check that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - Q1
     - With 64 slots, the matrix's 2,016 pair flops and the readiness vector into every row leave
       the grant loop 1.3 ns short of the cycle after the top's ECO rounds.
     - high
     - Descriptors are held in grant order (level descending, then intake order), so the winner
       is the first ready entry, found by a prefix OR; an intake goes in behind the last entry at
       or above its level, and a grant closes the gap behind it.
     - ``make sched-lockstep`` (the queue against the matrix version, output for output, 8 seeds of
       200,000 cycles); ``make sched-tb``; the top bench
   * - Q2
     - An intake placed ahead of the entries of its own level breaks intake order among equals, and
       every bench that counts cycles still passes.
     - high
     - The insertion point is the first entry below the new level.
     - ``make test-sched-lockstep``: the lockstep bench fails on a copy that inserts ahead of equal
       levels
   * - Q3
     - The winner's slot, die and ceiling, written as an OR accumulated entry by entry, map as a
       chain of 64 gates (placed -1.688 ns).
     - medium
     - Each is a reduction over its column of the winner vector, which maps as a balanced tree
       (placed -0.598 ns).
     - the top's placed timing, run 040
   * - Q4
     - An entry left valid behind the queue's end after a grant survived as a mutant of the top
       bench.
     - medium
     - The ``queue`` run fills every slot and lets the program data arrive while the queue drains.
       The case was written with the RTL in view, not independently of it.
     - sign-off mutants (run 040: caught)

Top-level defects
-----------------

The rows below are faults of the top level found against the interface specification after both
levels had been laid out. Each bench case fails on the RTL before its fix. The six cases share
one run with the later ``program_backlog``, ``ceiling_fields`` and ``rejected_data`` cases, as
``test=reads_order,busy_slot,program_intake,absent_read,reset_csr,program_backlog,ceiling_fields,rejected_data,full_order_queue``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - D1
     - Two reads of one channel, host_rd stalled: a partition released its second sector buffer
       ahead of the first, so a read's status left before its own sector and with another read's
       corrected flags (slot 25 reported sectors 7 and 8 of slot 1's read).
     - high
     - The partition releases its two sector buffers in the order they were reserved. The top pairs
       a read's completion with the close of its own slot, not with the die's next close.
     - ``test=reads_order``; the scoreboard fails any read status before its sectors or with a
       flag outside its own sectors
   * - D2
     - A command for a busy slot waiting in the command FIFO behind programs without data was
       judged only as it left, after the slot's status had gone, and was executed.
     - high
     - The slot and the sector range are judged on the handshake, and the slot is marked busy there.
     - ``test=busy_slot``
   * - D3
     - Eight programs waiting for their data stopped command intake, and a channel's limit of two
       program sectors in staging stopped host_wr with ten slots free.
     - high
     - The program order queue holds one entry per slot and one rejected program. Program data may
       take every shared staging slot while no read needs them.
     - ``test=program_intake`` (seventeen commands behind sixteen programs, and twelve sectors with
       grants off); ``test=rejected_data`` (the queue's dropping entries, with the data of two
       rejected programs sent between four accepted ones)
   * - D4
     - A read of an absent die never got its status, because its fail completion waited for
       sectors that never come, and the slot stayed busy.
     - high
     - A read completion with fail set leaves at once.
     - ``test=absent_read``
   * - D5
     - A register read open across a core reset was acknowledged during the reset with 0.
     - high
     - The read word has no core reset, the core takes no request after a reset until it has seen
       the request low, and the register side raises a request only while the core is in service.
     - ``test=reset_csr`` (the reset swept over the access, held 2 and 46 cycles)
   * - D6
     - With a program waiting for its data in every slot, programs for busy slots 5, 6 and 7 were
       all taken. Slot 7's waited for room in the full program order queue, and its rejected status
       left 532 cycles after its handshake, once a whole program's data had arrived. A 66th program
       could wait in the routing registers.
     - high
     - A count of the programs waiting, from the handshake to that of their last data word, drops
       ``host_cmd_ready`` at the handshake that makes it 65. A program taken always finds room in
       the order queue, whose room check at the command FIFO's head is gone.
     - ``test=full_order_queue`` (a port monitor counts the waiting programs and bounds each
       rejected status to 64 cycles)
