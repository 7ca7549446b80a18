==========================
Requena-FXS specification
==========================

Requena-FXS is the receive FlexE shim of one 1.6 Tb/s port slice of the
51.2 Tb/s router. A single pipeline, clocked by ``core_clk``, takes one beat a
cycle from the PCS slice and serves up to sixteen 100G FlexE instances in up to
sixteen groups, switching instance every cycle. It checks the overhead of each
instance, deskews the members of each group in two memory banks, and hands
aligned calendar rounds to the MAC slice with a client tag on each block.
Configuration arrives in-band in separate beats, and each one returns a
response beat on the output bus.

The block is one flat level in ASAP7 at 1.41 GHz (``clk_hi``), with a
1.06 GHz rate (``clk_lo``) for the 1.2 Tb/s linecard and a 200 MHz scan clock.
The trial synthesis at 16 groups gives about 87,000 standard cells beside the
27 SRAM macros. The number of readiness engines is the parameter
``NUM_GROUPS``, planned at 16 and accepted from 6 to 16. The ports, beat
formats and registers are specified in the *Requena-FXS interface* document,
and what chip integration needs in the *Requena-FXS integration notes*.

Units
=====

The datapath is sliced by lane. Block k of a beat enters, is stored and leaves
in lane k, and only control crosses lanes.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Content
   * - fxs_clock
     - Both glitch-free clock muxes, the reset synchronizers, the test-mode
       bypass of the core reset and the clock gate wrapper.
   * - fxs_input
     - Input register, beat decode, sync-header check, configuration command
       decode.
   * - fxs_context
     - 184 bits per instance in four 32x46 two-port register files (rows 0
       to 15 used), with the bypass for back-to-back beats. The first three
       hold frame and multiframe lock, CRC-16, group and PHY numbers,
       calendar in use, CR and CA. The fourth holds the beat counters.
   * - fxs_config
     - Per-instance registers, command execution, calendar write requests,
       response words and the member rank within each group.
   * - fxs_deskew
     - Two banks of ten 256x128 payload macros and one 256x32 meta macro each,
       a free-row map per bank and a 32-entry location queue per instance.
   * - fxs_scheduler
     - ``NUM_GROUPS`` readiness engines and the release arbiter.
   * - fxs_demux
     - The 64x256 calendar macro, client tags and error-block replacement.
   * - fxs_output
     - Output selection and the output register.

The SRAMs, clock gates and synchronizers stand behind wrappers. The wide
pipeline registers are clock-gated on their valid bit.

Blocks
======

A block is 66 bits, a 2-bit sync header above a 64-bit payload. Payload bit 0
is the first bit on the line, and payload bits 7 to 0 of a control block are
its block-type byte.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Header
     - Meaning
   * - ``2'b01``
     - Data block.
   * - ``2'b10``
     - Control block.
   * - ``2'b00``, ``2'b11``
     - Invalid. The block is replaced by the error block in cycle 2.

The error block is the 64b/66b error control block, whose value is given in
the *Requena-FXS interface* document. Because invalid headers are replaced at
the input, the deskew buffer stores one header bit per block (1 for data, 0
for control), and the output rebuilds the header from it.

Pipeline
========

Cycle convention
----------------

A beat is on the input ports in cycle 0 and in the input register in cycle 1. A
register loaded at the end of cycle N holds its value during cycle N+1. An
address presented to a macro in cycle N is sampled at the edge that ends cycle
N, and the read data is available in cycle N+1. The cycle numbers below count
from the cycle in which the beat was on the input ports.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Cycle
     - Unit
     - Work
   * - 1
     - fxs_input
     - Input register, clock-gated on ``in_valid``.
   * - 2
     - fxs_input
     - Beat decode, sync-header check and error-block replacement. The
       context read address (the beat's instance, or the command's instance
       for a configuration beat) is presented.
   * - 3
     - fxs_context
     - Context data returns. The instance is compared with the beats in cycles
       4 and 5, and the bypass select is registered.
   * - 4
     - fxs_context, fxs_config, fxs_deskew
     - Overhead checks and context update. The write-back is presented (sampled
       at the end of the cycle) and a copy is registered. Register writes take
       effect at the end of this cycle. The frame-start flag is set, and a
       data beat to be stored gets its bank and row.
   * - 5
     - fxs_deskew
     - Payload and meta bits are presented to the bank macros. The location
       is pushed into the instance's queue, and its occupancy is incremented.
   * - 6
     - fxs_scheduler
     - Readiness, grant and occupancy decrement, in one cycle. A configuration
       beat in this cycle takes the grant itself.
   * - 7
     - fxs_deskew
     - The granted location, still at the head of its queue, is carried along
       the strip and registered beside each macro column. The queue pops it
       at the end of the cycle.
   * - 8
     - fxs_deskew, fxs_demux
     - Bank macro addresses and the calendar address ``{instance, select}``
       are presented. A calendar write of a configuration beat happens here.
   * - 9
     - fxs_deskew, fxs_demux
     - Macro data into the column registers, calendar row into a register at
       the center. The row count of the bank drops for the row that was read
       or discarded.
   * - 10
     - fxs_deskew, fxs_demux
     - Bank mux. Client tags are carried to the lanes. The row is cleared in
       the bank's row map.
   * - 11
     - fxs_demux
     - Client tags applied, error-block replacement, headers rebuilt.
   * - 12
     - fxs_output
     - Response or data selected into the output register.
   * - 13
     - ports
     - The output register drives ``out_*``.

A data beat that meets no obstruction (a single-member group that is aligned,
with nothing else in flight) leaves in cycle 13. A configuration beat always
takes the grant in its cycle 6, so its response leaves 13 cycles after the beat
entered. A data beat can wait longer only for its group's slowest member, for
its place in the group's PHY order, behind other groups or a response on
the single output, and for a read deferred by bank rule 4. The
round that completes a group's alignment is granted one cycle later than a
round of an aligned group (see Alignment and release), so it leaves in cycle
14 when nothing else holds it. The limit of the requirements is 14 cycles
beyond those waits. The spare cycle is kept for a register on the strip if
timing needs one, which would bring that round to cycle 15.

Context bypass
--------------

The context of a beat is read in cycle 2 and written back at the end of cycle
4, so two updates are in flight when a beat compares its instance in
cycle 3. The update of the beat in cycle 5 was sampled at the same edge as the
read and comes from that beat's copy register. The update of the beat in cycle
4 is not yet computed, so it reaches the follower from the copy register at the
start of the follower's cycle 4. The context read, the instance compare and the
bypass select are the three steps fixed to one cycle, and all three fall in
cycle 3. A beat therefore sees the updates of all earlier beats of its
instance, whatever the distance between them.

Overhead processing
===================

Overhead frame
--------------

The PCS slice sends each overhead block alone, in block 0 of a beat with
``in_oh`` set. Eight consecutive overhead blocks of an instance form an
overhead frame, at positions 0 to 7, and 32 frames form a multiframe. The PCS
sends the 1,023 data rounds of FlexE between two overhead blocks of an
instance, and they are not counted. Group alignment relies on frames that long.
After a misalignment or a return to aligning, a member whose flagged round
belongs to an earlier frame than its partners' overflows, and the group
realigns on the next frame start, losing up to one frame of rounds. Shorter
frames are not supported.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Position
     - Header
     - Fields (payload bits)
   * - 0
     - ``2'b10``
     - Marker: [7:0] = ``8'h4B`` and [35:32] = ``4'h5``. [8] C (calendar in
       use), [9] OMF, [10] RPF (ignored), [31:12] FlexE group number.
   * - 1
     - ``2'b01``
     - [15:8] PHY number, [16] CR, [17] CA.
   * - 2
     - ``2'b01``
     - [63:48] CRC-16 of the frame.
   * - 3 to 7
     - any
     - Management channel, ignored.

Bits not listed are ignored. Positions 1 and 2 may carry either valid header. A
block with an invalid header is replaced on entry and read as the error block.
A block counts as a marker when its header is ``2'b10``, payload [7:0] is
``8'h4B`` and payload [35:32] is ``4'h5``.

CRC-16
------

The CRC uses the polynomial x^16 + x^15 + x^2 + 1 (``16'h8005``). The register
starts at 0 at position 0, and is neither reflected nor inverted at the end. It
takes 176 bits one at a time, in this order: payload bits 0 to 63 of position
0, bits 0 to 63 of position 1, then bits 0 to 47 of position 2. For each bit b,
the feedback is b XOR crc[15], the register shifts left by one with a 0 in, and
``16'h8005`` is XORed in when the feedback is 1. The frame's CRC is good when
the result equals payload [63:48] of position 2.

Two check values, computed from this rule, with positions 1 and 2 zero except
where stated:

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - Position 0 payload
     - Position 1 payload
     - CRC
   * - ``64'h0000_0005_0000_004B``
     - ``64'h0``
     - ``16'h7552``
   * - ``64'h0000_0005_ABCD_E14B`` (C = 1, group ``20'hABCDE``)
     - ``64'h0001_0700`` (PHY 7, CR = 1)
     - ``16'h6102``

Frame lock
----------

Each instance keeps a position (0 to 7), a count of good markers, a count of
misses and a lock bit.

While not locked, a marker sets the position to 0. The count of good markers
goes up by one when the position was 7, that is a multiple of eight overhead
blocks after the previous marker, and is set to 1 otherwise. Lock is gained
when the count reaches 2. Blocks that are not markers advance the position.

While locked, the position advances by one with each overhead block. At
position 0 a marker clears the miss count and any other block increments it.
Five misses in a row lose lock. A marker at another position is ignored. Each
loss of frame lock increments the instance's lock-loss counter (16 bits,
saturating) and also loses multiframe lock. A loss of lock clears the count, so
lock returns after two markers eight blocks apart, as after reset.

Accepted frames
---------------

A frame is accepted when its instance is frame locked at position 2 and the
CRC is good. C, OMF and the group number are captured at position 0, the PHY
number, CR and CA at position 1, and all of them are applied at position 2 of
an accepted frame. A bad CRC while locked increments the CRC error counter (16
bits, saturating) and keeps the previous fields.

At each accepted frame, the group number is compared with the instance's
expected group number and the PHY number with its configured PHY number. A
difference sets the group or PHY mismatch bit, and agreement clears it. The
compare uses the configured values as they stand in the position-2 beat's
cycle 4, so a write offered just before that beat is seen. Both bits are 0
until the first accepted frame. An
instance is failed while it is not frame locked, has either mismatch, or its
calendar is unsure (see Calendar switch fields). A data
round stored while its instance is failed carries the failed bit, and all 20 of
its blocks leave as error blocks.

Overhead beats are checked for all instances, enabled or not, so you can see
frame lock before you enable an instance.

Multiframe lock
---------------

Multiframe lock uses accepted frames only. The context keeps the OMF of the
last accepted frame, a multiframe position (0 to 31) and a flag that records
a start. An accepted frame with OMF 0 after an accepted frame with OMF 1 is a
start and takes position 0. Any other accepted frame takes the next
position, modulo 32.

- While not locked, a start gains lock when an earlier start was recorded and
  the frame before this one was at position 31, that is when the two starts
  are 32 accepted frames apart. Each start is recorded.
- While locked, a frame at positions 0 to 15 must carry OMF 0 and a frame at
  positions 16 to 31 must carry OMF 1. A frame that does not loses multiframe
  lock and clears the recorded start, so two starts 32 frames apart are
  needed again. A start takes position 0 and so cannot lose lock. An early
  start moves the multiframe to it.
- A loss of frame lock also loses multiframe lock and clears the recorded
  start. The OMF of the last accepted frame and the position are kept, so the
  first accepted frame after frame lock returns can count as a start, and
  multiframe lock can then take one start more to return.

A frame with a bad CRC is not counted. While multiframe locked, a frame lost
at positions 0 to 15 makes the first frame with OMF 1 arrive at position 15,
which loses lock. A frame lost at positions 16 to 31 only makes the next start
arrive one position early, and lock is kept.

Calendar switch fields
----------------------

The context keeps the accepted C, CR and CA. A change of the accepted CR sets
the sticky bit cr_changed, and a change of the accepted CA sets ca_changed.
A STATUS read clears the three sticky bits.

A change of the accepted C is a switch. A switch sets the sticky bit
switch_error unless the frame that carries it also carries CA equal to the
new C, and the accepted CA has changed since the last switch or since reset
(a change of CA in the switching frame itself counts). The context keeps one
bit that records such a change of CA and clears it at every switch. The CA of
the same frame is used because the far end announces CA in at least one frame
before the switch, and a bad CRC on that frame must not turn a legal switch
into an error. The change of CA is required because CA keeps its last value,
so without it a far end could switch back to the calendar of an old
handshake without a new acknowledge. The accepted C changes even when the
switch sets switch_error.

A frame with a bad CRC while the accepted CR differs from the accepted C
makes the calendar unsure. The dropped frame may have been the first one to
carry the new C, and the far end then already fills its rounds from the
other calendar. While the calendar is unsure the instance is failed, so its
data rounds leave as error blocks. The next accepted frame clears the state.
A bad CRC while a request is open therefore costs one frame of rounds.

The receiver applies the fields at the position-2 block, so the far end must
switch its data to the new calendar right after the position-2 block of the
frame that first carries the new C. Rounds between that frame's start and its
position-2 block are tagged with the old calendar. This is the design's rule
for the far end.

The calendar select of a data round is the instance's accepted C when the round
passes cycle 4. Each round keeps its select in its queue entry, so rounds
stored before a switch keep the old calendar's client tags.

Frame-start flag
----------------

The first data round of an instance after a marker accepted at position 0
while frame locked carries the frame-start flag. The marker that gains lock
counts. The next data round takes the flag whether the instance is enabled or
not, and a flag that is still pending survives a loss of frame lock. Group
alignment uses the flag.

Beat counters
-------------

Each instance counts the data beats (DATA_ROUNDS, 32 bits) and the overhead
beats (OH_BLOCKS, 14 bits) that enter with its tag outside reset, whether the
instance is enabled or not and whether the round is stored or not. Both
counters wrap. Configuration beats are not counted. The counters sit in the
fourth context file (row bits [183:152] and [151:138]) and pass through the
same bypass as the other context fields, so a read counts all beats offered
before it and none after it. A row that has not been written
since the core reset reads as zero, so both counters start at 0.

Deskew storage
==============

Banks
-----

There are two banks. Each holds ten ``fakeram_256x128`` payload macros and one
``fakeram7_256x32`` meta macro, and a bank row holds one round. Lane pair m
(lanes 2m and 2m+1) stores lane 2m in payload bits [63:0] and lane 2m+1 in bits
[127:64] of its macro. The meta macro holds:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Content
   * - [19:0]
     - Header bit of blocks 0 to 19 (1 for data).
   * - [20]
     - Frame-start flag.
   * - [21]
     - Calendar select.
   * - [25:22]
     - Instance.
   * - [30:26]
     - Round check, the low five bits of the instance's round counter. It is
       compared on read by an assertion.
   * - [31]
     - Failed bit.

Each bank keeps a 256-bit map of the rows in use, a count of them and one
reserved candidate row. The candidate is the lowest free row found while the
previous candidate was still held, and a write takes the candidate of its
bank, so rows are not allocated lowest-first. A new candidate is ready in the
next cycle. The count of a bank drops in cycle 9 of the read or discard that
releases a row, after the macro has sampled the address at the end of cycle 8,
and the map clears the row in cycle 10. A row is therefore not allocated again
while a read of it is in flight.

Location queues
---------------

Each instance keeps the locations of its rounds, oldest first, in a queue of 32
entries of 11 bits (bank, row, calendar select, frame-start flag). The
calendar select and the flag sit in the queue entry because the scheduler needs
them in cycles 6 to 8, before the meta macro can be read. A data round
overflows when it reaches cycle 4 while its instance already holds 32 rounds
that are not yet granted, counting a round of the same instance in cycle 5. A
round granted in the same cycle still counts. The overflowing round is not
stored, its group is flushed, and the instance's FLUSHES counter goes up by
one. The round still takes a row, which it writes and gives back in its cycle
5, so the row count and BANK_PEAK can include it for one cycle. Apart from a
write that finds its bank full (see Bank rules), this is the only case in which
a data round of an enabled instance is not stored.

Bank rules
----------

Each cycle can carry one write (sampled at the end of the write's cycle 5) and
one read (sampled at the end of the read's cycle 8), and each bank is
single-port. The write is allocated in its cycle 4, which is cycle 7 of the
read sampled at the same edge, so the allocation knows the read's bank.

1. A write in a cycle with a read (a granted round in its cycle 7) goes to the
   other bank.
2. A write in a cycle without a read goes to the bank with fewer rows in use
   (bank 0 on a tie).
3. Among the groups that have a read ready, the arbiter prefers one whose next
   read is in the fuller bank, then takes them round robin. There is no
   preference while both banks hold the same number of rows.
4. A read from bank X is not granted in a cycle in which the beat in cycle 3
   is a data beat (of any instance, enabled or not) if the other bank holds
   224 rows or more (the high-water mark). The grant then goes to a ready
   group whose next read is in the other bank. Failing that, the cycle is an
   output bubble and is counted in DEFERRED.

Rules 3 and 4 read the row counts as they stood in the cycle before the grant,
to keep the compare out of the grant path. Rule 2 compares the counts of the
allocation cycle. A discard frees its row without reading the macros, so a
write in the cycle of a discard follows rule 2. If a write ever found its bank
full, the round would be dropped and counted nowhere, since no register holds
such a count. The rules are meant to exclude that, as argued below. An
assertion in the RTL flags it, and the testbench fails on any dropped round.

No-drop invariant
-----------------

The invariant is that under legal traffic the bank that a write must use
always has a free row. Legal traffic means that each instance carries at most
100G (one round every 12.8 ns) and that the members of a group are at most
300 ns apart. The argument has four steps.

1. A write can enter the fuller bank only with a read, and rule 4 lets that
   read through only while the bank is below the mark. The count that rule 4
   reads is one cycle old, and the writes allocated since then add to it, so
   such a bank holds at most 227 rows after the write. Without a read, rule 2
   picks the bank with fewer rows. This step follows from the rules alone.
2. A bank can therefore pass 227 rows only by rule 2, while the other bank
   holds at least as many rows, that is with at least 454 rows in use.
3. With at most 32 rounds an instance, at most 512 rounds are stored, so the
   bank that takes such a write holds at most 256 rows and no bank overflows.
   This count leaves out the rows of up to four reads that have been granted
   but not yet cleared from the map (cycles 7 to 10). It can fall short only
   when more than about 500 rounds are stored at once, with nearly all
   instances at their limit, so step 3 is an argument and not a proof at the
   full size.
4. Legal traffic stays well below 454 rows. The worst legal case, one group of
   sixteen with fifteen members 300 ns ahead of the slowest, stores about
   15 x 23.4 = 352 rounds. With more groups there are fewer leading members
   in all, so less is stored. This bound is argued from the skew and the line
   rate, not proved for all arrival patterns.

Under legal traffic a write thus always goes to a bank below the mark, and no
bank holds more than 227 rows. If both banks ever reach the mark, rule 4
defers every read that has a data beat behind it, the output runs only in
cycles without a data beat in cycle 3, and the stored rounds can grow until a
member overflows. The deskew model shows this at its reduced size with the
mark one row lower. At full size it needs at least 448 rows in use, far above
the worst legal case. A deferred read otherwise only waits. Under legal
traffic a read from the fuller bank is not deferred, and at 100G per instance
about two of every 18 cycles at HI carry no data beat on average. No read is
deferred in those cycles.

The Murphi model of the deskew pipeline checks the rules at a reduced size,
with the high-water mark scaled to it. Its size, what it leaves out and its
results are given in *Requena-FXS protocol models*. The skew16
and bankcase runs of the testbench report the peak rows of each bank and the
deferred reads, and require zero drops.

Group scheduling
================

Members and order
-----------------

The members of group g are the enabled instances whose group id is g. They are
released in order of their PHY_NUM register, lowest first, with equal PHY
numbers taken in instance order. Membership and PHY numbers change only while
the instance is disabled, and the order is rebuilt when an instance is
enabled. A group without members is idle.

Alignment and release
---------------------

Each readiness engine is either aligning or aligned.

- Aligning. Each member whose oldest stored round does not carry the
  frame-start flag discards that round. A discard takes a grant slot like a
  read but produces no output, and only one is made per slot. Once all
  members hold a flagged round at their head, the group is aligned.
- Aligned. A round is ready when each member holds at least one round and the
  head flags of all members agree (all set or all clear). It is released one
  member per grant, in member order, and releases of different groups may
  interleave. When all members hold a round at the start of a round but the
  head flags differ, the group is misaligned, whatever the arbiter does in
  that cycle. Nothing of that round is granted and nothing already granted is
  cancelled. The group returns to aligning, and the FLUSHES counter of each
  member goes up by one.

Readiness, grant and occupancy decrement happen in one cycle, so a granted
round is never granted again and a single-member group can release one round
every cycle. The engines work from registered summaries of the queue heads, so
the round that completes alignment is granted one cycle later than a round of
an aligned group would be. A member that discarded a round in the cycle before
holds alignment back by one more cycle.

Enabling a member returns its group to aligning, so that the new member is
aligned before its first round is released. This is not a flush and is not
counted in FLUSHES. The rounds that the other members hold are then discarded
up to their next flagged round. Like a flush, the return to aligning acts when
the configuration beat is in its cycle 6.

Flush
-----

An overflow at a member or the disable of a member flushes the group. The
flush acts one cycle after its event, when the overflowing round or the
disabling configuration beat is in its cycle 6, which keeps the flush decode
out of the grant path. In that cycle the group gets no grant, and the group's
reads then in cycles 7 to 12 are cancelled. A read that was in cycle 12 one
cycle earlier still leaves. A cancelled read still reads the macros and frees
its row like any read, but produces no output.

Each member then discards the rounds it held when the flush acted, one discard
a slot, and a disabled member discards all it held, even when it is enabled
again, in any group, before those discards end. The engine returns to aligning,
and the rounds offered after the overflowing round or the disabling
configuration beat are stored and aligned as usual. An overflow is counted in
the FLUSHES counter of the overflowing member. A disable is not counted.

Arbiter
-------

The grant slot of each cycle goes, in this order of priority, to a
configuration beat in cycle 6, to a ready read chosen by rules 3 and 4 and
round robin over engines, and to a discard. A discard takes the slot only
when no engine requests a read in that cycle. The engine requests are
registers, so the discard grant is decided from registers alone and does not
wait for the read decision of its cycle, and the read decision does not
depend on the pending discards. Discards are taken round robin over the
instances that have one pending, starting above the instance that discarded
last. DEFERRED counts a cycle in which no configuration beat takes the slot,
some group has a read ready, and no read is granted. No discard is granted in
such a cycle.

Reads go first so that a flush of one group cannot hold back the reads of
another, and discards go round robin so that every member of a flushing group
keeps pace with its own arrivals. With discards first and lowest instance
first, a flush of a large group beside a group at the legal skew overflowed
both groups (run record *Flush against legal skew*).

The bound below takes P cycles per round of one instance at line rate, which
is 18 at HI and 13.6 at LO, and a queue of 32 rounds. A member that is 300 ns
(23.4 rounds) ahead of the slowest member of its group holds about 23.4
rounds, which leaves it 8.6 rounds of headroom. Take a flushing group of F
members and other groups of S members in all, with F + S at most 16.

1. A ready read never waits for a discard. It waits only for configuration
   beats, for the reads of other engines ahead of it in the round robin, and
   for rule 4. The headroom of every member of the other groups is therefore
   the same as without the flush, 8.6 rounds at 300 ns of skew, whatever F
   is.
2. A group that has caught up with its slowest member releases its S_g
   members' rounds when that member delivers a round, at most once in P
   cycles. The other groups thus take at most S slots in P cycles, and the
   flushing group, while it aligns, takes none. With c configuration beats
   in the same cycles, the discards get at least P - S - c slots in P
   cycles. A group that has just aligned can release a backlog faster for a
   while, which delays the discards by at most the rounds of that backlog.
3. Between two discards of one member, every other member with a discard
   pending gets at most one. With D members discarding (D is at most F),
   each of them gets at least one discard in P cycles as long as
   D + S + c is at most P. At HI, D + S is at most 16 against P = 18, and at
   LO at most 12 against 13.6. A member then never gains a round while it
   discards, beyond the phase of one arrival, and its headroom stays at
   about 8.6 - 1 = 7.6 rounds or more.

In the worst split (F = 14, S = 2) the thirteen leading members hold about
13 x 23.4 = 304 rounds. Once the lagging member is disabled, the discards
get at least 16 slots in 18 cycles, so each leader discards a round every
18 x 13 / 16 = 14.6 cycles on average and gains one every 18. Its 23.4 held rounds
are gone after about 342 cycles, and it has stored about 19 new rounds
meanwhile. With one group of sixteen (F = 16, S = 0) the fifteen leaders
hold about 351 rounds and share every slot, so each discards a round every
15 cycles on average, and its held rounds are gone after about 351 cycles. After
that, each member discards up to its next flagged round and waits for the
others, as in any alignment. That wait depends on the skew between the
members and is not part of this bound. The flush run drives the worst split
at 294 ns of skew (phase *flush against skew*) and requires no overflow.

Bringing up a group
-------------------

The members of a group are enabled one register write at a time, and until the
last one is enabled the group releases the rounds of the members enabled so
far. To keep those rounds from reaching clients, mark the group's calendar
slots unavailable until all members are enabled and the group is aligned, then
write the clients into the calendar not in use and have the far end switch to
it with the CR and CA handshake, because the row in use stays busy while a
member leads its group.

Calendar demux and output
=========================

The calendar macro (``fakeram7_64x256``) holds row ``{instance, select}`` at
address ``{1'b0, instance, select}``. Bits [8s+7:8s] hold slot s (0 to 19) as
an available bit above a 7-bit client. The row is read in the round's cycle 8,
with the select taken from the queue entry.

Block k of a data beat leaves with its header rebuilt, and with the client of
slot k on ``out_client``. It is replaced by the error block when the round's
failed bit is set or slot k is unavailable, and the client of an unavailable
slot is ``7'h7F``. Calendar rows are not reset, so you must write both rows of
an instance before you enable it.

Configuration
=============

Configuration beats travel the same pipeline as data, so a register write
takes effect in order with the data around it. Each configuration beat carries
one command, makes at most one calendar row write, and returns one response
beat. It needs one grant, and by taking the grant in its cycle 6 it owns the
calendar port in its cycle 8 and the output register in its cycle 12.
The command word, the register map, the status codes and the response beat
are laid out in the *Requena-FXS interface* document.

Register writes take effect at the end of the configuration beat's cycle 4. A
read returns the value as of that cycle, with context fields and the beat
counters taken through the same bypass as data beats. The membership rule
protects the member order. A write to CTRL that changes the group id while
the instance is enabled before and after the write, or any write to PHY_NUM
while the instance is enabled, is refused with status 3. A group id of
``NUM_GROUPS`` or more is refused the same way.

Calendar write rules
--------------------

A calendar write (CAL_WRITE) writes its row in cycle 8. Rounds granted before
the configuration beat read the old row, and rounds granted after it read the
new one. To keep a stored round from picking up new client tags, the write is
refused with status 2 (row busy) when a round stored for row ``{instance,
select}`` entered the block before the configuration beat and has not yet
been granted, for a read or a discard. Each location queue counts its stored
rounds by calendar select, and the count is checked in the configuration
beat's cycle 6. A round offered after the configuration beat is not counted
and reads the new row. A refused write leaves the row as it was. Status 2
replaces only a status of 0, and a CAL_READ returns the row in blocks 1 to 3
only with status 0.

In normal operation you write the calendar that is not in use, and the far end
then switches to it with the CR and CA handshake. Rewriting the row in use is
refused for as long as rounds that need it are stored.

Drained status and rate switching
=================================

The drained bit (STATUS bit 11) is taken in the read's cycle 4. It is set
when all instances are disabled, no stored round waits for a grant, no beat is
in cycles 1, 2, 3 or 5, no configuration beat is in cycle 6, and no grant or
configuration beat is in cycles 7 to 12. The STATUS read itself is left out.
Overhead beats and data beats of disabled instances leave nothing behind after
cycle 5 and are not counted there. A read therefore shows drained only when no
other beat is near it, so send one read at a time.

``rate_sel`` may be changed only while the block is drained. Stopping the
traffic alone does not drain a group whose members are skewed, because the
rounds of the leading members wait for the slowest one, so the host disables
all instances, which flushes their groups. The procedure, with the timing of
each step, is in the integration notes. After the switch the instances are
enabled again and the groups realign.

Clocks and resets
=================

Clock muxes
-----------

``core_clk`` comes from two glitch-free muxes in series. The rate mux selects
``clk_hi`` or ``clk_lo`` by ``rate_sel``, and the test mux then selects its
output or ``scan_clk`` by ``test_mode``. Each input of a mux has a library
clock gate (ICG), whose enable comes from a two-flop synchronizer in that
input's clock domain. A third flop in the same clock follows the enable one
edge later and shows that the side's gate has stopped. A side requests its
clock only while that flop of the other side is low. The wait is needed
because an ICG still passes the high phase in which its enable falls, so a
fast side that started on the enable alone could cut short a low phase of a
slow side. Each side therefore waits for the other side's gate to have
stopped, three edges of the old clock after the select changes, and then
starts through its own synchronizer and gate.

A switch runs from the change of ``rate_sel`` or ``test_mode`` to the first
edge of the new clock at ``core_clk``, and must end within eight cycles of the
slower clock. The figures below are the worst of all runs of the clock and
reset simulation (``make function-sim``), which sweeps the phase of the clocks
and of the request, as *Requena-FXS clock and reset simulation* describes.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Switch
     - Measured
     - Limit
   * - hi to lo
     - 4.693 ns
     - 7.544 ns (8 clk_lo cycles)
   * - lo to hi
     - 4.742 ns
     - 7.544 ns (8 clk_lo cycles)
   * - into shift
     - 20.155 ns
     - 40 ns (8 scan_clk cycles)
   * - out of shift
     - 17.080 ns
     - 40 ns (8 scan_clk cycles)

Each mux gates its two inputs with ICGx4DC cells and combines the gated
clocks in one of two ways, whose rise and fall delays nearly cancel at their
real load. A plain OR2 would lose 7.4 ps of phase at SS, more than the whole
margin (see Phase margin under Sizes and margins).

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Mux
     - Combine
     - Reason
   * - rate
     - NOR2x2 followed by INVx4
     - The slow NOR rise is followed by a fast inverter fall, so both edges
       take nearly the same time.
   * - test
     - INVx4 on each input, then NAND2x2 (``fxs_clock_or`` with
       ``TREE_ROOT`` set)
     - Its output drives the clock tree. The layout flow copies a clock
       inverter out to every register that it drives, so the root of the
       tree must not be an inverter. The two inverters each drive one NAND
       input and are not copied.

The test-mux combine shortens the high phase more than the NOR2 pair (see
Duty-cycle budget under Sizes and margins), but an inverter at the root of the
tree cost far more, as the run record *Clock tree rounds* shows. The layout
places the test mux at the centre of the core, beside the first pair of the
clock trunk, and takes the sizes of the mux cells from the same search as the
trunk's (*Clock distribution rounds of release 1.2*). The cells keep their
functions, so the combine table above holds for every size. The test
enable of the mux gates is tied low, so that scan shift cannot open both
inputs of a mux. The mux flops have an asynchronous reset and are kept out of
the scan chains.

.. list-table::
   :header-rows: 1
   :widths: 12 16 20 52

   * - Mode
     - core_clk
     - Setup uncertainty
     - Case analysis
   * - hi
     - clk_hi
     - 21 ps
     - rate_sel 0, test_mode 0, scan_en 0
   * - lo
     - clk_lo
     - 28 ps
     - rate_sel 1, test_mode 0, scan_en 0
   * - shift
     - scan_clk
     - 150 ps
     - test_mode 1, scan_en 1
   * - capture
     - scan_clk
     - 150 ps
     - test_mode 1, scan_en timed as an input on scan_clk

The capture mode leaves ``scan_en`` free and times it as an input on
``scan_clk`` with the input budgets of the shift mode. One analysis then
covers the capture paths of the core, the shift paths along the chains and
the paths from ``scan_en`` into every scan flop and clock gate of the core.

Hold uncertainty is 8 ps in all modes. The three clocks are asynchronous to
each other, and the only signals that cross between them are the two mux
selects and ``rst_n``. No high or low phase at ``core_clk`` may be shorter
than 350 ps. Both phases are measured at every ``core_clk`` sink from the rise
and fall arrivals, at all corners, in hi and lo, and at every node of the
clock tree that carries ``core_clk``'s polarity, from the test mux output
down (``make stage-table``).

One clock tree serves both rates. Through both muxes, its insertion delay must
stay within 450 ps and its skew within 60 ps, in hi and lo, with the macro
clock pins included, so that the PCS and MAC slices can match it.

Resets
------

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer in each of the four domains (``clk_hi``, ``clk_lo``,
``scan_clk`` and ``core_clk``). In functional mode, when it falls, the enables
of both muxes clear at once and ``core_clk`` stops after its current high
phase. The output register then holds its last beat, so ``out_valid`` and
``out_resp`` are gated by a reset synchronizer of their own on ``core_clk``.
``rst_n`` asserts it at once, so both flags fall at once, and it releases
together with the core reset. Its output drives only those two gates, so each
flag is one gate away from its port. The input ignores ``in_valid`` for as
long as the core reset lasts. The core flops take the reset synchronously,
because no ASAP7 scan flop has an asynchronous reset, and only control state
is reset. The core is cleared on the first two edges of ``core_clk`` after the
selected clock runs again, and leaves reset after them.

The domains enter reset together and leave it one at a time, each on its own
clock. This table gives what each domain's reset does while it lasts.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Domain
     - Held while in reset
     - Released
   * - clk_hi
     - The clk_hi side of the rate mux is off.
     - On the second rising edge of clk_hi after rst_n rises.
   * - clk_lo
     - The clk_lo side of the rate mux is off.
     - On the second rising edge of clk_lo after rst_n rises.
   * - scan_clk
     - In functional mode, the scan side of the test mux is off. In test mode
       the scan side is kept out of reset, and this reset holds nothing.
     - On the second rising edge of scan_clk after rst_n rises.
   * - core_clk
     - All control state of the core is cleared. Input beats are ignored, and
       out_valid and out_resp are low.
     - Two core_clk cycles after core_clk runs again. In test mode the core
       follows rst_n, and the output flags are released two scan_clk cycles
       after rst_n rises.

A domain whose clock does not run stays in reset after ``rst_n`` rises. This
holds off only the mux side of that clock, and it matters only when the clock
is selected. ``core_clk`` then does not start, and the core stays in reset
until the clock runs. This holds for a clock that rests low. A clock stopped
high keeps its mux gate open and holds ``core_clk`` high. In functional mode
the core leaves reset at most 16 cycles of the selected clock after ``rst_n``
rises. Beats offered while the core reset lasts are ignored and produce
nothing, and all beats from the first cycle after it ends are accepted.

A reset during a clock switch abandons the switch. In functional mode both
sides restart from off, and ``core_clk`` comes up on the clock that
``rate_sel`` and ``test_mode`` select when the reset ends. A reset in
mid-traffic discards the beats in flight and the stored rounds.

In test mode (``test_mode`` at 1) the core reset is taken straight from
``rst_n``, so that a scan test controls it. The bypass is a single kit cell
(an AO21 in ``fxs_reset_bypass``) kept as placed, so that case analysis on
``test_mode`` at 0 cuts the direct path from ``rst_n`` in hi and lo. The scan
side of the test mux is held out of reset while ``test_mode`` is 1, so
``core_clk`` keeps running on ``scan_clk`` while ``rst_n`` is low and the
synchronous reset acts at each ``scan_clk`` edge. If the scan side was off
when ``rst_n`` fell, because the switch into test mode was still under way, it
turns on through its synchronizer two ``scan_clk`` cycles after the rate side
is off, still within the reset. The output flags keep their synchronizer in
test mode and are released two ``scan_clk`` cycles after the core. No beat can
reach the output register in those cycles, so the ports see no difference.

Because the scan-side enables are not reset while ``test_mode`` is 1, a
four-state simulation that starts in test mode sees ``core_clk`` unknown for
its first two ``scan_clk`` cycles. Start such a simulation in functional mode,
or wait for those cycles to pass.

After the core reset, all registers and counters read 0, all instances are
disabled and out of lock, no round is stored, all rows are free, and the
groups are idle. The register files are not cleared. Each context row is
marked when it is first written after the reset, and an unmarked row reads as
zero. The macro contents are otherwise kept, and the calendar rows hold
whatever they held before. A scan shift leaves the row maps and other control
state arbitrary, so reset the block after scan shift and before traffic.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Reset
     - Minimum length
     - Reason
   * - rst_n, functional mode
     - 10 ns, and at least one scan_clk period
     - An ICG whose enable clears can still pass the high phase it is in,
       which at scan_clk is half its period. The length lets all gated clocks
       stop before any side restarts, with margin for the reset tree.
   * - rst_n, test mode
     - Eight scan_clk cycles (40 ns at 200 MHz), with scan_clk running
     - A scan side that was off comes on within three cycles, and the rest
       clock the synchronous reset into the core.
   * - Domain resets
     - Two cycles of the domain's clock
     - Set by the synchronizers. No other length applies.
   * - Core reset
     - Two core_clk cycles
     - Set by the core reset synchronizer. One edge is enough to clear the
       valid bits, queue pointers, row maps and engine states.

Floorplan
=========

The core is a strip about 4.5 times as long as it is tall, about 560 by
125 um, matched to the port-column pitch of the neighbouring slices. Its area
is set at RTL freeze from (cell area + macro area) / 0.62.

One row of macros, 84 um tall, runs along the middle of the strip. Lane pair
m has its bank 0 macro mirrored, with its pins to the east, and its bank 1
macro unmirrored, with its pins to the west, so that the two face a channel of
about 15 um. The channel holds the write-data registers, the column read
registers and the bank mux of lanes 2m and 2m+1. Pairs 0 to 4 lie west of the
center and pairs 5 to 9 east of it.

The center column holds the two meta macros stacked (2 x 42 um), the calendar
macro and the four context register files, with the control logic in the
bands around them. A band of about 20 um above the macro row holds the demux
and output registers, and one below holds the input registers.

Each lane's ``in_data`` pins lie on the south edge below its pair, and its
``out_data`` and ``out_client`` pins on the north edge above it. The control,
clock and reset pins sit at the center of the south edge, the output valid
and response flags at the center of the north edge, and the scan pins on the
west edge. The integration notes list the pins by edge.

The 1,320 data bits thus flow straight north, and only addresses, meta bits
and client tags run along the strip. The clock root and both muxes sit at the
south center beside the clock pins, and the tree reaches both ends of the
strip from there.

Power grid
----------

Rails run on M1 and M2, with sparse straps on M5, M6 and M7 that also cross
the payload macros' M4 supply stripes, and a wide mesh on M8 (horizontal) and
M9 (vertical). The center column has twice the M5 and M7 straps, and each
context, calendar and meta macro has dense straps of its own on M5 to M7,
joined to M8. Signals route on M1 to M7 only. The IR-drop limit and the sites
where the analysis assumes that the chip's grid lands on the M9 straps are
given in the integration notes. The power
of each macro is the figure of the requirements added to what its Liberty
states, so the macro share of the drop is an upper estimate.

Sizes and margins
=================

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Quantity
     - Derivation
     - Result
   * - Macro area
     - 20 payload macros of 16.72 x 84 um, 2 meta macros of 8.36 x 42 um, 4
       register files of 6.08 x 16.8 um and the calendar of 33.25 x 46.8 um.
     - 30,757 um²
   * - Core
     - (cell area + 30,757 um²) / 0.62 at about 4.5:1, set at RTL freeze from
       the frozen netlist's 13,587 um² of synthesized cells: 71,522 um², on
       the site grid 10,504 sites by 467 rows. The die adds 2.16 um on every
       side.
     - 567.216 x 126.090 um core, 571.536 x 130.410 um die
   * - Planned cells
     - The plan estimated about 85,000 cells. Trial synthesis at NUM_GROUPS 16,
       the top of its range, gave 93,358, which is the frozen count. The
       planned size of the sign-off limits (170,000) is the ceiling that the
       size check applies, at most 1.5 times it. It was set at twice the
       estimate because synthesis settings alone move the count by half.
     - 93,358 cells
   * - Macro row
     - Ten pairs of 2 x 16.72 um with a 14.5 um channel and a 1 um gap take
       489.4 um, which leaves 77.8 um for the center column. 84 um of macros
       and two bands of 21 um make the height.
     - fits 567.2 x 126.1 um
   * - Deskew depth
     - A round is 20 blocks, 12.8 ns at 100G. 32 rounds give 409.6 ns against
       the 300 ns (23.4 rounds) of skew required. 2 x 256 rows hold
       16 x 32 rounds.
     - 410 ns
   * - Throughput
     - 20 blocks x 1.41 GHz against 16 x 1.5625 G blocks/s. The 12.8% left
       covers overhead and configuration beats, discards and deferred reads.
       At LO, 20 x 1.06 GHz gives 21.2 against 12 x 1.5625 = 18.75.
     - 28.2 against 25 G blocks/s
   * - Phase margin
     - Half of the 709.2 ps clk_hi period is 354.6 ps against the 350 ps
       minimum. The whole path from the clk_hi port to any sink may distort
       the duty cycle by 4.6 ps, with the PLL at 50%. At LO the half period is
       471.5 ps.
     - 4.6 ps at HI
   * - Duty-cycle budget
     - The high phase may end anywhere from 350 to 359.2 ps at every node
       of core_clk's polarity, and the stack from the port to each sink
       must stay inside that window at every corner. On the release layout
       (run 22, stage table at SS / TT / FF in hi) the mux chain takes
       -8.5 / -5.8 / -4.4 ps from the port's 354.5 ps, putting core_clk at
       349.4 / 350.7 / 350.8 ps, and the trunk and the trees below the taps
       lengthen the high phase again by up to about 10 ps. The sizes of the
       mux cells, the trunk inverters and the tree cells on the extreme paths
       are searched together on the routed layout (``make clock-sizes``),
       and the clock gates on those paths are then swapped within their
       outline on the final layout (``make clock-eco``) so that every sink
       stays inside the window, by 0.05 ps. This leaves the trunk's first
       pair as the shortest node at SS. The run records *Clock distribution
       rounds of release 1.2* and *Sign-off of run 22* give each part's
       figures.
     - 9.2 ps window, sinks 0.05 ps inside
   * - Port delays
     - Input 40% and output 45% of the period, counted from the mean clock
       arrival at the port registers. At HI an output register then has
       709 - 319 - 21 = 369 ps for its clock-to-output and the path to the
       pin. Counted from the clock port, up to 450 ps of insertion and about
       115 ps of clock-to-output at SS would leave the outputs about 230 ps
       short. The figures for each mode are in the integration notes.
     - 369 ps for the output path at HI
   * - Latency
     - One register for each of cycles 1 to 13, from the input register to
       the output register (see Stages).
     - 13 cycles, limit 14
   * - Macro read (estimate)
     - 218 ps access in the typical-only Liberty of the SRAM models, with a
       10% derate, about 240 ps of the 688 ps left after uncertainty. This is
       the known hard path, together with the strip-long address fan-out in
       cycle 7 and the bank mux in cycle 10. The rest is for the wire to the
       column register and its setup.
     - about 448 ps left
   * - Macro power (estimate)
     - 20 x 5 + 2 x 2 + 4 x 1.5 + 4 mW, each macro accessed every cycle, on
       top of the figures in its Liberty.
     - 114 mW and more
   * - Flops and chains
     - The trial synthesis at 16 groups gives 27,812 flops, 5,632 of them in
       the location queues (16 x 32 x 11 bits). With chains of at most 1,000
       flops, ``NUM_CHAINS`` = 30 leaves at most 928 a chain.
     - 30 chains
