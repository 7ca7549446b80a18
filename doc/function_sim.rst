=======================================
Requena-FXS clock and reset simulation
=======================================

``core_clk`` comes from two glitch-free muxes in series, and ``rst_n`` is
released through a synchronizer in each of the four clock domains. A second
self-checking testbench, ``fxs_clock_reset_tb`` in ``tb/``, checks the clock
unit and the resets against the *Requena-FXS specification* (sections Clock
muxes and Resets) while traffic runs through the whole block. It drives the
ports as the main testbench does and reuses its stream builders, reference
model and scoreboard, so every output beat is still compared with the model.

Running the simulation
======================

You run everything with ``make function-sim``. It runs the five runs below
once each and ``resetrandom`` from three start modes with three random seeds,
writes each log to ``build/function/<run>.log``, prints every ``RESULT`` line
and fails when any run fails. A run passes only if the simulator exits 0
within its time-out, the log holds ``BENCH PASS`` and no ``BENCH FAIL``. An
unknown run name, a hang (the watchdog) or an assertion of the RTL fails the
run. All runs take about 20 seconds on two threads. The simulator's command
line is in ``tools/function.mk``, and a run is chosen with ``+test=NAME``.

How the testbench sees the clock
================================

The testbench probes ``core_clk`` at the output of the clock unit and counts a
cycle at each of its falling edges, where it samples the outputs and drives
the next beat. A stopped clock therefore pauses the testbench exactly as it
pauses the core. Each source clock has its high phase rounded down to whole
picoseconds (354 ps for ``clk_hi``, so the shortest legal phase at
``core_clk`` is 4 ps above the limit). Before each switch the clock that is
not running is moved, so that its rising edge lags an edge of the running
clock by the offset under test, and the request follows that edge by a swept
fraction of a cycle. ``rst_n``, the selects and the forced resets change in
the middle of a picosecond, so that they never meet a clock edge in the same
time step.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Checker
     - What it checks
   * - phase
     - Every high and low phase at ``core_clk`` is 350 ps or longer, and
       ``core_clk`` is never unknown after the first reset.
   * - clock source
     - Every rising edge at ``core_clk`` falls on a rising edge of the
       selected clock. During a switch the old clock is allowed until the
       first edge of the new one. No edge may come while ``rst_n`` is low in
       functional mode, and only ``scan_clk`` in test mode.
   * - switch time
     - From the select change to the first edge of the new clock at
       ``core_clk``, at most eight cycles of the slower clock.
   * - domain release
     - Each domain reset, and the synchronizer of the output flags, asserts
       at once and releases on the second rising edge of its clock after its
       source rises.
   * - core reset
     - The core reset follows ``rst_n`` in test mode and the core domain
       otherwise.
   * - core release
     - In functional mode the core leaves reset at most 16 cycles of the
       selected clock after ``rst_n`` rises.
   * - reset flags
     - ``out_valid`` and ``out_resp`` are low 1 ps after ``rst_n`` falls and
       for as long as the core domain is in reset.
   * - control output
     - ``out_valid`` and ``out_resp`` are known outside reset and at 0 after
       it, and ``scan_out`` is always 0.
   * - first access
     - An access offered in the first cycle after a reset is taken in that
       cycle, and its responses leave exactly 13 cycles later.
   * - scoreboard
     - Every output beat, register value and calendar row matches the
       reference model.

Runs
====

``rst_n`` is the only reset port. A domain reset alone is made by forcing
that domain's two synchronizer flops low, which is what its reset does. The
core domain includes the synchronizer of the output flags. It is not forced
in test mode, where the core reset follows ``rst_n``. The block has no soft
reset, and configuration travels in ``core_clk`` with data, so the only
transfer between clocks is a clock switch. The specification gives no
behaviour for a reset shorter than its minimum, so none is checked.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it does
   * - clockswitch
     - At 16 offsets of ``clk_lo`` and ``scan_clk`` against ``clk_hi`` (0 to
       665 ps in 44 ps steps), switches hi to lo to hi and then into and out
       of shift. Before each switch the block is drained as the
       *Requena-FXS integration notes* describe, and after it a NOP must pass
       in 13 cycles and the groups realign and release. Shift is entered
       from hi with capture traffic, 40 shift cycles, a reset in test mode
       and capture traffic again, and on every second offset from lo
       straight into shift and out, followed by a reset.
   * - resetalone
     - In mid-traffic, ``rst_n`` at its minimum length in hi, lo and test
       mode, once with calendar writes in flight, and each domain reset
       alone in hi, lo and test mode. A reset of the rate clock in use
       pauses ``core_clk``, and traffic must resume with nothing lost. A
       core reset restarts the model, and the calendar rows must read back
       as before. Also ``rst_n`` with ``clk_lo`` stopped, which leaves its
       domain alone in reset until ``clk_lo`` runs.
   * - resetfirst
     - For each reset of resetalone, a register write, a register read, a
       data beat and an overhead beat in the first cycle after it. Every
       reset cycle before it offers a register write that must be ignored.
   * - resetmin
     - Functional power-up from an unknown state, ``rst_n`` of 10 ns in hi
       and lo and of 40 ns in test mode, each domain reset from a 1 ps
       pulse, and all four domains at once. After each core reset every
       register of eight instances and the global ones must read their reset
       values, and the block must pass traffic.
   * - resetrandom
     - The simulator starts the design from a random two-state start in hi,
       lo or test mode, and ``rst_n`` falls 1 ps after power-on, ahead of
       every clock edge. After a reset of minimum length every control
       output and every register of all 16 instances must be at its reset
       value, and traffic must pass through a second reset.
   * - resettransfer
     - ``rst_n`` falls at every step of a switch (half a ``clk_hi`` cycle
       for hi and lo, a quarter ``scan_clk`` cycle for shift) from the
       request to one cycle past the limit. The block must come up on the
       clock selected when ``rst_n`` rises and pass traffic.

The runs other than resetmin and resetrandom power up in test mode, where
``scan_clk`` clocks the synchronous resets into the core, and then leave test
mode, as the specification allows. resetmin and resetrandom cover the
power-up in functional mode.

Results
=======

These figures come from ``make function-sim`` (seed 1, random seeds 1 to 3)
on the RTL of this revision. All 14 runs pass. Switch times run from the
change of the select to the first edge of the new clock at ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Figure
     - clockswitch
     - resetalone
     - resetfirst
     - resetmin
     - resettransfer
   * - Shortest high phase (limit 350 ps)
     - 354.0 ps
     - 354.0 ps
     - 354.0 ps
     - 354.0 ps
     - 354.0 ps
   * - Shortest low phase (limit 350 ps)
     - 355.0 ps
     - 355.0 ps
     - 355.0 ps
     - 355.0 ps
     - 355.0 ps
   * - Hi to lo, worst (limit 7.544 ns)
     - 4.693 ns
     - 4.515 ns
     - 4.338 ns
     - 4.693 ns
     - 4.693 ns
   * - Lo to hi, worst (limit 7.544 ns)
     - 4.741 ns
     -
     -
     -
     - 4.742 ns
   * - Into shift, worst (limit 40 ns)
     - 20.155 ns
     - 14.602 ns
     - 15.103 ns
     - 14.795 ns
     - 20.155 ns
   * - Out of shift, worst (limit 40 ns)
     - 17.080 ns
     - 17.016 ns
     - 17.016 ns
     - 16.413 ns
     - 17.016 ns
   * - Worst switch in slower-clock cycles (limit 8)
     - 5.03
     - 4.79
     - 4.60
     - 4.98
     - 5.03
   * - Switches
     - 81
     - 4
     - 4
     - 3
     - 129
   * - Resets
     - 24
     - 16
     - 56
     - 14
     - 124
   * - Core release after rst_n, worst (limit 16 cycles)
     - 8
     - 8
     - 8
     - 8
     - 8
   * - Outcome
     - pass
     - pass
     - pass
     - pass
     - pass

resetrandom passes from hi, lo and test mode with all three seeds. Its
shortest phases are those of the selected clock (354.0 and 355.0 ps in hi and
test mode, 471.0 and 472.0 ps in lo), the core leaves reset 8 cycles after
``rst_n`` rises, and from test mode the switch out of shift takes 15.341 ns.

Checkers seen to fail
=====================

``make function-sim-inject`` runs each checker once against a fault given by
``+inject=NAME`` and passes only when each such run fails with that checker's
message. On the RTL of this revision it caught all 13 faults, with these
messages.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Checker
     - Fault
     - Seen failing
   * - phase
     - ``runt``, a plain mux of the source clocks in place of ``core_clk``
     - low phases of 210.5 ps and 1.5 ps at the second offset of
       clockswitch
   * - phase
     - ``short``, every rising edge seen 5 ps late
     - high phase of 349.0 ps
   * - switch time
     - ``late``, the first four edges of the new clock not counted
     - hi to lo took 8.465 ns, limit 7.544 ns
   * - clock source
     - ``stuck``, the old clock still expected after the switch
     - ``core_clk`` rose with ``clk_hi``, allowed ``scan_clk``
   * - reset flags
     - ``flags``, the output register read ahead of its reset gate
     - ``out_valid`` 1 while the core domain is in reset
   * - core reset
     - ``bypass``, the test-mode bypass of the core reset ignored
     - core reset 1, expected 0
   * - domain release
     - ``release``, release expected on the first edge
     - ``clk_lo`` domain reset 0, expected 1
   * - core release
     - ``bound``, a limit of 1 cycle
     - core left reset 7.5 cycles of ``clk_hi`` after ``rst_n`` rose
   * - scoreboard
     - ``noreset``, the model not reset with the core
     - a register read differs from the model
   * - first access
     - ``first``, the ignored reset-cycle write given to the model
     - the response to the register write took 14 cycles
   * - control output
     - ``known``, two bits of ``out_data`` checked instead of the flags
     - ``out_data[1:0]`` at 11 in reset
   * - watchdog
     - ``hang``, the run never starts, limit 5 us
     - run did not finish in 5 us
   * - run selection
     - an unknown run name
     - unknown run

Switching on the routed netlist
===============================

The runs above simulate the RTL without delays, where ``core_clk`` copies the
phases of its source clocks. A third testbench, ``fxs_switch_sdf_tb`` in
``tb/``, switches the clocks of the final netlist with the delays of the
routed layout, so that the phases are those that the clock unit, the tree and
the registers see. It drives the ports alone and needs no reference model,
because the block is drained at every switch.

You run it with ``make switch-sdf``. For each corner it writes an SDF of the
netlist with the sign-off extraction (``scripts/write_sdf.tcl``, in OpenSTA,
with the port drive of the constraints and without their derates), and runs
the whole sweep. The slow corner takes the late delays of its SDF and the
fast corner the early ones. By default it reads the flow's ``6_final.v``,
the newest sign-off extraction under ``build/signoff``, the clock reports of
``make clock-report`` and the stage tables of ``make stage-table``. It stops
when the extraction is older than the netlist or when a clock report or
stage table is missing. You take another layout with ``NETLIST=``,
``SPEF_SS=``, ``SPEF_FF=``, ``SWITCH_CLOCK_DIR=`` and ``SWITCH_STAGE_DIR=``
(the folders of the ``hi_slow``, ``hi_typical`` and ``hi_fast`` tables). The
logs are ``build/switch/SS/switch.log`` and ``build/switch/FF/switch.log``,
and every switch of both corners is one line of ``build/switch/switch.csv``,
with a summary table on the terminal. Each log also gives the shortest high
and low phase of every probe on each clock outside the switches, in its
``RESULT ..._steady_...`` lines, and of every side probe over the whole run,
in its ``RESULT side`` lines. A corner passes only if the simulator exits 0,
its SDF report line shows every cell matched and no parse error, the log
holds ``SWITCH PASS`` and no ``SWITCH FAIL``, and each of the six switches
appears once per offset. Each corner takes three to four minutes on one
thread, after about a minute for each SDF.

A cell delay in the simulation is inertial, so a pulse at a cell input that
is shorter than the cell's delay would vanish there, and a glitch at a node
of the mux chain could pass unseen. The runs therefore read a copy of each
SDF in which every cell path of the clock network has pulse limits of zero
(``PATHPULSE`` entries, written by ``scripts/sdf_pulse_limits.py``), so that
every pulse on the clock network reaches the next node with its own width.
The clock network is every cell that the three clock ports reach through
logic and the clock input of clock gates, up to the register and macro clock
pins. The data paths keep inertial delays, because their glitches do not
matter to these checks. The zero limits make each sweep about five times
slower than with the plain delays, and zero limits on every path made it
half as slow again. ``make sdf-pulse-test``, part of
``make script-tests``, runs that script on small cases, good and bad.

Probes
------

Both corners measure one set of probes, which ``scripts/switch_probes.py``
takes from the netlist and from the stage table and clock report in hi of
each of the three corners. A tap or sink that is extreme at one corner is
therefore also measured at the other. A probe of an inverting node is read
inverted, so that its high phase is the high phase of ``core_clk`` that it
carries. The script finds ``core_clk`` by its function and the trunk stages
by the path from it down to each tap, as the table below gives. It stops
without writing the probes when it finds no ``core_clk`` or more than one,
when a cell of the mux chain has no known sense or a mux gate is not on the
chain, when a stage table has another header or no tap, or when a tap is not
a cell of the trunk's last level. ``make switch-probes-test``, part of
``make script-tests``, runs it on small cases in
``tests/cases/switch_probes``, good and bad.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Probe
     - Pin
   * - core_clk
     - Output of the test mux, the output of the clock unit. Walking back
       from every register clock pin through buffers, inverters and clock
       gates, the first other cell is a source of the tree. ``core_clk`` is
       the one source whose clock cone holds ``scan_clk``, ``clk_hi`` and
       ``clk_lo`` and no other such source.
   * - rate_mux_nor_inverted, rate_mux_inv
     - The nodes of the mux chain that carry the rate clock in every mode:
       every cell output behind both gates of the rate mux and ahead of the
       test mux gate. A name ending in ``_inverted`` is read inverted.
   * - ``clktrunk_...``
     - Every trunk stage of the polarity of ``core_clk`` on the paths from
       ``core_clk`` to the taps below, balancing pairs included, each under
       its instance name.
   * - lowest_tap_CORNER, highest_tap_CORNER
     - The taps with the least and the greatest high phase of ``core_clk``
       in the stage table of each corner (slow, typical, fast).
   * - least_high_gated_CORNER, least_high_free_CORNER
     - The register or macro clock pins with the least high phase in the
       clock report of each corner, among the sinks behind a clock gate and
       among those without one.
   * - least_low_gated_CORNER, least_low_free_CORNER
     - The same for the least low phase.

A pin that several corners pick is probed once, under the name of the first
corner that picked it. The script prints the other names.

The remaining nodes of the mux chain stop while their own mux selects the
other side, so they are side probes, which are judged on every pulse but
need not run in every mode. They are the output of each clock port's buffer,
of each of the four mux gates, and of the test mux input inverters
(``test_mux_inv_a_inverted``, ``test_mux_inv_b_inverted``).

The testbench forces the enable of every gate between ``core_clk`` and the
gated sinks high from the start, because an idle block seldom enables them.
The gate cells, buffers and wires of the branch are those of the layout.

After a power-up in hi, the testbench goes through 32 offsets. At each it
switches hi to lo, lo into shift and back to lo, lo to hi, and hi into shift
and back to hi. Before each switch out of a rate it reads STATUS of instance
0 until bit 11 (drained) is set, as the specification requires before
``rate_sel`` changes, and refuses the switch after four reads. Each STATUS
read must be answered within 24 cycles with the command echoed and status 0,
which also shows that the block runs on the new clock. In shift it raises
``scan_en`` for four ``scan_clk`` cycles and resets the block for 40 ns in
test mode before it leaves shift. It stops ``scan_clk`` after a falling edge,
releases ``rst_n`` 3.75 ns later and restarts the clock 2.5 ns after that, as
step 3 of the scan test in the integration notes requires.

Before each switch the new clock is moved so that its rising edge lags a
rising edge of the old clock by k/32 of the faster clock's period, for k from
0 to 31, and the request follows that edge of the old clock by
((5k mod 32) + 0.5)/32 of its period. The offsets therefore cover one whole
cycle of ``clk_hi`` against ``clk_lo`` and of the rate clock against
``scan_clk``. The clocks run at 709.2, 943.4 and 5000 ps with a 50% duty
cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Checker
     - What it checks
   * - phase
     - Every high and low phase at every probe and side probe is 350 ps or
       longer, from the end of the power-up reset.
   * - unknown clock
     - ``core_clk`` and the next probe (the rate mux NOR2 output) are never
       unknown from 2 ns into the power-up reset, the other probes never
       from 20 cycles after it, and the side probes never from its end.
   * - no clock
     - Every probe shows a high and a low phase in the window of every
       switch and on each of the three clocks outside the switches, and a
       rising edge within a cycle for each insertion figure. Every side
       probe shows a high and a low phase in the run.
   * - clock source
     - Every rising edge at ``core_clk`` comes through the gate of the
       selected clock, or during a switch through that of the old or new
       clock.
   * - switch time
     - From the select change to the first edge at ``core_clk`` after the
       first pulse of the new side's gate, at most eight cycles of the
       slower clock.
   * - synchronizer
     - The new side's gate opens no earlier than the third rising edge at
       its synchronizer after the old side's running flag falls.
   * - drained
     - STATUS bit 11 reads 1 before each switch out of a rate.
   * - response
     - Each STATUS read is answered, with its command echoed and status 0.
   * - reset
     - ``rst_n`` never rises in test mode while ``scan_clk`` runs.

``make switch-sdf-inject`` runs the slow corner on copies of the netlist with
one fault planted by ``scripts/plant_switch_fault.py``, and twice on the
unchanged netlist with a plusarg: ``+inject=enabled``, which enables an
instance before the first switch, and ``+inject=gates_closed``. A case
passes when its run fails with the message of its checker.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Case
     - Fault
     - Checker that fails
   * - enable_on
     - The clk_lo enable synchronizer resets to 1.
     - clock source
   * - stage_removed
     - The clk_lo enable synchronizer loses its first stage.
     - synchronizer
   * - running_bypassed
     - The clk_lo side requests its clock on the clk_hi enable instead of the
       clk_hi running flag.
     - synchronizer
   * - enable_high
     - The clk_lo gate enable is tied high.
     - phase at core_clk
   * - request_stuck
     - The clk_lo request is tied low.
     - switch time
   * - enable_open
     - The clk_hi gate enable is left unconnected.
     - unknown clock at core_clk
   * - enabled
     - Instance 3 is enabled before the first switch.
     - drained
   * - gates_closed
     - The gates above the gated probes are left as the design drives them
       (``+inject=gates_closed``).
     - no clock at a gated probe
   * - combine_glitch
     - The scan input of the test mux NAND drops for one NOR delay at each
       rising edge of the clk_hi gate, through two added cells without
       delays. The NAND turns the dip into a pulse narrower than its own
       delay in the low phase of ``core_clk``, which inertial delays would
       swallow.
     - phase at core_clk

The figures of each run are in the run record *Clock switching with layout
delays*. Note these limits of the method. Timing checks are off, so a
synchronizer that samples a changing request takes the value that the event
order gives, and metastability is not modelled. The memories have typical
views only, so the delays at a macro clock pin are estimates. The gated
probes are measured with their gates held open, so the cycles in which a gate
opens or closes are not checked at those probes. Left as the design drives
them, the gates of an idle block stay closed in hi and lo. The enable of the
calendar row gate (``u_demux.u_row_gate``) is also unknown from the reset to
the first configuration command, because ``row_read9`` and the command registers
before it have no reset and load only through gates of their own.

Assertions of the RTL
=====================

The RTL holds 88 concurrent assertions, several of them inside generate loops
and in units with many instances. The simulator compiles them into every run
of both testbenches, but the sign-off command builds the main testbench
without them, and ``make bench`` is not part of ``make ci``. ``make
bench-assert`` therefore runs all twelve runs of the main
testbench (``BENCH_TESTS`` of the Makefile) with the assertions compiled in,
and ``make ci`` calls it ahead of the sign-off groups. A run fails on any
failed assertion even when the testbench passes, on a failed or missing
``BENCH PASS``, and after a time-out of 20 minutes. The logs go to
``build/fxs/assert/<run>.log``. All twelve runs passed with no failed
assertion on the RTL of this revision, in 14 s and 18 s in two runs on two
threads, so the target adds well under a minute to ``make ci``.

.. list-table::
   :header-rows: 1
   :widths: 20 22 8 50

   * - Unit
     - Instances
     - Count
     - What the assertions hold
   * - ``fxs_free_map``
     - ``u_free_bank0``, ``u_free_bank1``
     - 8
     - A row is allocated only while a candidate is held, a freed or
       released row is in use, a row is never freed and released at once or
       freed while it is the candidate, a bank holds at most 256 rows, and
       no row is owned twice (the row count against the marked rows).
   * - ``fxs_deskew``
     - ``u_deskew``
     - 18
     - A stored round always finds a row in its bank (no drop), the meta and
       data macros see one write a cycle with the row's address, the push to
       the location queue matches the stored round, the bank balance equals
       the difference of the row counts and rule 2's registered choice
       follows it, and at most one grant a cycle.
   * - ``fxs_deskew_column``
     - 10 column pairs
     - 2
     - No read and write of the same bank macro in one cycle.
   * - ``fxs_location_queue``
     - 16, one per instance
     - 21
     - Occupancy at most 32, the pointers differ by the occupancy, and the
       count flags, copies and views agree with the occupancy and entries.
   * - ``fxs_group_engine``
     - one per group
     - 14
     - One candidate and one following member, a grant only on a request,
       the member count, and the rank order of the release.
   * - ``fxs_scheduler``
     - ``u_scheduler``
     - 20
     - Membership registers and counts, at most one grant, grants and
       discards only to instances that hold rounds, and the DEFERRED counter
       flags.
   * - ``fxs_demux``
     - ``u_demux``
     - 4
     - The calendar port is not read and written at once, and the lane
       copies of the configuration agree.
   * - ``fxs_output``
     - ``u_output``
     - 1
     - A release and a response never share an output slot.

The assertions are seen to fail with ``make bench-assert-inject``. It copies
the RTL to ``build/fxs/assert/inject_twicefree/rtl``, plants a fault with
``sed`` so that every row returned in ``fxs_free_map`` is returned again one
cycle later, runs ``config`` on the copy and passes only when the run fails
and a failed assertion points at the line that checks that a freed row is in
use. It also fails when the fault leaves the copy unchanged. On this revision
it printed these lines, among the 648 failed assertions of the run (330 in
bank 0 and 318 in bank 1):

.. code-block:: text

   bench-assert: FAIL config after 1 s, exit 1, 648 failed assertions, log in build/fxs/assert/inject_twicefree.log
   inject: twicefree caught at fxs_free_map.sv:220: !free_late || used[free_row_late]

Built without the assertions, the same copy passes ``config``, so in that run
only the assertions see a row returned twice.

Bank fill without reads
-----------------------

Rule 2 of the bank rules is tested on its own by the first phase of the
bankcase run. Five instances form one group and the fifth never sends, so the
group never aligns and no round is read or discarded once each sender holds
its frame-start round. Each sender is first locked alone, one round in 18
cycles, so that the rounds discarded ahead of its frame-start round take and
return one row at a time. The four senders then send 24 bursts of one to four
rounds in consecutive cycles, one burst every 18 cycles, which start from
either bank balance. After each burst the testbench reads BANK_PEAK and
requires ceil(n/2) rows in bank 0 and floor(n/2) in bank 1 for the n rounds
held, which is the only outcome of rule 2 without reads or frees. The run then
resets the block and goes on with the 16-member case as before. On this
revision the phase ends with 59 rounds held in 30 and 29 rows, and the whole
run passes both in the simulator and in the sign-off bench. The phase adds
about 6,700 cycles to the run.

The consecutive writes matter because rule 2's choice is registered. After a
write, the choice for the next cycle comes from a compare prepared for that
write, and only a cycle without a write recomputes it from the balance alone.
A fault in the prepared compare of a write from an even balance therefore
shows only when a write follows in the next cycle. The phase was seen to fail
on copies of the RTL with the compare of ``u_deskew`` changed by hand, and
the run as it stood before passed on every one of them:

.. list-table::
   :header-rows: 1
   :widths: 42 20 38

   * - Change to the compare in ``fxs_deskew``
     - Run before
     - With the bank fill
   * - Match of ``3'd7`` inverted, for all three compares
     - passes
     - fails: 11 checks, from the start of the fill
   * - Match of ``3'd7`` inverted for the write to bank 0 only
     - passes
     - fails: 7 checks, first 10 rounds in 6 and 4 rows
   * - ``>=`` changed to ``>`` for the write to bank 0 without a free
     - passes
     - fails: 7 checks, first 10 rounds in 6 and 4 rows
   * - Constant off by one (2 for 1) for a cycle without a write
     - passes
     - fails: 3 checks, from the start of the fill
   * - Constant off by one (1 for 2) for the write to bank 1 without a free
     - passes
     - fails: 6 checks, first 7 rounds in 3 and 4 rows
   * - Constant ``-1`` for ``0`` for the write to bank 0 without a free
     - passes
     - passes

The last change acts only at a negative balance, which rule 2 never reaches
without reads. The compares for cycles in which a row is freed (the arms other
than the default) are not reached by this phase at all, because it frees no
row. They are left to the traffic of the other runs. These runs used seed 1
and were made without the assertions, as the sign-off bench runs. With the
assertions compiled in, bankcase fails on all six changes, the last included,
at the assertion that ties rule 2's registered choice to the row counts in
``fxs_deskew``.

The mutant check of the sign-off command was run on this revision (lock,
design, bench and mutants) with its own draw and with seed 2. The first draw
caught 30 of 30 mutants over all modules and 20 of 20 in control logic, and
held no mutant of rule 2's compare. The second caught 26 of 30 and 18 of 20,
at the bars, and held one such mutant, the match of ``3'd6`` stuck at 1 in
the compare for a cycle without a write. The bank fill caught it at its first
check. The six survivors of that draw are answered in the next section.

Member enabled again during its flush
-------------------------------------

The rejoin cases run at the end of the flush run, and ``+test=rejoin`` runs
them alone. Instance 4 (PHY 1) and instance 3 (PHY 2) form group 2 and are
brought through one frame start together. Instance 4 then sends the rest of
its frame, its marker and two data rounds alone, so that it holds fifteen
unflagged rounds, its frame-start round and one more. One member is disabled
with a CTRL write and enabled again by a second CTRL write 1 to 8 cycles
later. Both members then send up to their next frame-start round. Each of
the 17 cases (gaps 1 to 8 for either member, and instance 4 enabled again in
group 3) checks that no round offered before the disable leaves, that the
first round of each member after it is its next frame-start round, and in
group 2 that instance 4's round leaves ahead of instance 3's.

The cases are seen to fail on a copy of the scheduler in which a disabled
member discards only while it stays disabled, so that a member enabled again
keeps its frame-start round and releases it beside its partner's next one.
Every case with instance 4 disabled fails there, in the 16-group build and
with the group count set to 6, and the cases with instance 3 disabled pass,
since instance 3 holds nothing. On the RTL all 17 cases pass in both builds,
and the flush run takes 2.9 s.

Mutant survivors
================

The sign-off mutant check with ``--seed 2`` left six survivors on this
revision. Five of them now fail a phase of an existing run of the main testbench, and
one changes no output. Each phase follows the rules of the *Requena-FXS
specification* and reads only the ports, and each was seen to catch its
mutant in the mutated bench of the sign-off command (``+signoff_mutant=N``)
before the draw was run again.

.. list-table::
   :header-rows: 1
   :widths: 40 24 36

   * - Mutant
     - Caught by
     - Seen failing
   * - ``fxs_location_queue`` line 107, queue of instance 1: ``viewed``
       stuck at 0, so after a grant in the cycle before, the flag of the
       round behind the next one is taken from the next one.
     - flush, flush of fifteen aligning members
     - group 6: output skips 1 rounds, first skipped instance 1 round 8304
       (flag 1)
   * - ``fxs_free_map`` line 108, bank 1: ``first1[243]`` stuck at 0 in the
       row number, so row 243 is written as row 241.
     - bankcase, burst past the high-water mark
     - group 12: output skips 48 rounds
   * - ``fxs_clock`` line 55: ``test_mode`` stuck at 1 in the reset of the
       scan side, so ``rst_n`` never clears that side.
     - reset, ``rst_n`` while leaving shift with ``scan_clk`` stopped
     - no beat taken after the reset
   * - ``fxs_scheduler`` line 342: ``discarding[9]`` stuck at 0 in the
       discard held over a cycle, so instance 9 drops the discards that wait
       behind lower instances.
     - flush, flush of fifteen aligning members
     - unexpected data beats of group 6, the rounds that instance 9 kept
   * - ``fxs_context`` line 319: ``frame_locked`` of the forwarded context
       stuck at 0 in the block position, so a marker while locked restarts
       the frame.
     - backtoback, marker at position 4 at distances 1 and 2
     - group 5: output skips 4 rounds
   * - ``fxs_group_engine`` line 196, engine 8: reset value of ``none_ok``
       stuck at 1.
     - no output can tell it
     -

The register ``none_ok`` is read only in ``misaligned``, together with
``aligned``, which the same reset clears. It is loaded again at the first edge
after the reset, while ``aligned`` is still 0, so its reset value never
reaches an output. The proof of the sign-off command did not finish in its
time and left the mutant a survivor.

The phases are these:

- Flush of fifteen aligning members (last phase of the flush run).
  Instances 0 to 15 form group 6, and instance 15 never sends, so the group
  never aligns and each sender holds its frame-start round and the rounds
  behind it. Instance 1 is brought to the end of a frame, and instance 15 is
  then disabled, with the marker and the frame-start round of instance 1 right
  behind the configuration beat. The flush discards lowest instance first, so
  every member waits with a flagged round at its head and must still discard
  all it held, and instance 1 must keep the frame-start round that reached its
  queue while its older rounds waited. The group then realigns, and every
  member must release rounds.
- Burst past the high-water mark (bankcase run, after the fill to 31 rounds).
  Each leader takes its 32nd round and instance 14 sends 24 beats, all in
  consecutive cycles. Rule 4 defers every read with a data beat behind it, so
  the banks fill by rule 2 to 250 and 249 rows, and BANK_PEAK must show more
  than 243 rows in each. Every round written in the top quarter of the row
  map must leave intact. The burst is faster than one instance at 100G and so
  is not legal traffic, but the bank rules still decide every write.
- ``rst_n`` while leaving shift with ``scan_clk`` stopped (reset run). The
  reset clears the scan side at once, so ``core_clk`` must come up on
  ``clk_hi`` and take the first beat 5 to 16 cycles after ``rst_n`` rises,
  although ``scan_clk`` never sees the select change.
- ``rst_n`` at the request of a switch into shift (reset run). ``rst_n`` rises
  2.65 ns before a falling edge of ``scan_clk``, so the first beat is offered
  through the low phase of ``scan_clk`` in which the ``clk_hi`` side of the
  test mux would restart. An edge from that side would take the beat twice.
- Markers at position 4 while locked (backtoback run), in the phases with one
  and two cycles between beats of an instance, where the context comes from
  the beat ahead. The marker must be ignored.

The second step of the reset run was added after the first rerun of the draw.
Moving the switch out of shift in that run had changed the random phases of
its later resets, and the meta flop of the ``clk_hi`` side of the test mux
without its reset (``fxs_sync2`` line 12), caught before only by a chance
phase, survived. The step now catches it at a fixed phase.

The checks that the phases add were seen to fail on changed copies of the
testbench: the peak check with a burst of 2 beats in place of 24, the check
that every sender holds three rounds with a wait of 10 cycles, and the check
that every member releases rounds after the flush with instance 5 disabled
after it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off mutant check
     - Before
     - After
   * - ``--seed 2``, all modules
     - 26 of 30
     - 30 of 30
   * - ``--seed 2``, control logic
     - 18 of 20
     - 19 of 20
   * - Own draw, all modules
     - 30 of 30
     - 30 of 30
   * - Own draw, control logic
     - 20 of 20
     - 20 of 20

The figures come from ``signoff run signoff/fxs.toml --only mutants``, with
and without ``--seed 2``, on this revision before and after the phases. The
one survivor left in control logic is the group engine mutant above. With the
phases, ``--only bench,coverage`` passes with 98.8% of lines and 98.7% of
branches, as before, and the twelve bench runs took 11.2 s together in the
sign-off bench (``--only bench``, run alone), against 12.9 s before.

The draw with ``--seed 2`` was repeated on the frozen RTL of release 1.0
(commit 3028583, the RTL of run 19) with the testbench of commit af79139,
which the later commits leave unchanged. ``make mutants-seed2 THREADS=4`` runs
it::

    signoff run signoff/fxs.toml --only mutants --seed 2 -j 4 --out build/signoff/mutants-seed2

It took 602 s on four cores and passed. The command set aside 12 mutants by
rule, without proof, and drew others in their place (changes to a RAM's idle
pins, unused reads or word order, or to scan mode), and proved one control
mutant equivalent. The command's own draw (without ``--seed``) was run on the
same revision for comparison. It took 470 s, set aside 3 mutants and proved
one equivalent.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off mutant check, RTL of 3028583
     - Caught
     - Bar
   * - ``--seed 2``, all modules
     - 30 of 30 (22 failed, 8 hung)
     - 85%
   * - ``--seed 2``, control logic
     - 19 of 20 (13 failed, 6 hung)
     - 70%
   * - Own draw, all modules
     - 30 of 30 (24 failed, 6 hung)
     - 85%
   * - Own draw, control logic
     - 20 of 20 (17 failed, 3 hung)
     - 70%

The one survivor is again the reset value of ``none_ok`` in group engine 8
(``fxs_group_engine`` line 196), which no output can tell, as described above.
It is loaded at every clock edge after the reset. Its only reader,
``misaligned``, is held at 0 by ``aligned``, which the same reset clears and
which stays 0 at the first edge, because ``has_members`` is cleared too and
forces a restart. By then ``none_ok`` holds its loaded value. No test was
added for it.

Design faults in sign-off
=========================

The sign-off configuration plants five faults of the design's own hazards, one
at a time, in a copy of the project. Each is a patch of ``rtl/`` under
``tests/faults/`` and names the check, or the command, that must fail on it
while passing on the clean copy. You run them with ``signoff run
signoff/fxs.toml --only faults``, which took 12 minutes on three cores.

.. list-table::
   :header-rows: 1
   :widths: 22 30 20 28

   * - Patch
     - Fault
     - Caught by
     - Seen failing
   * - ``deskew_bank_collision``
     - A new round is stored in the bank that the granted read is using
     - bench, bankcase
     - all 12 runs, first at the assertion that no meta macro is read and
       written in one cycle
   * - ``calendar_select_lost``
     - The location queue stores every round as calendar A
     - bench, calswitch
     - config, overhead, calswitch and backtoback, at the assertion that the
       queue head equals its stored entry
   * - ``context_bypass_one``
     - The context read bypasses the update in cycle 4 only, not the one in
       cycle 5
     - bench, backtoback
     - 9 of 12 runs, at register reads and data beats that differ from the
       model and rounds skipped at the output
   * - ``clock_mux_enable_on``
     - Each clock mux holds the enable of its second clock on while that side
       is in reset
     - ``make function-sim``
     - all 5 runs, with ``core_clk`` low phases of 67 ps and edges from a
       clock that was not selected
   * - ``sync_stage_removed``
     - Every two-flop synchronizer loses its first stage
     - crossings, synchronizer of the clock mux flags
     - the running flag of one mux side reaches the other side through a
       single flop, which drives that side's clock gate

The bench caught the first two at assertions of the RTL. In the simulator
without the assertions, the same two copies still fail bankcase and workload
(bank collision) and calswitch (calendar select) at the scoreboard, on data
beats that the model does not expect.

The crossing check reads the netlist of the layout. For the last fault the
patched RTL is synthesized and written as an unplaced DEF in its place (``make
synth-def``). That netlist has no scan flops, so the check also searches shift
mode, where the synchronous resets of the core count as crossings of
``rst_n``. The clean netlist fails that reset item as well, so the fault names
only the synchronizer item, which passes on the clean synthesized netlist and
on the final one.
