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
