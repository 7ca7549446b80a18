=====================
Requena-FXS interface
=====================

Requena-FXS takes one beat a cycle from the PCS slice and gives one beat a
cycle to the MAC slice. A beat is 20 blocks of 66 bits. On the input it is a
calendar round of one FlexE instance, a single overhead block, or a
configuration command. On the output it is a released round with a client tag
on each block, or the response to a configuration command. Neither side can
stall the other, so all ports are valid-only. This document gives what you see
at the ports and in the registers. The *Requena-FXS specification* describes
how the block produces it.

Ports
=====

The ``in_`` and ``out_`` ports are timed on ``core_clk``, which runs on the
clock that the mode selects. ``rst_n``, ``rate_sel`` and ``test_mode`` are
asynchronous inputs, and the scan ports are timed on ``scan_clk``.

.. list-table::
   :header-rows: 1
   :widths: 16 8 10 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``in_valid``
     - in
     - 1
     - A beat is present.
   * - ``in_tag``
     - in
     - 4
     - Instance of a data or overhead beat. Ignored for a configuration beat,
       where it should be 0.
   * - ``in_oh``
     - in
     - 1
     - The beat holds one overhead block, in block 0.
   * - ``in_cfg``
     - in
     - 1
     - The beat is a configuration beat.
   * - ``in_data``
     - in
     - 1320
     - Block k at [66k+65:66k], with its sync header in [66k+65:66k+64] and
       its payload in [66k+63:66k].
   * - ``out_valid``
     - out
     - 1
     - A beat is present.
   * - ``out_resp``
     - out
     - 1
     - The beat is a configuration response.
   * - ``out_data``
     - out
     - 1320
     - Same block layout as ``in_data``.
   * - ``out_client``
     - out
     - 140
     - Client of block k at [7k+6:7k].
   * - ``clk_hi``
     - in
     - 1
     - 1.41 GHz clock (period 709 ps).
   * - ``clk_lo``
     - in
     - 1
     - 1.06 GHz clock (period 943 ps), asynchronous to ``clk_hi``.
   * - ``scan_clk``
     - in
     - 1
     - 200 MHz scan clock, asynchronous to both.
   * - ``rst_n``
     - in
     - 1
     - Asynchronous reset, active low.
   * - ``rate_sel``
     - in
     - 1
     - 0 selects ``clk_hi``, 1 selects ``clk_lo``. Changed only while drained.
   * - ``test_mode``
     - in
     - 1
     - 1 selects ``scan_clk``.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable.
   * - ``scan_in``
     - in
     - 30
     - Scan chain inputs, one a chain (parameter ``NUM_CHAINS``).
   * - ``scan_out``
     - out
     - 30
     - Scan chain outputs. Low until the chains are stitched.

``out_data`` and ``out_client`` are undefined in a cycle with ``out_valid``
low.

Beats
=====

Input beats
-----------

.. list-table::
   :header-rows: 1
   :widths: 11 9 9 71

   * - in_valid
     - in_cfg
     - in_oh
     - Beat
   * - 0
     - any
     - any
     - None.
   * - 1
     - 1
     - any
     - Configuration beat. The command is in block 0.
   * - 1
     - 0
     - 1
     - Overhead beat of instance ``in_tag``. Only block 0 is read.
   * - 1
     - 0
     - 0
     - Data beat, one calendar round of instance ``in_tag``.

A data beat of a disabled instance is discarded without output, but is
counted in DATA_ROUNDS. Overhead beats are checked for all instances, counted
in OH_BLOCKS and take no output slot. A block with an invalid sync header
(``2'b00`` or ``2'b11``) of a data or overhead beat is replaced by the error
block on entry. Configuration beats keep their blocks as they are. Beats
offered while the core is in reset are ignored.

Output beats
------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - out_valid
     - out_resp
     - Beat
   * - 0
     - any
     - None.
   * - 1
     - 0
     - Data beat, one released round of one instance.
   * - 1
     - 1
     - Response to a configuration beat.

In a data beat, block k keeps its payload and gets a header rebuilt as
``2'b01`` (data) or ``2'b10`` (control). ``out_client`` carries the client of
calendar slot k of row ``{instance, select}``, where the select is the
calendar that was in use when the round arrived. Block k is replaced by the
error block when the round arrived while its instance was failed, or when
slot k is unavailable. An instance is failed while it is out of frame lock,
while its group or PHY number does not match, and from a frame with a bad
CRC that arrives while STATUS shows CR different from C until the next frame
with a good CRC. The last case covers a dropped frame that may have carried
the new C, and it costs one frame of rounds. The error block is the 64b/66b
error control block, with header ``2'b10`` and payload ``64'h3C78_F1E3_C78F_1E1E`` (block type
``8'h1E`` below eight 7-bit error codes ``7'h1E``).
The client of an unavailable slot is ``7'h7F``.

The output carries no instance number. Rounds of one group leave in round
order, and within a round in member order (PHY_NUM ascending, then instance).
The order between groups is free. An unobstructed data beat leaves 13 cycles
after it was offered. The round that completes a group's alignment leaves one
cycle later, 14 cycles after it was offered when nothing else holds it.

Configuration
=============

Command
-------

The command sits in the payload of block 0. Headers are ignored, and so are
blocks 4 to 19. Blocks 1 to 3 are read by CAL_WRITE alone.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [63:60]
     - Opcode.
   * - [59:52]
     - Sequence number, echoed in the response.
   * - [51:48]
     - Instance.
   * - [47:40]
     - Register address for REG_WRITE and REG_READ. For CAL_WRITE and
       CAL_READ, bit 40 is the calendar select (0 for A, 1 for B) and bits
       [47:41] are ignored.
   * - [39:32]
     - Ignored.
   * - [31:0]
     - Write data of REG_WRITE, ignored by the other commands.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Opcode
     - Name
     - Action
   * - 0
     - NOP
     - None. Status 0.
   * - 1
     - REG_WRITE
     - Writes the register.
   * - 2
     - REG_READ
     - Reads the register.
   * - 3
     - CAL_WRITE
     - Writes calendar row ``{instance, select}``.
   * - 4
     - CAL_READ
     - Reads calendar row ``{instance, select}``.
   * - 5 to 15
     - none
     - None. Status 1.

A calendar row is carried in the 192-bit string {block 3 payload, block 2
payload, block 1 payload}, with block 1 payload in bits [63:0]. Slot s (0 to
19) is at bits [8s+7:8s], as an available bit above a 7-bit client. Bits 160
to 191 are ignored on a write and read as 0.

Registers
---------

Registers are per instance unless marked global, in which case the instance
field is ignored. Bits not listed are ignored on write and read as 0. All
registers reset to 0.

.. list-table::
   :header-rows: 1
   :widths: 9 14 17 60

   * - Address
     - Name
     - Access
     - Bits
   * - ``0x00``
     - CTRL
     - RW
     - [0] enable, [7:4] group id.
   * - ``0x01``
     - GROUP_NUM
     - RW
     - [19:0] expected FlexE group number.
   * - ``0x02``
     - PHY_NUM
     - RW
     - [7:0] expected PHY number, also the member's place in its group.
   * - ``0x10``
     - STATUS
     - RO, a read clears bits 7 to 9
     - [0] frame lock, [1] multiframe lock, [2] C, [3] CR, [4] CA, [5] group
       mismatch, [6] PHY mismatch, [7] cr_changed, [8] ca_changed, [9]
       switch_error, [10] aligned, [11] drained (global), [19:12] rounds
       stored for the instance and not yet granted for a read or a discard
       (0 to 32).
   * - ``0x11``
     - CRC_ERRORS
     - RO
     - [15:0] frames with a bad CRC while frame locked, saturating.
   * - ``0x12``
     - LOCK_LOSS
     - RO
     - [15:0] losses of frame lock, saturating.
   * - ``0x13``
     - FLUSHES
     - RO
     - [15:0] flushes of the group caused by an overflow at this instance, and
       misalignments of its group, saturating. A disable is not counted.
   * - ``0x14``
     - DATA_ROUNDS
     - RO
     - [31:0] data beats received with the instance's tag, enabled or not,
       wrapping.
   * - ``0x15``
     - OH_BLOCKS
     - RO
     - [13:0] overhead beats received with the instance's tag, wrapping.
   * - ``0x20``
     - DEFERRED
     - RO, global
     - [15:0] output bubbles from deferred reads, saturating.
   * - ``0x21``
     - BANK_PEAK
     - RO, global
     - [8:0] peak rows in use in bank 0, [24:16] in bank 1, since reset.

STATUS bit 9 (switch_error) is set by a change of C in a frame whose CA
differs from the new C, and by a change of C without a change of CA since the
previous change of C or since reset. A change of C that follows the
handshake therefore sets nothing, even when a bad CRC dropped the frame that
first announced the new CA. C changes in either case.

STATUS bit 10 is set while the instance is enabled and its group is aligned.
It reads 0 for a disabled instance, also when the group that its CTRL names
has members and is aligned. A disabled instance is not a member of that group,
its data beats are discarded, and enabling it sends the group back to
aligning, so the group's state tells nothing about the instance. The read
takes the enable in its cycle 4, so a read offered after a CTRL write that
disables the instance returns 0 in bit 10. The order between a read and a
change of the group's alignment is free.

Status
------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Status
     - Meaning
   * - 0
     - Done.
   * - 1
     - Bad opcode or address, or a write to a read-only register. Nothing
       changes.
   * - 2
     - Calendar row busy. A CAL_WRITE to a row that stored rounds will still
       read. The row is not written.
   * - 3
     - Bad value. A group id of NUM_GROUPS or more, a change of group id while
       the instance is enabled before and after the write, or any write to
       PHY_NUM while the instance is enabled. Nothing changes. You may enable
       an instance and set its group id in one write.

Response beat
-------------

Each configuration beat returns one response beat, 13 cycles after it was
offered. It has ``out_valid`` and ``out_resp`` at 1, ``out_client`` at 0, and
header ``2'b01`` on every block.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Block 0 payload
     - Field
   * - [63:60]
     - Opcode, echoed.
   * - [59:52]
     - Sequence number, echoed.
   * - [51:48]
     - Instance, echoed.
   * - [47:40]
     - Address field, echoed.
   * - [39:36]
     - Status.
   * - [35:32]
     - Zero.
   * - [31:0]
     - Read data of a REG_READ with status 0, else 0.

For a CAL_READ with status 0, blocks 1 to 3 carry the row in the layout of
CAL_WRITE. All other payload bits of the response are 0.

Ordering
========

This section gives the outcome wherever two requests meet on one register,
row, bank or port, or says that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A configuration write and data of the same instance
     - A register write takes effect between the beat offered before it and
       the beat offered after it. A data beat offered in the next cycle sees
       the new value, and one offered earlier does not. After a write that
       disables an instance, its data beats are discarded and its group is
       flushed. A write that enables an instance sends its group back to
       aligning, without a flush. A new GROUP_NUM or PHY_NUM changes the
       mismatch bits at the next accepted overhead frame.
   * - A register write and a read of the same register
     - The read returns the value written by every configuration beat offered
       before it.
   * - A read of DATA_ROUNDS or OH_BLOCKS and the beats it counts
     - The count includes every beat of the instance offered before the read
       and none offered after it.
   * - A read of FLUSHES and the overflow it counts
     - An overflow is counted for reads offered three cycles or more after the
       overflowing round, and not for reads offered one or two cycles after
       it. When a misalignment is counted depends on the other members, so
       that order is free.
   * - A STATUS read and a sticky event
     - An event carried by a beat offered before the read is reported and
       cleared. One carried by a later beat is kept for the next read, so no
       event is lost.
   * - A calendar write and a calendar read
     - A CAL_READ returns the row as written by every CAL_WRITE offered before
       it. A data round offered after a CAL_WRITE gets the new row. A round
       offered before it either has been granted already and got the old
       row, or makes the write busy.
   * - A CAL_WRITE to a busy row
     - Status 2 when a round of that instance and select was offered before
       the CAL_WRITE and has not yet been granted for a read or a discard. The
       row keeps its content,
       and the stored rounds leave with the tags they were stored under.
       Retry once they have been released.
   * - A write and a read on one bank
     - They never share a bank in one cycle. The write goes to the other
       bank, and when that bank is at its high-water mark the read waits
       (an output bubble counted in DEFERRED). No beat is lost either way.
   * - A flush and a release in flight
     - The member beats of the group that leave before the flush are a prefix,
       in release order, of what the group would have released without it.
       Where that prefix ends depends on the cycle, so this order is free.
       After it, nothing of the group leaves until the group is aligned again,
       no beat leaves twice, and no other group's beat is lost, changed or
       sent under the flushed group's tags. The rounds that a member held when
       the flush acted are discarded, and so are those of a disabled member,
       even when it is enabled again, in any group, before its discards end.
       The rounds held are those offered before the overflowing round or the
       disabling configuration beat. Rounds offered after it are aligned and
       released as usual.
   * - Two beats of one instance back to back
     - The second sees all updates made by the first (lock state, counters,
       fields and calendar select), at a distance of one cycle or more. The
       result is the same as for beats far apart.
   * - Two configuration beats back to back
     - Each takes effect in the order offered, and the responses leave in that
       order, one cycle apart.
   * - A response and data rounds on the output
     - The response leaves at its fixed latency (see Response beat), and
       released rounds take the other cycles.
   * - Releases of different groups on the output
     - The order between groups is free. The order within a group is fixed.
   * - An overflowing data round (an instance already holding 32 rounds)
     - The round is not stored, the group is flushed, and the instance's
       FLUSHES counter goes up by one. A round of the instance granted in the
       same cycle does not make room.
   * - A STATUS read and the drained bit
     - The bit leaves the read itself out, and shows drained only when no
       other beat is near the read. Send one read at a time and nothing
       else.
   * - A change of rate_sel or test_mode while not drained
     - Not allowed. The block keeps its registers and stored rounds without a
       short clock phase, but the ports are undefined during the switch. A
       beat offered then may be missed, and an output beat held while
       ``core_clk`` stops may be captured more than once by the MAC slice.
   * - Beats during and after reset
     - Beats offered while the core reset lasts are ignored and get no
       response. From the first cycle after it ends, every beat is accepted.
       ``out_valid`` and ``out_resp`` fall as soon as ``rst_n`` falls.

After reset all instances are disabled and out of lock, all registers and
counters read 0, and no round is stored. The calendar rows are not reset, so
write both rows of an instance before you enable it.
