=========================
Requena-FXS design review
=========================

Before design work, the plan of Requena-FXS was read against the
requirements, case by case. Concrete cases were worked through it (bank
filling, reset, calendar switches, back-to-back beats, port budgets and
clock phases), and only faults that could be shown with a failing case were
kept. These are R1 to R10. The plan as fixed was then read again in the same
way, which gave S1 to S3. Each finding led to a change before RTL, and the
*Requena-FXS specification* describes the result. L1 to L7 are faults that
the layout trials showed later, kept here in the same form with the change
that followed each. C1 to C4 are limits of the calendar switch that the
calendar model of the *Requena-FXS protocol models* found, fixed in the RTL
after the freeze. T1 and T2 are faults that the testbench showed after the
RTL freeze.

F1 to F6 and V1 to V4 come from a reading of release 1.1 against its own
records, made before the clock distribution of release 1.2 was planned. The
plan for the new mux chain and trunk was then read by one reviewer with only
the requirements, this specification and the plan, which gave P1 to P9. The
covering runs are in the run record *Clock distribution rounds of release
1.2*.

Runs of the main testbench are named by its ``test=`` argument, and runs of
the clock and reset simulation by their own names.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One group of sixteen, fifteen members about 290 ns ahead. Lowest-row
       allocation put all members' oldest rounds in bank 0. Releases in PHY
       order then read bank 0 and wrote bank 1 until it filled, and the rule
       that a full bank may only be read blocked the next head in bank 0. The
       members passed 32 rounds and the group was flushed within the legal
       skew.
     - high
     - Writes without a read go to the emptier bank, the arbiter prefers
       reads from the fuller bank, and a read waits only when the other bank
       cannot take the write. The full-bank rule was dropped. Rule 4 was
       tightened again after S1.
     - Deskew model runs deskew_legal, deskew_no_rule4 and
       deskew_short_bank, at reduced size. test=skew16, with peak rows,
       deferred reads and zero drops.
   * - R2
     - rst_n falls in HI while out_valid is high. core_clk stops, and the
       synchronously reset core holds out_valid high with frozen data for the
       whole reset. Had one mux side reset to on instead, the restart would
       have made a runt phase and captured the first beats on the wrong
       clock.
     - high
     - Both mux enables reset to off. out_valid and out_resp are gated by a
       reset synchronizer of their own, which rst_n asserts at once and which
       releases with the core reset, two core_clk cycles after the clock runs
       again.
     - test=reset, in hi and lo, in mid-traffic and with a beat in the first
       cycle after the reset. ``make function-sim`` (resetalone, resetfirst,
       resetmin), with the phase at ``core_clk`` checked at every reset.
   * - R3
     - Calendar switch from A to B while a member is 300 ns behind. A round's
       calendar select was only in the meta macro, which is read a cycle after
       the calendar address is needed, so stored A rounds left with B's
       client tags. The frame-start flag needed for alignment had the same
       fault.
     - high
     - The location queue entry holds the calendar select and the
       frame-start flag beside bank and row (11 bits).
     - test=calswitch, tags checked on every block around the switch.
       test=skew16 for alignment by the flags.
   * - R4
     - Instances in the order A B C A. The fourth beat's context read was
       sampled on the same edge as the first beat's write and returned the
       old row, because the bypass covered two beats only. The same count
       made the pipeline 14 cycles long, not 13.
     - high
     - One cycle convention. The write-back is sampled at the end of cycle 4
       with a copy register, so two updates are in flight at any compare. The
       pipeline was recounted to 13 cycles.
     - test=backtoback, distances 1 to 4 with lock, CRC and CR/CA state
       checked, and the 13-cycle check on an unloaded beat.
   * - R5
     - A single instance in its own group. With readiness, grant and pop in
       three stages, one round could be granted three times before its
       occupancy fell. Waiting for the pop gave one grant in three cycles,
       9.4 G blocks/s against 25.
     - high
     - Readiness, grant and occupancy decrement in one cycle, with the head
       lookup after it.
     - test=backtoback, whose single-member group at full input rate must
       release at least 500 rounds in 600 cycles, each in exactly 13 cycles,
       with no duplicate. Deskew model run deskew_legal, at reduced size.
   * - R6
     - Sixteen instances at full load and a configuration beat. Its response
       met a released data beat at the output register, and its calendar
       write met that beat's calendar read on the single-port macro. One of
       them was lost.
     - high
     - A configuration beat takes the release grant itself, which reserves
       its output slot and its calendar-port cycle. It makes at most one row
       write and returns one response.
     - test=cfgsat, with the calendar read back.
   * - R7
     - A flush or a member's disable while its group releases. Rows freed at
       once were reallocated and written before the reads already granted had
       read them, so another instance's data left under the flushed member's
       tags.
     - medium
     - A flush cancels the group's reads in cycles 7 to 12 when it acts, one
       cycle after its event. Their rows leave the bank count in cycle 9 and
       the row map in cycle 10, after the cancelled reads have passed the
       macro read.
     - test=flush, with other instances at full load. Deskew model runs
       deskew_overflow and deskew_no_cancel, at reduced size.
   * - R8
     - The throughput figure counted data beats out. Overhead beats are
       checked and not stored, so a correct stream could never reach the
       target.
     - medium
     - The figure counts beats accepted at the input and later found at the
       output or seen to take effect, over a window in which the stored
       backlog does not grow. A dropped beat fails the run.
     - test=workload.
   * - R9
     - Output ports in HI. Launched after up to 450 ps of insertion and about
       115 ps of clock-to-output at SS, they missed their budget by about
       230 ps. Input hold with the 20 ps minimum failed against any
       insertion.
     - high
     - Port delays count from the mean clock arrival at the port registers,
       because the PCS and MAC slices match this block's insertion.
     - Sign-off timing in hi and lo (port budgets, setup and hold at the
       ports).
   * - R10
     - Half of the 709.2 ps period is 354.6 ps, 4.6 ps above the 350 ps
       minimum phase. An OR2 combine loses 7.4 ps of low phase at SS, so two
       muxes leave about 342 ps.
     - medium
     - Combine stages and clock buffers with matched rise and fall delays at
       their load. The PLL's 50% duty cycle is stated as an input
       assumption.
     - ``make clock-report`` (``scripts/clock_report.tcl``), both phases at
       every core_clk sink and corner, hi and lo. ``make function-sim``
       (clockswitch, resettransfer) for the switching, and ``make
       switch-sdf`` on the routed netlist. Open: every stock tree tried up to
       run 19 spread the high phase over 11 to 14 ps between sinks, and run
       19 gave 339.1 ps low in hi at SS (*Clock tree rounds of run 19*).
       The designed trunk of run 20 meets both phases at every sink at
       every corner in hi and lo (350.6 ps low in hi at SS, ``make
       clock-report``), but its first stage of the clock's polarity reads
       347.0 ps high at SS in ``make switch-sdf`` and some taps 349.1 ps,
       and no pair of its levels meets 0.3 ps of distortion (*Clock trunk
       rounds*).
   * - S1
     - Under the rules of R1, one group with beats in slots 1 to 16 of each
       18-cycle period, two members 22 rounds behind and a PHY order by slot.
       Worked cycle by cycle, bank 1 would need 299 rows of 256, so beats
       are lost within the legal skew.
     - high
     - Rule 4 with a high-water mark. A read is not granted when the write
       against it would enter a bank holding 224 rows or more, by the counts
       of the cycle before. The fuller bank takes a write only past that
       test, so it holds at most 227 rows.
     - test=bankcase, with peak rows, deferred reads and zero drops. Deskew
       model runs deskew_pattern and deskew_pattern_low_water, at reduced
       size.
   * - S2
     - A calendar row is rewritten while rounds with that select are still
       stored. Those rounds leave with the new client tags.
     - medium
     - A CAL_WRITE to a row that stored rounds will still read is refused
       with status 2.
     - test=config, which rewrites the row of a member whose group waits for
       a stopped member and expects status 2, and rewrites the unused row
       with status 0.
   * - S3
     - Traffic is stopped for a rate switch, but a skewed group does not
       drain, because the rounds of its leading members wait for the slowest
       one. They stay stored across the switch.
     - medium
     - A drained bit in STATUS. rate_sel is changed only while drained, after
       every instance is disabled, and the groups realign when the instances
       are enabled again.
     - test=rateswitch, which stops the traffic, sees drained low while
       instances are enabled, disables them, reads STATUS until drained, then
       switches hi to lo to hi and into and out of shift with traffic
       restarted after each switch.
   * - L1
     - The test mux combine ended in an inverter that drove the clock tree.
       The layout flow copied it out to every register and clock gate that
       it drove, 11,744 copies in a routed trial, whose slews of up to
       638 ps cut the high phase at core_clk to 280 ps at SS in hi.
     - high
     - The test mux combines with an inverter on each input and a NAND2, so
       no inverter drives the tree. The rate mux keeps its NOR2 and inverter
       pair, which costs less of the phase margin.
     - ``make clock-report``, phases and clock slew at SS. Run record *Clock
       tree rounds*.
   * - L2
     - A macro clock pin loads about 25 fF, as much as fifty flops. Hung on
       the leaf nets of the tree, the pins slowed their leaves, and one leaf
       with four macro pins had 195 ps of slew.
     - medium
     - The macro clock pins leave the core clock before the tree is built,
       and each is driven afterwards by a copy of the leaf buffer of its
       nearest flop, placed at the pin.
     - ``make clock-report``, skew, insertion and slew with the macro pins as
       sinks. Run record *Clock tree rounds*.
   * - L3
     - The placed layout missed setup in hi at SS by 124.8 ps over 125
       endpoints with ideal clocks. The placer's own buffers drove the long
       nets across the strip with weak cells.
     - medium
     - A setup repair on the placed layout after the placer's buffering
       (``flow/place_repair.tcl``).
     - ``make place-timing``. Run record *Setup repair at placement*.
   * - L4
     - The release of a beat, a 16-to-1 flush cancel behind the last
       pipeline register, enabled the clock gates of all ten output lane
       pairs across the strip. The gates sit near the root of the tree, so
       their enable check lost about 300 ps of skew, and it missed by
       30.1 ps at SS in hi (run 8).
     - high
     - The cancel is taken one cycle earlier, from the flush of the cycle
       before and the flush being raised, and the release leaves a register.
     - signoff slack in every mode; test=flush and test=workload for the
       unchanged behaviour; the equivalence checks of the final netlist.
   * - L5
     - The tree builder placed the clock muxes' own synchronizers about
       500 ps down the core's tree, to balance them with the registers
       behind the muxes, while the clock gates that they enable stayed at
       the port. The rate mux's gate missed its enable check by 1.8 ps in
       shift (run 8).
     - medium
     - After the tree, every clock pin in the clock unit is connected to its
       source clock again and the tree buffers left without loads are
       removed (``flow/post_cts.tcl``). The clock unit's gates are kept as
       the RTL places them (``flow/post_floorplan.tcl``).
     - signoff slack and clocks in every mode.
   * - L6
     - The two meta memories were stacked without a gap, and a wire to the
       pins of the lower one broke M4 spacing to the upper one, the one
       router violation of runs 5 to 10.
     - low
     - Four rows between the two macros (``flow/macros.tcl``).
     - signoff routing and drc.
   * - L7
     - The IR drop in run 8 was 15.2% on VDD and 17.3% on VSS, worst at the
       context memories, whose current the analysis draws through one M4
       to M5 via above each macro, against 3%.
     - high
     - M5 straps of 0.216 um, a grid of their own for the context,
       calendar and meta macros, M8 and M9 at half the pitch, and each feed
       site modelled over 16 um of its strap on a 40 um grid.
     - signoff ir: 2.61% on VDD and 2.58% on VSS on run 19.
   * - C1
     - The frame that first carries the new C has a bad CRC. The receiver
       kept the old C for one more frame while the far end already filled its
       rounds from the new calendar, so those rounds left with the old
       calendar's client tags.
     - high
     - A bad CRC while the accepted CR differs from the accepted C makes the
       calendar unsure, and the instance is failed until the next accepted
       frame, so those rounds leave as error blocks.
     - test=calcrcswitch. Calendar model runs calendar_crc and
       calendar_crc_switch_frame.
   * - C2
     - The only frame that announces the new CA has a bad CRC. The next
       frame brings C and CA together, and the compare with the CA accepted
       before it raised switch_error in a legal switch.
     - medium
     - The new C is compared with the CA of the same frame.
     - test=calcrcca. Calendar model runs calendar_crc and
       calendar_crc_ca_frame.
   * - C3
     - A far end that switches its data at the frame start gets the old tags
       on the rounds before the position-2 block, on a clean line. The
       specification did not give the far end's switch point.
     - medium
     - The specification states the rule. The far end switches its data
       after the position-2 block of the frame that first carries the new
       C, where the receiver applies the fields. No RTL change.
     - test=calswitchpoint (fails with +switch_point=0). Calendar model run
       calendar_frame_start.
   * - C4
     - A far end switches to B without an acknowledge (switch_error), then
       back to A. CA still named A from an old handshake, so the switch back
       raised nothing.
     - medium
     - A switch also needs a change of the accepted CA since the last
       switch, otherwise it raises switch_error.
     - test=calstaleca. Calendar model runs calendar_rogue and
       calendar_stale_ca.
   * - T1
     - STATUS of a disabled instance whose CTRL names an aligned group with
       members. The specification left bit 10 open there and the testbench
       did not judge it. Instance 8, disabled with group id 2, read bit 10 as
       1 while instance 12 alone kept group 2 aligned.
     - low
     - Bit 10 reads 0 for a disabled instance (*Requena-FXS interface*,
       Registers), and the configuration unit gates it with the enable.
     - test=flush, which reads both instances and fails on the old RTL.
   * - T2
     - A group of fourteen with thirteen members 300 ns ahead of the last one
       holds 273 rounds in the testbench. Disabling the last member flushes
       them one a cycle, ahead of every read, and the leader of a group of two
       beside it, holding 21 of its 32 rounds, overflows 240 cycles later.
       Members 7 to 12 of the flushing group overflow too, because discards
       go lowest instance first.
     - high
     - Ready reads take the slot ahead of discards, and a discard goes only
       in a cycle in which no engine requests a read, read from the engine
       request registers. Discards are taken round robin over the
       instances. No ready read then waits for a discard, and each member of
       a flushing group discards at least once in 18 cycles while the split
       leaves at least as many slots as discarding members (*Requena-FXS
       specification*, Arbiter). The read grant no longer depends on the
       pending discards, so synthesis timing of the grant path improved
       (run record *Flush against legal skew*).
     - test=flush, whose phase *flush against skew* drives the worst split
       and fails on the frozen RTL with 104 overflows. Deskew model runs of
       each flush order, which check the order but are too small to show the
       loss.
   * - F1
     - Run 20 at SS in hi: core_clk reads 350.0 ps of high phase, the
       trunk's first inverter pair shortens it by 3.6 ps to 346.4 ps at the
       centre pair, and the later levels and trees lengthen it again by up to
       11.7 ps at the sinks. The first pair corrects the mean at the root.
     - high
     - The test mux moves to the centre of the core beside the trunk's first
       pair, so no wire lies between the two inverters of that pair, and the
       phase is budgeted stage by stage from the clock port (*Requena-FXS
       specification*, Duty-cycle budget).
     - ``make stage-table`` on the routed layout at SS, TT and FF in hi and
       lo, part of ``make signoff`` (*Clock distribution rounds of release
       1.2*).
   * - F2
     - The mux chain costs 100.4 ps of the 450 ps insertion delay at SS on
       run 20 before the trunk starts.
     - medium
     - The mux chain is a part of the stage table and of the insertion
       figure, and its cells are sized with the rest of the clock path.
     - ``make stage-table``, ``make clock-report``.
   * - F3
     - Run 20: insertion delay 448.4 ps at SS (1.6 ps under the limit), setup
       +9.8 ps in hi at SS against +39.9 ps on run 19 with the same RTL.
     - medium
     - Goals of at most 430 ps and at least +25 ps, with the worst path's
       launch and capture clock arrivals read before any change; the size
       search charges insertion delay and skew over their caps.
     - Sign-off run of the release layout, ``make clock-report``.
   * - F4
     - Clock power on the linecard load: 32.0 mW in hi and 27.0 mW in lo on
       run 20, against 25.6 and 21.5 mW on run 19.
     - low
     - Goal of run 19's figures; gate copies, trunk width and padding are
       removed only where measured.
     - ``make power`` on the release layout.
   * - F5
     - The project's own equivalence proof of the final netlist ends without
       an answer since the clock gates were copied.
     - medium
     - The checker pairs clock gates as registers, and a copy has no
       partner in the RTL. ``make equiv`` now merges each copy's registers
       back onto the gate that clocks them, proves that merge against the
       final netlist, and then proves the merged netlist against the RTL
       (*Tools*, Equivalence).
     - ``make equiv`` on the release layout, ``make equiv-inject``,
       ``make equiv-copy-case``.
   * - F6
     - The checks that close the phase rows do not see every stage. On run
       20 ``make clock-report`` reads only the sinks; the taps' 349.1 ps
       came from the trunk table on the placed database at SS and FF with
       the routed parasitics given by hand, outside ``make signoff``. The
       switching simulation probes core_clk, one root stage and four sinks
       picked by arrival, not those with the least phase, and finds
       core_clk by the combine's instance name.
     - medium
     - ``make stage-table`` times every stage from the clock ports to the
       extreme and shortest-phase pins below each tap on the routed layout
       with each corner's extracted parasitics, at SS, TT and FF in hi and
       lo, fails under 350 ps, and is part of ``make signoff``. The
       switching simulation finds core_clk by its clock cone and probes
       every stage of core_clk's polarity to the lowest and highest tap,
       those taps and the sinks with the least high and low phase from the
       stage tables and the clock report.
     - ``make stage-table`` and ``make switch-sdf`` in the one-piece ``make
       signoff`` of release 1.2 (both fail at SS on the open rows),
       ``make switch-sdf-inject`` (nine planted faults caught).
   * - V1
     - One mean correction at the taps: the lowest tap reads 349.06 ps and the
       sink with the least low phase 350.60 ps, 9.34 ps apart against a
       window of 9.2 ps.
     - high
     - Each tap, the mux chain and the tree cells on the extreme paths are
       sized from the routed layout's phases of all sinks at SS, TT and FF
       together (``make clock-sizes``).
     - ``make stage-table``.
   * - V2
     - The checks that close the phase rows did not measure the taps.
     - high
     - The stage table times every stage from the port to the highest,
       lowest and shortest-phase pin below each tap, on the routed layout,
       and fails below 350 ps in either phase.
     - ``make stage-table`` and its tests in ``make script-tests``.
   * - V3
     - Inverter pairs as a phase correction give 0.8 to 1.5 ps for 18 ps of
       delay at SS.
     - medium
     - Corrections are made by the sizes of existing cells, and the size
       search charges any insertion delay over its cap.
     - ``make clock-sizes``, ``make clock-report``.
   * - V4
     - The switching probes found core_clk by an instance name and picked
       sinks by arrival.
     - medium
     - core_clk is found by its clock cone, and the probes are every mux
       chain node, every polarity stage to the lowest and highest tap of
       the three corners' stage tables, those taps and the least-margin
       sinks.
     - ``make switch-sdf``, ``make switch-sdf-inject``, probe tests in
       ``make script-tests``.
   * - P1
     - The 1.2 plan's budget did not add up at its lower end: core_clk at
       351.5 ps with three trunk pairs at -0.5 ps each puts the taps at
       350.0 ps, and one balancing pair at -1.5 ps takes a tap to 348.5 ps.
     - high
     - The phase is judged as a sum along each path from the port to every
       sink, in the stage table, and the sizes are searched against that
       sum at all corners together instead of by a window per part.
     - ``make stage-table``, ``make clock-sizes``.
   * - P2
     - The upper end did not close either: a tap whose tree lengthens the
       high phase by up to 8.7 ps must sit at 349.4 ps for its sinks to stay
       under 358.1 ps, and resizing the tap inverter alone cannot cut the
       tree's own lengthening.
     - high
     - The trees aim at a 45 ps slew, and the size search includes the tree
       buffers and clock gates on each tap's extreme paths, judged with
       every core_clk sink on the routed wires.
     - ``make stage-table``, *Clock distribution rounds of release 1.2*.
   * - P3
     - One size for each trunk level cannot reach the pair windows: the
       pairs of one level spread by 1.6 to 3.7 ps between instances.
     - high
     - Every trunk inverter is sized on its own by the search.
     - ``make clock-sizes``, ``make stage-table``.
   * - P4
     - Moving the third trunk level inward along its arm leaves the inner
       fourth-level inverter 35 um from it and the outer one 107 um, about
       +2.7 ps of pair residual on eight taps.
     - medium
     - The third level stays at its fork in every round. Moving the first
       level half way to the centre pair instead (run 21a) put 30 um of wire
       on the test mux NAND2 and cut core_clk's high phase by 10 ps, so that
       move was dropped too.
     - Runs 21a to 21h in *Clock distribution rounds of release 1.2*.
   * - P5
     - Cutting only the latest taps leaves the balanced taps near 448 ps, so
       the 430 ps goal is missed, and a tap correction after balancing moves
       the skew.
     - medium
     - The size search charges insertion delay at SS over 440 ps and skew
       over 48 ps; balancing runs before the sizes are applied.
     - ``make clock-report``.
   * - P6
     - Sinks in opposite halves share the tree only down to the first trunk
       level, so the derates cost about 33 ps of hold and setup on paths
       between them, and delaying a whole capture tap for setup takes hold
       from every path into it.
     - medium
     - No tap is delayed for setup. Hold is judged in every mode by the
       sign-off run, with the flow's 15 ps hold margin.
     - Sign-off run of the release layout, hi, lo, shift and capture.
   * - P7
     - The stage table listed only the highest and lowest sink below each
       tap, so a clock gate output at 349.6 ps between them could go unseen,
       and a sink above 359.2 ps passed.
     - medium
     - The table also follows the path to the pin with the shortest phase
       below each tap, and judges both phases of every pin.
     - ``make stage-table`` and its tests in ``make script-tests``.
   * - P8
     - The mux chain resize was chosen at SS only and at the old load of
       core_clk.
     - low
     - The chain cells are searched with the trunk at SS, TT and FF on the
       routed layout.
     - ``make clock-sizes``.
   * - P9
     - The switching simulation did not probe the inverted mux nodes, and a
       glitch narrower than a cell delay is swallowed by the simulator's
       inertial delays.
     - low
     - Every mux chain node is probed, the clock network's SDF paths get
       zero pulse limits, and a planted 7.7 ps glitch at core_clk is caught.
     - ``make switch-sdf``, ``make switch-sdf-inject`` (combine_glitch).
