===========================
Requena-FXS protocol models
===========================

Two Murphi models check the ordering rules that Requena-FXS depends on. The
deskew model follows the deskew and release pipeline cycle by cycle, with its
free-row maps, location queues, bank rules, flushes and the context bypass.
The calendar model follows the CR and CA handshake between the far-end
transmitter, this receiver and the host, message by message. Both are checked
with Rumur at the smallest size at which requests collide. What they found is
given under Findings, each counterexample as a sequence that the testbench can
replay, and the choices that the models had to make are listed at the end for
the *Requena-FXS specification*.

Running the models
==================

You run every model with ``make model``, which calls ``murphi/run.sh``, or
one run with ``murphi/run.sh NAME``. The runs take about 30 minutes one after
the other and are not part of continuous integration. Each run is a copy of
one model with a few constants changed. The script writes the copy into ``build/murphi/``, generates the
verifier with ``rumur --threads 2``, compiles it with ``cc -O2 -mcx16`` and runs
it for at most five minutes. It prints one line a run with the states
explored, the time and the outcome, and it keeps the log with any error trace
beside the verifier.

A run is as expected when it ends with no error, or when it stops at the
error named in its entry. The second kind keeps a finding or a disabled
design feature in view, so a change that hides the error makes the script
fail as well. A missing tool, a build error, the time limit or an output that
the script cannot read fails the run. The script exits non-zero when any run
is not as expected. ``MODEL_BUILD``, ``MODEL_THREADS`` and
``MODEL_TIME_LIMIT`` override the folder, the thread count and the limit.

Deskew model
============

The model is one rule that advances every register by one clock edge, with
the source's choice of the beat that enters. Cycles 0 to 2 only delay a beat,
so a beat enters cycle 3 with the context row that was read at the end of its
cycle 2. The read pipeline runs to cycle 10, where the row map clears the row.
Cycles 11 and 12 matter only to a flush, so only the flush runs keep them.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work in the model
   * - 3
     - Compare the instance with the beats in cycles 4 and 5 and select the
       context source (macro row, copy register now, or copy register in
       cycle 4).
   * - 4
     - Update the context and write it back, fill the copy register. Check
       overflow. Choose the bank by rule 1 against the read in cycle 7 or by
       rule 2 on the counts of this cycle, and take that bank's candidate
       row, also for a round that overflows. Search a new candidate in every
       bank that gave its candidate or holds none.
   * - 5
     - Push the location and write the bank row, or give the row back if the
       round overflowed. Register the flush of its group.
   * - 6
     - Act on a flush: no request from the group, discard counts from the
       rounds held now, engine back to aligning. Give the slot to a
       configuration beat, else by the flush order to a discard or to a read
       by rules 3 and 4 on the registered compares, then round robin over
       the engines. Clear the map row that an overflowing round gave back.
       Restart a misaligned engine and align engines from the heads and the
       discards of the cycle before.
   * - 7
     - Hold the granted entry, which is the read that rule 1 sees.
   * - 8
     - Present the address. A read and a write must never meet in one bank.
   * - 9
     - Take the data and check the round. The row leaves the bank count at
       the end of the cycle.
   * - 10
     - Clear the row in the map.
   * - 11, 12
     - Carry a read to the output register. A flush cancels the reads of its
       group in cycles 7 to 12, and the read leaving cycle 12 is checked.

Every cycle, the compares of the two row counts (rule 3) and of each count
with the high-water mark (rule 4) are registered for the next cycle. The
count of a bank holds the rows of its queue entries, of the write in cycle 5
and of the reads and discards in cycles 7 to 9. The map holds those rows, the
candidate, the row of cycle 10 and a row given back in cycle 6.

Size
----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Full size
     - Model
   * - Banks and rows a bank
     - 2 and 256
     - 2 and 5 (pattern runs 7, deskew_short_bank 3)
   * - High-water mark
     - 224
     - 2 (pattern runs 4, or 3)
   * - Instances and groups
     - 16 and 16
     - 3 in 2 groups, two in group 0 (PHY order 0, 1) and one in group 1
       (pattern runs use one group of three, PHY order 2, 0, 1)
   * - Location queue depth
     - 32
     - 3 (overflow runs 2)
   * - Legal rounds held by one instance
     - about 24
     - 2 (overflow runs 1)
   * - Legal rounds held by all instances
     - about 352
     - 3
   * - Legal skew between members
     - about 23 rounds
     - 1 round
   * - Input load
     - one round of an instance in 18 cycles, 88.6% of cycles
     - one round of an instance in 4 cycles, at most 3 data beats in 4
       cycles (1 in 2 in the configuration and overflow runs)
   * - Rounds a frame
     - 8 x 1,023
     - 3, each third round after a frame-start marker
   * - Round identity
     - round check, 5 bits
     - round number modulo 3

The size follows from the argument of the *Requena-FXS specification*
(Deskew storage, No-drop invariant), which has two parts that scale
differently.

The first part bounds the fuller bank. A read that rule 4 lets through was
tested against the count of the other bank one cycle old, and up to two
writes can be allocated to that bank after the count and before the write
that the read forces there. That bank thus takes at most HIGH_WATER + 2 rows. The search that found
the candidate for that write also had to pass over the previous candidate
and a row waiting in cycle 10 for its clear. The bank therefore needs
HIGH_WATER + 3 rows. These are pipeline cycles and not fractions of the bank,
so the margin does not shrink with the bank. The design leaves 32 rows above
its mark, and the model leaves the 3 rows that the argument needs, with
5 rows a bank. The run deskew_short_bank, with 3 rows and the same mark,
stops at a write into a full bank under legal traffic.

The second part bounds what legal traffic stores. Both banks at the mark
must hold more than legal traffic can, 448 rows against about 352 at full
size. The model's legal traffic holds at most 3 rounds, so 2 is the lowest
mark that keeps both banks at the mark out of its reach. The three reads in
flight come on top of this at the model's size and are negligible at full
size.

The legal source gives each instance one data round in 4 cycles at most, the
model's equivalent of 100G an instance, and otherwise chooses every beat
freely. It never lets an instance hold more than 2 rounds, stored or on their
way in cycles 3 to 5, nor all instances more than 3, and it keeps the members
of group 0 within one round of each other. Overflow runs let the members of
group 0 hold 2 rounds more than their bound and 1 more in total, and drift
2 rounds apart, until the first flush, and then send legal traffic again.
One round of skew needs a frame of at least 3 rounds, so that a group cannot
align on the wrong frame, and every combination of the three instances'
positions in their frames and the skew is a start state. To stay within five
minutes, the runs past the legal bounds start the members of group 0 at the
same position in their frames, and those of the other flush orders start
every instance at a frame start.

After every cycle the model renumbers the rows of each bank in the order in
which the queues, the write, the reads in flight and the candidates refer to
them, and the free rows follow. States that differ only in row numbers then
count once. The search still takes the lowest free row, as the design does.
No check and no decision depends on the number of a free row, and which
bank has a candidate depends on the count of its free rows only, so the
renumbering leaves out no behavior of the design's search. Together with the
spacing of one round an instance in 4 cycles, this brings the legal run down
to the figure in Results. Without them, the legal run with 5 rows a bank had
explored more than 11 million states when it reached the five-minute limit.

What the model proves is limited to this size. Imbalance between the banks
of the kind that review findings R1 and S1 describe needs many members
ahead and hundreds of rounds, and the deskew_no_rule4 run shows that at this
size the bank rules never need rule 4 to avoid a full bank. The testbench
covers the full size: the skew16 run (R1) and the bankcase run (S1) report
the peak rows of each bank and the deferred reads and require zero drops,
and the flush run covers flushes with the other instances at full load.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - How
   * - Every marked row has exactly one role
     - A row marked in the map is a queue entry, the write in cycle 5, a row
       given back in cycle 6, a read or discard in cycles 7 to 10, or a
       candidate, and exactly one of them. An unmarked row has none.
   * - No data of another round
     - The row read in cycle 8 must hold a round of the granted instance, and
       no free row is read.
   * - No round lost, duplicated or reordered
     - Within an alignment each member's rounds leave in sequence, members
       leave in PHY order, and under legal traffic the members of one
       released round carry the same round number. A read of a flushed group
       must not leave cycle 12.
   * - No write into a full bank
     - Error under legal traffic. Past the legal bounds the round is dropped.
   * - Single-port banks
     - A read and a write are never sampled in one bank at one edge.
   * - No loss under legal traffic
     - No overflow, and no realignment once a group has aligned.
   * - Progress
     - A group with a read request or a discard to take is served within
       5 cycles, under legal traffic and in the overflow runs.
   * - Context bypass
     - The round count and the frame-start flag that a data round reads in
       cycle 4 match what the source sent.

Covers show that a read was deferred by rule 4, that a write was sent to the
other bank by a read in flight, that a configuration beat took the slot from
a group with a request, that a group was flushed and a read cancelled, and
that both members of group 0 were released.

What it leaves out
------------------

- Cycles 0 to 2, and cycles 11 and 12 outside the flush runs.
- Payload, header bits, the failed bit and the calendar select (the calendar
  model covers the select).
- Enable and disable, membership changes, frame lock and CRC. Every overhead
  beat is an accepted frame-start marker, and a flush comes only from an
  overflow.
- The counters (FLUSHES, DEFERRED, BANK_PEAK).
- Row numbers, which are renumbered after every cycle (see Size).
- Data rounds of one instance closer than 4 cycles apart, except in
  deskew_no_bypass, which needs them.
- Configuration beats, except in one run, with one in flight at a time.

Calendar model
==============

The far end requests the other calendar by setting CR. The receiver applies
the fields of a frame at its position-2 block when the CRC is good and raises
cr_changed. The host reads STATUS, sees cr_changed and sends the acknowledge
(through its own transmit direction, a message in the model). The far end
then sets CA, announces it in at least one frame and switches C at the start
of a later frame. The line carries overhead blocks at positions 0, 1 and 2 and
one for positions 3 to 7, each followed by one data round that stands for the
1,023 behind it. A frame's CRC can be bad, which drops its fields.

A message that its receiver does not expect is an error. These are an
acknowledge that the far end did not ask for, a second acknowledge while one
is on its way, and a cr_changed, ca_changed, switch_error or calendar switch
that the host did not expect. The model also checks that every data round carries the
tags of the calendar that the far end filled it with, and that every request
completes (a liveness property, which Rumur proves here). With a rogue far end
that switches without an acknowledge or withdraws a request, it checks
instead that every such switch raises switch_error.

The far end's data rounds change calendar after a given overhead block of
the frame that first carries the new C. The specification does not say which
block, so the model runs both the CRC block (position 2, where the receiver
applies the fields) and the frame-start block (position 0).

The model's receiver follows the design, with three rules that the first
runs found missing (see Findings). CA_OF_SAME_FRAME compares a new C with the
CA of its own frame, FAIL_UNCERTAIN marks rounds failed after a dropped frame
while CR differs from C, and ARMED_SWITCH needs a change of CA since the last
switch. Each run that clears one of them must stop at the error that the rule
prevents.

It leaves out frame and multiframe lock, OMF, group and PHY mismatch, failed
instances, the deskew delay between tagging and release, the calendar rows'
contents and CAL_WRITE, and more than one instance.

Results
=======

The figures below were made with ``murphi/run.sh`` with two threads, two or
three runs at a time on a shared machine, from the deskew model that follows
the RTL's candidate rows, flush timing and flush order (AFTER_IDLE) and from
the calendar model after the calendar fix. deskew_overflow is the longest
run: with two threads and three runs beside two layout runs it reached the
time limit of 300 s, and alone with three threads
(``MODEL_THREADS=3 murphi/run.sh deskew_overflow``) it passed in 261 s. The
runs of READS_FIRST and RESERVED_SLOT were made before the flush order
changed and were not repeated, since only the default changed. Runs that end at an error stop at the first one found, and
with two threads that can differ between runs (deskew_no_bypass names either
the round count or the frame-start flag).

.. list-table::
   :header-rows: 1
   :widths: 30 12 8 50

   * - Run
     - States
     - Seconds
     - Outcome
   * - deskew_legal
     - 2,018,450
     - 161
     - pass
   * - deskew_legal_cfg
     - 1,871,233
     - 144
     - pass
   * - deskew_no_rule4
     - 1,824,896
     - 144
     - pass
   * - deskew_overflow
     - 5,792,349
     - 261
     - pass
   * - deskew_legal_wait4
     - 387,539
     - 24
     - group with work waits too long for the grant slot
   * - deskew_short_bank
     - 527,593
     - 30
     - write into a full bank under legal traffic
   * - deskew_pattern
     - 79
     - 0
     - pass
   * - deskew_pattern_no_rule4
     - 79
     - 0
     - pass
   * - deskew_pattern_low_water
     - 65
     - 0
     - overflow under legal traffic
   * - deskew_no_bypass
     - 1,397
     - 0
     - frame-start flag lost in the context bypass
   * - deskew_free_at_grant
     - 106,580
     - 4
     - read of a free row
   * - deskew_no_cancel
     - 822,191
     - 43
     - read of a flushed group left the pipeline
   * - deskew_reads_first
     - 1,969,300
     - 165
     - pass
   * - deskew_reads_first_wait4
     - 660,734
     - 46
     - group with work waits too long for the grant slot
   * - deskew_reads_first_overflow
     - 1,900,822
     - 125
     - pass
   * - deskew_discards_first
     - 1,291,802
     - 105
     - pass
   * - deskew_discards_first_overflow
     - 1,693,512
     - 110
     - pass
   * - deskew_reserved_slot
     - 2,541,280
     - 214
     - pass
   * - deskew_reserved_slot_overflow
     - 3,387,024
     - 218
     - pass
   * - calendar_clean_line
     - 332
     - 0
     - pass
   * - calendar_crc
     - 676
     - 0
     - pass
   * - calendar_rogue
     - 19,166
     - 0
     - pass
   * - calendar_crc_switch_frame
     - 106
     - 0
     - round tagged with a calendar that the far end does not use for it
   * - calendar_crc_ca_frame
     - 138
     - 0
     - switch_error in a switch that followed the handshake
   * - calendar_frame_start
     - 61
     - 0
     - round tagged with a calendar that the far end does not use for it
   * - calendar_stale_ca
     - 245
     - 0
     - switch without an acknowledge not flagged by switch_error

Findings
========

Bank rules at this size (review finding R1)
-------------------------------------------

Under legal traffic the bank that a write must use always had a candidate
row, with rule 4 and without it (deskew_no_rule4), and so did the
second-review bank pattern (deskew_pattern_no_rule4). Rule 4 defers reads
under legal traffic without losing rounds, and no group waits more than
4 cycles for the slot (deskew_legal, deskew_legal_wait4). The legal run with
4 rows a bank, run once by hand, explored the same 1,291,802 states as with
5, so legal traffic at this size never takes the fifth row and never reaches
the worst case of the argument under Size. The imbalance of the R1 case
cannot build up at this size, so the model does not replace the skew16 and
bankcase runs of the testbench at full size.

A bank needs three rows above its mark
--------------------------------------

With 3 rows a bank and the mark at 2, a write under legal traffic finds its
bank without a candidate (deskew_short_bank). Rule 2 compares the counts,
and the count of a bank leads its map by one cycle and its candidate by two.
In the trace, instance 1 and instance 0 of group 0 follow each other into
cycle 4 while bank 0 holds the row of a read in cycle 10 and the row of a
discard in cycle 9. The counts are even, so rule 2 sends the first round to
bank 0, which takes its last candidate and finds no other row. The second
round follows one cycle later. The count of bank 0 then shows 1 row of 3,
because the discard has left it, and rule 2 sends the round to bank 0 again,
whose search only now sees the row that cycle 10 cleared. At full size a
bank that rule 2 chooses holds at most half the rows in use, far below 254,
so this needs no change. In the model it is why the bank keeps rows above
the mark for the candidate and the row waiting for its clear.

High-water mark and total occupancy
-----------------------------------

Rule 4 defers every read that has a write behind it while both banks are at
or above the mark. The output then runs only in cycles without a data beat
in cycle 3, and the stored rounds grow until a member overflows. The pattern
run with the mark one row lower (3 of 7) shows it under legal traffic
(deskew_pattern_low_water). One group of three sends in a period of four
cycles, instance 0 first, then instance 1, instance 2 and an idle cycle. An
instance's slot carries an overhead marker instead of data before each third
round. Instances 0 and 1 start one round ahead of instance 2, which is first
in PHY order. A round of instance 2 overflows in the 65th cycle. With the
mark at 4 the pattern runs without loss (deskew_pattern). At full size this
needs 448 rows in use, against the 352 of the worst legal case. The
specification states the condition (Deskew storage, No-drop invariant), and
the skew16 and bankcase runs report the peak of each bank.

Discards go ahead of ready reads
--------------------------------

In the order of the first freeze (DISCARDS_FIRST), discards take the slot
before any read,
and rule 4 counts the rows of discards in flight. While one group aligns,
another group with a ready read waits 4 cycles under legal traffic
(deskew_legal_wait4), and no longer during an overflow (deskew_overflow). The
replay below has instances 0 and 1 in group 0 and instance 2 alone, group 0
starting one round into its frame and instance 2 at a frame start. It shows
one beat a cycle, where ``dN`` is a data round and ``ohN`` an overhead marker
of instance N, and ``-`` an idle cycle::

    d0 - - oh2 d2 d1 d0 - - - d1 d2 -

Instance 2 aligns in cycle 9. Group 0 discards its unflagged rounds in cycles
9 and 10, and rule 4 then defers instance 2 in cycles 11 and 12, because the
count of bank 0 still holds the two discarded rows. At full size a flush
discards every round its group holds, up to about 350, one a cycle and ahead
of every read, while the other groups go on receiving a round every 18 cycles
an instance. The flush run of the testbench showed the overflow that
follows on the RTL of the first freeze (review finding T2), and the order
was changed to AFTER_IDLE below.

Other flush orders
------------------

FLUSH_ORDER selects the order of discards and reads. AFTER_IDLE, the
default, follows the specification and the RTL since the fix of T2.
DISCARDS_FIRST is the order of the first freeze, and the other settings were
candidates for the change.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Setting
     - Order
     - Result
   * - READS_FIRST
     - A granted read goes ahead, and a discard takes a slot that no read
       takes, round robin over the instances.
     - Pass, legal (deskew_reads_first) and past the legal bounds
       (deskew_reads_first_overflow). A group still waits 4 cycles
       (deskew_reads_first_wait4).
   * - AFTER_IDLE (RTL)
     - A discard takes the slot, round robin over the instances, only in a
       cycle after one in which no engine had a read request.
     - Pass, legal (deskew_legal, deskew_legal_cfg, deskew_no_rule4) and
       past the legal bounds (deskew_overflow).
   * - DISCARDS_FIRST
     - Any pending discard takes the slot, lowest instance first.
     - Pass, legal (deskew_discards_first) and past the legal bounds
       (deskew_discards_first_overflow). A group waits 4 cycles
       (deskew_legal_wait4).
   * - RESERVED_SLOT
     - One cycle in READ_PERIOD (2 in the runs) is kept for reads, with
       discards taking a slot that no read takes. The other cycles follow
       DISCARDS_FIRST.
     - Pass, legal (deskew_reserved_slot) and past the legal bounds
       (deskew_reserved_slot_overflow).

With READS_FIRST a group still waits 4 cycles under legal traffic
(deskew_reads_first_wait4), now behind reads and not behind discards. Group 0
and instance 2 become ready in the same cycle, rule 3 gives group 0's two
reads from the fuller bank 0 the next two slots, and rule 4 then defers the
read of instance 2 from bank 1 for two cycles while bank 0 is at the mark::

    oh2 d0 d2 - oh0 oh1 d0 d1 d2 - - - - d0 d1 -

At this size a group holds at most 2 rounds, so no order can show the loss of
T2, which needs more than about 155 discards in a row. The model checks only
that each order keeps the rows, the data and the release order right and
bounds the wait for the slot. The choice between them rests on the flush run
of the testbench at full size.

Calendar tags after a frame with a CRC error
--------------------------------------------

If the frame that first carries the new C has a bad CRC, a receiver that
keeps the old C for a whole frame gives the old calendar's client tags to the
rounds that the far end already fills from the new one
(calendar_crc_switch_frame). To replay it, the far end sends a frame with
C = 0, CR = 1, CA = 0 and a good CRC, the host reads STATUS (cr_changed,
CR = 1) and acknowledges, the far end sends a frame with C = 0, CR = 1, CA = 1
and then switches with a frame C = 1, CR = 1, CA = 1 whose CRC is bad. The
rounds after its position-2 block leave with the tags of calendar A. The
design now marks the instance failed after a dropped frame while CR differs
from C, until the next accepted frame, so those rounds leave as error blocks
(calendar_crc passes). The testbench replays the sequence in the calswitch
run and checks every round against the calendar that the far end filled it
from.

switch_error in a legal switch
------------------------------

A receiver that compares a new C with the CA accepted before its frame
raises switch_error in a legal switch when the one frame that announces the
new CA has a bad CRC, because the next frame brings C and CA together
(calendar_crc_ca_frame). To replay it, repeat the sequence above with the bad
CRC on the frame C = 0, CR = 1, CA = 1 and a good CRC on the frame C = 1,
CR = 1, CA = 1. The design now compares the new C with the CA of the same
frame (calendar_crc passes), and the calswitch run of the testbench replays
it.

Far-end switch point
--------------------

If the far end's data changes calendar right after the frame-start block,
the rounds before the position-2 block get the old tags on a clean line
(calendar_frame_start). Only a switch after the CRC block matches a receiver
that applies the fields there. The specification now states this as the
design's rule for the far end, and the receiver is unchanged. The calswitch
run checks a far end that follows the rule, and it fails with
``+test=calswitchpoint +switch_point=0``, which moves the far end's switch to
the frame start.

A stale CA allows a switch back
-------------------------------

CA keeps its last value, so a far end that switched to B without an
acknowledge (switch_error is raised) could switch back to A with no error,
because CA still held A from an old handshake (calendar_stale_ca). To replay
it, send a frame C = 1, CR = 1, CA = 0 with a good CRC, then C = 0, CR = 0,
CA = 0, both with good CRCs. The design now also needs a change of CA since
the last switch (calendar_rogue passes), and the calswitch run replays the
sequence, followed by two legal switches.

Checks seen to fail
-------------------

Each design feature that a check depends on was switched off once, or the
margin that it needs was cut, and the check stopped the run:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - Feature switched off
     - Error
   * - deskew_no_bypass
     - context bypass
     - round count or frame-start flag lost in the context bypass
   * - deskew_free_at_grant
     - row freed at the grant instead of cycles 9 and 10
     - read of a free row
   * - deskew_no_cancel
     - cancel of reads in flight at a flush
     - read of a flushed group left the pipeline
   * - deskew_short_bank
     - three rows above the mark, cut to one
     - write into a full bank under legal traffic
   * - deskew_pattern_low_water
     - mark of 4 rows in the pattern, lowered to 3
     - overflow under legal traffic
   * - deskew_legal_wait4
     - wait bound of 5 cycles, lowered to 4
     - group with work waits too long for the grant slot
   * - calendar_crc_switch_frame
     - FAIL_UNCERTAIN
     - round tagged with a calendar that the far end does not use for it
   * - calendar_crc_ca_frame
     - CA_OF_SAME_FRAME
     - switch_error in a switch that followed the handshake
   * - calendar_stale_ca
     - ARMED_SWITCH
     - switch without an acknowledge not flagged by switch_error

Choices the models made
=======================

The deskew model follows the RTL where the specification gives less detail,
in these points:

- Each bank holds one candidate row, the lowest free row at its last search.
  A search is made in a cycle that takes the candidate or in which none is
  held, and its result is ready in the next cycle. A data round takes the
  candidate of its bank in cycle 4 even when it overflows, and gives the row
  back in cycle 5.
- The count of a bank holds a row from cycle 5 to cycle 9 of its round, and
  the map from its search to cycle 10 (cycle 6 for a row given back). Rule 2
  compares the counts of the allocation cycle. Rules 3 and 4 read compares
  registered from the counts of the cycle before.
- Rule 4 blocks every read of a bank at once. The slot goes to the reads of
  bank X when the other bank is blocked, or X is the fuller bank and has a
  read request, or the other bank is fuller and has none. With equal counts
  and no bank blocked, it goes to any request. Round robin starts above the
  engine that was last granted a read.
- A discard reads no bank, so it does not steer the write of rule 1, but its
  row stays in the count until cycle 9.
- The overflow check in cycle 4 counts the instance's round in cycle 5 and a
  round granted in the same cycle.
- A flush acts in cycle 6 of the overflowing round. The group makes no read
  request in that cycle, each member's discard count is the rounds it holds
  then (less one if it discards in that cycle), and the group's reads in
  cycles 7 to 12 are cancelled. A cancelled read still presents its address
  in cycle 8 and frees its row.
- A member discards an unflagged head only while its engine was aligning in
  the cycle before, so a group that restarts begins its discards one cycle
  later.
- An engine aligns at the end of a cycle in which every member has a flagged
  head, no discard count is left and no member discarded in the cycle
  before, and it asks for a read from the next cycle. A misaligned group
  restarts whatever the arbiter does, and reads granted earlier leave
  normally.
- Only data and overhead beats write the context back and take part in the
  bypass compare.

The calendar model chose as follows where the specification was silent when
it was written.

- The host acknowledges by one value. A legal far end switches only in a frame
  after one that carried the new CA.
- A change of CA arms a switch, also in the switching frame itself, and a
  switch disarms it. Reset leaves it disarmed.
- The accepted C changes even when the switch raises switch_error.
