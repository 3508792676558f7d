Scheduling protocol model
=========================

The die scheduler in ``fseq_top`` and the sequencers in the four ``fseq_channel``
partitions keep each die's queue and ceiling through four messages. A grant puts
a descriptor into a die queue and takes a queue credit, a dequeue event returns
the credit when the sequencer starts the operation, a suspend event clears the
ceiling bit of a background program or copyback, and a completion ends the
operation. We checked this protocol with the rumur model checker before writing
the scheduler RTL. Two Murphi models in ``model/murphi/`` cover it at the
smallest size at which requests collide: two dies, four descriptors and a die
queue depth of two. Both contain a second background operation granted while the
first one still holds its ceiling.

``fseq_messages.m`` follows the messages between the top and one channel, with
the staging slots in a reduced form. ``fseq_grant_pipeline.m`` follows the
scheduler's grant path cycle by cycle, with its tables in flip-flops and the one
descriptor SRAM port.


Running the models
------------------

``make model`` generates each verifier with rumur, compiles it and runs it with
four threads. It runs outside CI. For one model the steps are::

    rumur --threads 4 --deadlock-detection stuck --pack-state off \
        -o build/model/fseq_messages.c model/murphi/fseq_messages.m
    cc -O2 -mcx16 -o build/model/fseq_messages build/model/fseq_messages.c -lpthread
    timeout 300 build/model/fseq_messages

The pipeline model runs twice, as written (depth 2) and with ``DEPTH`` set to 3
by ``sed`` into ``build/model/fseq_grant_pipeline_depth3.m``. A run passes when
the verifier exits with 0 and reports ``No error found``. A time-out, a failed
build or any error fails ``make model``.

Results of ``make model`` (rumur v2025.02.02, four threads; the time is the
verifier's own figure and includes the liveness pass):

============================  ==========  ===========  ========
run                           states      rules fired  time (s)
============================  ==========  ===========  ========
``fseq_messages``             3,568,893   9,923,110    145
``fseq_grant_pipeline``       475,767     1,765,042    111
``fseq_grant_pipeline`` at 3  699,283     2,528,080    176
============================  ==========  ===========  ========

The whole target took 7 min 36 s with compilation. Every run reported no error,
and every ``cover`` of both models was reached.

``make model-broken`` runs ``model/murphi/check_broken.sh``. The script plants
one fault at a time with ``sed``, runs the verifier on one thread (so the first
error found is the same every time) and passes only when the run stops with the
expected error. All 55 planted faults were caught, in 13 min 41 s. Where a
stronger check would stop a fault first, the script also removes that check, so
that each check is seen to fail once on its own.


Message model
-------------

The host submits the four commands in slot order, so a lower slot is older. It
writes program data into staging in command order, one sector at a time, and
takes read sectors from staging at any time. The top holds each die's credits
and 4-bit ceiling mask and grants one ready descriptor at a time, the highest
level first and then the oldest. A descriptor is ready when its die has a credit
(the last one only for a host read), its level is above the die's ceiling, and,
for a program, its first sector is in staging. The grant takes the credit and,
for a background program or copyback, sets bit max(level, ceiling).

The channel has two dies, a queue of depth 2 per die and one PHY bus. Grants
reach the channel in order. Dequeue events, suspend events and completions come
back on one ordered path. Every message can be delayed for any time, and any
message that its receiver does not expect in its state stops the run with an
error. A die runs one operation at a time:

=============  =================================================================
operation      phases
=============  =================================================================
read           start, array read, one sector into the read slot when the bus
               is free, completion
program        start with the bus, one sector at a time from staging, suspend
               point after the last one (event for a background program),
               array-busy time, completion
copyback       start, read half (never suspended), suspend point with event,
               array-busy time, completion
erase          start, busy, completion
=============  =================================================================

During array-busy time the die may suspend the program for a queued host read of
another row, the highest level first, then the oldest. The program resumes after
the read's sector is in staging. Staging has two write slots and one slot kept
for reads, programs have up to three sectors and reads one sector.

A run covers nine scenarios. Each fixes the kind, die, row, sector count and
ceiling field of the four commands:

====  ======================  ======================  ===================  ======================
case  slot 0                  slot 1                  slot 2               slot 3
====  ======================  ======================  ===================  ======================
0     bg program d0 r0 c1     bg copyback d0 r1 c3    host read d0 r0      host read d0 r1
1     host program d0 r0      bg program d0 r1 c2     host read d0 r1      bg read d0 r0
2     bg program d0 r0 c0     host program d0 r1 x2   erase d0             host read d0 r1
3     host program d0 r0 x2   host read d0 r0         host read d0 r1      host read d1 r0
4     bg program d0 r0 c2     host read d0 r1         host read d0 r1      host read d0 r1
5     erase d0                host program d0 r0 x3   host program d0 r1   host read d1 r0
                                                      x3
6     bg copyback d1 r0 c2    host program d0 r0 x2   bg program d0 r1 c3  host read d1 r1
7     host read d0 r0         host read d0 r1         bg program d0 r1 c1  host read d1 r0
8     bg program d0 r0 c0     host program d0 r1 x3   host read d0 r1      erase d1
====  ======================  ======================  ===================  ======================

Here d is the die, r the row (one bit, so a read and a program either hit the
same row or not), c the ceiling field and x the sector count (1 when not shown).
For a copyback the row is its destination row. The levels are not fixed. Each
run sweeps the four levels over 0 to 3 and keeps an assignment when the levels
and effective ceilings use the values 0 to k without a gap, because only their
comparisons matter. That leaves 767 of the 2,304 assignments. Case 5 with levels
0, 0, 1 is the staging case: die 0 erasing, program A at level 0, then program B
at level 1, each longer than the write slots, with write data in command order.

The model leaves out: the reuse of a slot after completion and the rejected
command; more than one channel, and so the sharing of the 12 write slots between
channels; reads of more than one sector and reads that land in free write
slots; the decoder path and the order of read status; suspend disabled
(``CTRL`` bit 1 low) and grant enable; status reads and failures; resets. At depth
2 a die queue holds at most one command other than a host read, so two queued
writes on one die occur only in the depth-3 run of the pipeline model.


Grant pipeline model
--------------------

One rule firing is one ``core_clk`` cycle. The rule first computes the selection
from the tables as they are, then moves every register to its next value. The
registers follow the specified read latency, edge by edge:

====  ==========================================================  ======================
edge  register                                                    model
====  ==========================================================  ======================
0     intake register, loaded by the ``host_cmd`` handshake       ``intake``
1     descriptor SRAM write and scheduler tables                  ``written``, ``pending``,
                                                                  ``older``
2     grant register, from the selection                          ``grant``
3     SRAM read address latched                                   ``sram_out``
4     SRAM data register                                          ``data``
5     top output register                                         ``top_out``
6     partition input register, into the die queue                ``part_in``
====  ==========================================================  ======================

The tables are valid (pending), staged, age matrix, credits and ceiling masks;
level, die, class and ceiling are constant per run. The SRAM port serves the
grant register's read first. An intake write waits while the grant register is
full, and ``host_cmd_ready`` is low while the intake register holds a command
that cannot be written. The entry in the partition input register may start on
the edge it enters the queue (the die queue bypass). Dequeue and suspend events
go through the channel's output flop and the top's input flop and change
credits and masks on the edge after that. No other stall or bypass is modelled.

The RTL no longer holds an age matrix: since run 040 the top keeps the pending descriptors in a
collapsing queue in grant order (level descending, then intake order), whose first ready entry is
the grant. The model keeps the matrix, which states the same order. The lockstep bench (``make
sched-lockstep``) runs the queue against the matrix version cycle by cycle, on 8 seeds of 200,000
cycles: a simulation of the two orders, not a proof that they agree. The model itself was not
changed or run again for the queue.

Each cycle the host may present an unpresented command, one program may get its
first sector staged, and each die may start a queued entry, reach the suspend
point of a background operation or finish. The channel here is a stand-in: it
starts the highest level entry (in array-busy time only a host read), and its
timing is free. Five scenarios fix all fields, levels included (l is the level,
c the ceiling field):

====  ==================  ==================  ==================  ==================
case  slot 0              slot 1              slot 2              slot 3
====  ==================  ==================  ==================  ==================
0     bg program d0 l0    host program d0 l1  host read d0 l2     host read d1 l1
      c2
1     bg program d0 l0    bg copyback d0 l2   host read d0 l3     host program d0 l2
      c1                  c3
2     host read d0 l1     erase d0 l1         host read d0 l1     host program d0 l0
3     bg copyback d1 l1   host read d0 l2     erase d0 l2         bg program d1 l2 c2
      c2
4     bg program d0 l0    host program d0 l1  host read d0 l3     host read d1 l1
      c2
====  ==================  ==================  ==================  ==================

The host presents the commands in any order, so the age matrix is exercised.
Case 4 is the background grant followed the next cycle by a write to the same
die. At depth 2 it cannot happen, because the background operation takes the
first credit and the write may not take the last, so the depth-3 run covers it.
At depth 2 case 0 gives the same hazard with a host read at level 2.

The model leaves out: the SRAM contents other than whether a slot has been
written; completions back to the top and slot reuse; the reject path; the order
the channel really uses; the staging side apart from the first-sector bit;
``CTRL`` grant enable; resets. An earlier draft swept the levels as the message
model does. It explored 37 million states without a safety error and was
stopped after 30 minutes in its liveness pass, so the levels are now fixed per
scenario.


Checks
------

An invariant holds in every state, an assertion or error is checked where a
rule fires, ``liveness`` requires that a state with every command completed can
be reached from every reached state, and ``cover`` requires that the situation
is reached at least once. A state with no enabled rule is a deadlock (the
verifier's ``stuck`` mode), so the message model keeps one empty rule enabled
once every command has completed. The last column names the planted fault that
trips the check in ``check_broken.sh``.

Message model:

.. list-table::
   :header-rows: 1
   :widths: 45 12 43

   * - check
     - kind
     - planted fault
   * - a ceiling bit is set exactly while its operation is between grant and suspend point
     - invariant
     - suspend event clears the highest bit (a stack pop)
   * - grant sets a ceiling bit that is already set
     - error
     - readiness at ceiling, with the assertion below removed
   * - suspend point for a ceiling bit that is clear
     - error
     - suspend event also sent at a background program's start
   * - completion of a background operation whose ceiling is still held
     - error
     - copyback sends no suspend event
   * - completion of an operation that was not granted
     - error
     - erase sends two completions
   * - grant to a descriptor that is not ready
     - assertion
     - pick ignores readiness
   * - grant is not the highest level, then oldest, ready descriptor
     - assertion
     - youngest wins a tie
   * - grant at or below the die's ceiling
     - assertion
     - readiness uses >= ceiling
   * - grant without a queue credit
     - assertion
     - host read granted with no credit
   * - last queue entry granted to a command other than a host read
     - assertion
     - any command takes the last credit
   * - last queue entry only to host reads
     - invariant
     - same, assertion removed
   * - credits, grants in flight, queue entries and dequeues in flight add up to the depth
     - invariant
     - host read takes no credit
   * - dequeue event with every credit free
     - error
     - same, invariant removed
   * - grant for a full die queue
     - error
     - channel queue one entry shorter than the top's credits
   * - die starts an operation out of level and age order
     - assertion
     - die picks the lowest level
   * - suspend read out of level and age order
     - assertion
     - suspend read picks the lowest level
   * - a command other than a host read starts during a program
     - assertion
     - programs and copybacks may suspend a program
   * - only a host read runs while a program is suspended
     - invariant
     - same, assertion removed
   * - a read of the row being programmed starts during the program
     - assertion
     - row not compared
   * - a read of the row being programmed never runs during the program
     - invariant
     - same, assertion removed
   * - reads queued during array-busy time never block a preempting read
     - invariant
     - channel applies the ceiling until completion
   * - deadlock
     - stuck state
     - programs ready without staged data (case 5)
   * - deadlock
     - stuck state
     - reads need a write slot (case 8)
   * - every command completes
     - liveness
     - as case 5 above, final rule always enabled
   * - channel to top message buffer overflow
     - error
     - buffer of 3 (model bound)
   * - second background operation granted while the first holds its ceiling
     - cover
     - no grant while any ceiling bit is set
   * - host read runs in a suspended program
     - cover
     - suspend never used
   * - read of the programmed row waits in a full queue during array-busy time
     - cover
     - reads never on a programmed row
   * - write slots full while a program waits at its die
     - cover
     - 12 write slots

Pipeline model:

.. list-table::
   :header-rows: 1
   :widths: 45 12 43

   * - check
     - kind
     - planted fault
   * - a ceiling bit is set exactly while an operation holds it
     - invariant
     - ceiling bit set from the grant register, a cycle late
   * - grant at or below a ceiling held on its die
     - assertion
     - same, invariant removed (case 0 at depth 2 and case 4 at depth 3); readiness uses >=
   * - grant sets a ceiling bit that is already set
     - error
     - readiness uses >=, assertion removed (case 3)
   * - suspend point for a ceiling bit that is clear
     - error
     - suspend point reported twice
   * - credits plus entries outstanding equal the depth
     - invariant
     - credit taken from the grant register, a cycle late
   * - last queue entry granted to a command other than a host read
     - assertion
     - same, invariant removed; any command takes the last credit
   * - grant to a die queue with no entry left
     - assertion
     - host read granted with no credit
   * - credit below zero
     - error
     - same, assertion removed
   * - dequeue event with every credit free
     - error
     - dequeue pulse also at finish, credit checks removed
   * - grant for a full die queue
     - error
     - channel queue one entry shorter
   * - a grant's descriptor read waits for the port
     - assertion
     - intake write takes the port first
   * - two accesses on the descriptor SRAM port in one cycle
     - error
     - intake writes regardless of the port
   * - intake register overwritten
     - error
     - ``host_cmd_ready`` always 1
   * - grant reads a descriptor before its write
     - error
     - tables written while the SRAM write waits
   * - age matrix orders pending descriptors by intake
     - invariant
     - new entry made oldest
   * - grant is not the highest level, then oldest, ready descriptor
     - assertion
     - same, invariant removed
   * - ready descriptors but no winner
     - error
     - no order kept between the new entry and the others
   * - two descriptors win one selection
     - error
     - both orders set between the new entry and the others
   * - every command is granted and finishes
     - liveness
     - dequeue never returns a credit
   * - background grant followed the next cycle by a same-die grant
     - cover
     - no grant to a die granted the cycle before
   * - the cycle after a background grant, a same-die command at or below its ceiling has a credit
     - cover
     - host presents a command only when nothing is pending
   * - intake waits for a grant's read
     - cover
     - host presents a command only into an empty intake register
   * - dequeue and grant on one die in one cycle
     - cover
     - no grant to a die whose dequeue event is arriving

Each check compares the design state with a reference written apart from the
logic that produced it: the intake order, the ceilings held, the entries
outstanding, or a plain statement of the order.


Rules for the specification
---------------------------

Writing the models forced these decisions. They hold in both models and belong
in the specification.

1. Only a host read (slot bit 5 clear, opcode read) starts during a program's or
   copyback's array-busy time. A background read waits for completion like
   every other command.
2. In array-busy time the channel picks among the queued host reads whose row
   differs from the row being programmed, the highest level first and then the
   oldest. A read of the programmed row is passed over, not waited on. For a
   copyback the programmed row is ``dest_row``. A host program's array-busy time
   is used in the same way, without an event.
3. The channel releases the ceiling at the suspend point, as the top does. With
   the earlier rule (only reads above the ceiling), reads granted after the top
   cleared the bit fill the queue and cannot start, and a preempting read waits
   for the rest of the program.
4. The top must see an operation's ``evt_suspend`` before its completion. A
   completion of a background program or copyback whose bit is still set is a
   protocol error, as is setting a set bit or clearing a clear one.
5. ``evt_dequeue`` pulses for every start, including a read started in a
   suspended program and an entry started through the queue bypass.
6. A program holds the PHY bus from its start until its last sector is taken,
   waiting for staging data on the bus if needed. This is safe only because a
   program is granted after its first sector is in staging and write data come
   in command order. Without the first-sector rule, case 5 deadlocks.
7. The read slot kept per channel is never given to program data, even when it
   is free. A read with no slot of its own waits behind write data that belong
   to commands queued behind the read, which is a deadlock.
8. A grant's ceiling bit and credit are updated on the edge that loads the grant
   register, from the selection of that cycle, never from the grant register.
   The next cycle's selection then sees both.
9. Events are applied from the top input flop. On one edge a die's credit count
   becomes credits - grant + dequeue. A suspend event and a grant on one die in
   one cycle always touch different bits, because the grant's level is above the
   bit being cleared, and that cycle's selection still sees the old bit.
10. The SRAM port reads for the grant register whenever it is full. The intake
    register writes the SRAM and the tables on the same edge, only when the
    grant register is empty, and ``host_cmd_ready`` is ``!intake_valid |
    !grant_valid``. A descriptor is therefore never selected before it is in the
    SRAM, and a grant is never delayed.
11. On the intake write, the new entry's column of the age matrix is set from
    the pending vector and its row is cleared.
12. At queue depth 2, a write can never follow a background grant on its die in
    the next cycle, because of the kept entry. From depth 3 it can, so the
    same-edge update of rule 8 matters at the planned depth of 4.
13. A host read of the programmed row can hold the kept entry during array-busy
    time, beside a command that is not a read. A preempting read then waits at
    the top until the program completes. We accept this delay, bounded by one
    program time, because the top holds no rows in flip-flops.


Counterexamples
---------------

Each trace below came from a run. The first is a case the protocol allows and we
accept; the others are what happens without the rule named. Each one is a
bench test at the real queue depth, with the expected outcome given.

1. Read of the programmed row in the kept entry (the message model with the
   invariant on reads queued during array-busy time written without its
   exception). A background copyback at
   level 0 with ceiling 3 and destination row 1 starts on die 0 and reaches its
   suspend point, and the top clears bit 3. A background program at level 0
   (ceiling 1) and a host read of row 1 at level 2 are granted and fill the
   queue. Neither may start, so a level-3 read waits at the top until the
   copyback completes. Test: the level-3 read reaches the PHY right after the
   copyback's status read, and no read of row 1 is issued before it.
2. Channel keeping the ceiling until completion (rule 3). The same copyback in
   array-busy time, a background program and a host read of row 0 at level 2
   granted after the top cleared bit 3. The read cannot start and the queue is
   full. Test: the read of row 0 is sent (CMD 84h, the read, CMD 13h) before the
   copyback completes.
3. Ceiling stack. A background program at level 0 with ceiling 1 starts on die 0,
   a copyback at level 2 with ceiling 3 is granted while bit 1 is held, and the
   program reaches its suspend point. Popping the top bit clears 3 instead of 1.
   Test: after the program's ``evt_suspend``, ``CEILING_LO`` shows only bit 3 for
   that die, and no command is granted to it until the copyback's suspend
   point.
4. Kept entry. A host read at level 1 is granted to die 0, then a background
   copyback at level 0 takes the last entry. Test (depth 4): with three commands
   other than host reads queued on a die, a fourth waits and a host read takes
   the last entry.
5. Programs granted without staged data (rule 6, case 5). Program B (level 1,
   three sectors) is granted before any of its data is staged and starts on die
   0, holding the bus while it waits for its first sector. A's first two sectors
   already fill both write slots, and A cannot start before B ends. The read on
   die 1 waits for the bus. Test: die 0 erasing, program A at level 0 then
   program B at level 1, each of 16 sectors against 12 write slots, write data
   in command order. All complete, and B is granted only after its first sector
   is in staging.
6. Reads in write slots (rule 7, case 8). A host read starts on die 0 while the
   two write slots hold the first sectors of a background program queued on die
   0 and of a host program waiting for die 0. The read waits for a slot
   forever. Test: fill the 12 write slots with data for programs queued behind
   a read or a suspended program, and check that the read completes through the
   kept slot.
7. Late ceiling update at depth 3 (rule 8, case 4). Cycle 1 presents the
   background program (level 0, ceiling 2), cycle 2 the write (level 1), both
   are written and staged, the background program is granted in cycle 4, and in
   cycle 5 the write is selected against a mask without bit 2. At depth 2 the
   same fault grants the level-2 host read of case 0. Test: back-to-back
   background program and host write to one die; the write is not granted
   before the background program's suspend point.
8. Late credit update (rule 8). A host read and then a background copyback are
   granted to die 0 in consecutive cycles, and the copyback takes the last
   entry because the read's credit has not yet been taken. Test: back-to-back
   grants to one die never exceed ``QUEUE_DEPTH`` entries and leave the last
   one for a host read.
9. Intake before the grant's read (rule 10). Commands in cycles 1, 2 and 3;
   the first is granted in cycle 3 and its read would wait for the third's
   write. Test: back-to-back commands with grants; ``host_cmd_ready`` drops for
   one cycle, and each granted read reaches the PHY with the same latency as
   when no command arrives.
10. Tables written before the SRAM (rule 10). A command whose write waits for the
    port is already in the tables, is granted, and its descriptor is read
    before it is written. Test: in a run of back-to-back commands, each one is
    executed at the PHY with its own die, opcode and row.
11. Read of the programmed row (rule 2). A background program of row 0 enters
    array-busy time with a host read of row 0 queued; the read would start.
    Test: the read of row 0 starts only after the program's status read.
12. Write in a suspended program (rule 1). A copyback queued behind a background
    program in array-busy time would start. Test: a host write and an erase
    queued behind a suspended background program start only after it completes.


Limits
------

The message model checks nine fixed mixes of commands, not every mix, and one
channel. Its liveness property says that completion can always still be
reached. No rule of that model undoes progress, apart from the empty rule at the
end, so every run of it completes; this step is our argument, not a check. In
the pipeline model idle cycles repeat, so there the property says only that
completion stays reachable. The pipeline model's channel only stands in for the
real one, and its levels are fixed. Both models follow the rules as written
above, so a misreading shared by a model and its reference check would pass.
With suspend disabled, reads granted after a suspend point wait for the program
to complete. This was not modelled.
