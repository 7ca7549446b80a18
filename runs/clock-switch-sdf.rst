Clock switching with layout delays
==================================

The clock switching simulation had only run on the RTL without delays, where
the shortest phase at ``core_clk`` is that of the source clock. This run
repeats the switches on the final netlist of run 17 (commit 6d12b31, RTL of
83afc6b) with the delays of its routed layout, at SS and at FF. Each corner
writes an SDF from the sign-off extraction of run 17, and the testbench
``fxs_switch_sdf_tb`` probes ``core_clk``, the root of the tree and the
nearest and farthest sinks. The method is described in *Requena-FXS clock and
reset simulation* (section Switching on the routed netlist). The commands
were::

    make switch-sdf NETLIST=<run 17>/6_final.v SPEF_SS=<run 17 sign-off>/parasitics/SS.spef \
      SPEF_FF=<run 17 sign-off>/parasitics/FF.spef
    make switch-sdf-inject (same variables)

Every cell of both SDF files was matched, with no parse error. The insertion
delays that the simulation measured from the ``clk_hi`` port agree with the
clock report of run 17 once its 5% derate is taken out: 384.9 ps against
386.1 ps at the nearest sink and 440.4 ps against 440.8 ps at the farthest,
at SS.

Results
-------

Each switch ran at 32 offsets at each corner, 384 switches in all. Every
switch ended within the limit, every ``core_clk`` edge came through the gate
of an allowed clock, each new side opened on the third or fourth edge at its
synchronizer, and every STATUS read before a switch showed the block drained.
No phase during or after a switch was shorter than the same phase in steady
running, so the muxes add no short phase at any offset. Phases in ps, the
shortest over the 32 offsets, high/low. A switch out of a rate includes the
phases of the old clock, because its window starts at the request. The
farthest sink is a macro clock pin, whose load comes from the typical-only
memory view, so its figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 8 16 13 13 13 13 12 12

   * - Corner
     - Switch
     - core_clk
     - Root
     - Nearest sink
     - Farthest sink
     - Time ns
     - Slow cycles
   * - SS
     - hi to lo
     - 351.0/358.2
     - 350.4/358.8
     - 360.8/348.4
     - 363.2/346.0
     - 5.071
     - 5.38
   * - SS
     - lo to hi
     - 351.0/358.2
     - 350.4/358.8
     - 360.8/348.4
     - 363.2/346.0
     - 5.050
     - 5.35
   * - SS
     - hi into shift
     - 351.0/358.2
     - 350.4/358.8
     - 360.8/348.4
     - 363.2/346.0
     - 15.577
     - 3.12
   * - SS
     - shift out to hi
     - 351.0/358.2
     - 350.4/358.8
     - 360.8/348.4
     - 363.2/346.0
     - 17.043
     - 3.41
   * - SS
     - lo into shift
     - 468.1/475.3
     - 467.5/475.9
     - 477.9/465.5
     - 480.3/463.1
     - 15.749
     - 3.15
   * - SS
     - shift out to lo
     - 468.1/475.3
     - 467.5/475.9
     - 477.9/465.5
     - 480.3/463.1
     - 17.456
     - 3.49
   * - FF
     - hi to lo
     - 352.4/356.8
     - 352.2/356.9
     - 360.8/348.4
     - 366.7/342.5
     - 5.022
     - 5.32
   * - FF
     - lo to hi
     - 352.4/356.8
     - 352.2/356.9
     - 360.8/348.4
     - 366.7/342.5
     - 5.002
     - 5.30
   * - FF
     - hi into shift
     - 352.4/356.8
     - 352.2/356.9
     - 360.8/348.4
     - 366.7/342.5
     - 15.550
     - 3.11
   * - FF
     - shift out to hi
     - 352.4/356.8
     - 352.2/356.9
     - 360.8/348.4
     - 366.7/342.5
     - 16.995
     - 3.40
   * - FF
     - lo into shift
     - 469.8/473.6
     - 469.7/473.7
     - 478.3/465.1
     - 484.2/459.2
     - 15.722
     - 3.14
   * - FF
     - shift out to lo
     - 469.8/473.6
     - 469.7/473.7
     - 478.3/465.1
     - 484.2/459.2
     - 17.407
     - 3.48

The limits are eight cycles of the slower clock (7.547 ns for hi and lo, 40 ns
with shift) and 350 ps for every phase. The slowest switch took 5.38 cycles
of ``clk_lo``. Every figure of every switch, with the offset and the request
time, is in ``runs/clock-switch-sdf.csv``, which ``make switch-sdf`` writes
(``scripts/switch_summary.py``).

Both corners fail on the low phase at the sinks, at every ``clk_hi`` cycle,
switch or not::

    ERROR [15.577 ns] phase nearest: low phase of 348.40 ps, limit 350 ps
    ERROR [15.624 ns] phase farthest: low phase of 342.49 ps, limit 350 ps
    RESULT failures phase farthest 3392 count
    RESULT failures phase nearest 3392 count

The clock gates and buffers of the tree lengthen the high phase by 6 to 12 ps
and shorten the low phase by as much. The source clock has 354.6 ps in each
phase, so the sinks see a low phase of 342.5 ps to 348.4 ps in hi. At
``core_clk`` and the root both phases stay above 350 ps, by 0.45 ps at the
root at SS. This is the miss already listed as ``core_clk_phase`` from the
clock report, which with its derates gives a 336.8 ps low phase at SS. In lo
all phases have more than 100 ps to spare. The gated sinks saw few ``clk_hi``
cycles (the farthest at SS with 363.2 ps high, the nearest at FF with
360.7 ps high) and otherwise only ``scan_clk`` in shift, because their gates
stay closed in an idle block.

Checkers on planted faults
--------------------------

``make switch-sdf-inject`` ran the SS corner on six netlist copies, each with
one fault in the rate mux, and once on the unchanged netlist with an instance
enabled. Every case failed at the checker named for it.

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - Case
     - First message of its checker
     - Failures of that checker
   * - enable_on
     - clock source: core_clk rose from clk_lo while clk_hi selected (at
       power-up)
     - 1
   * - stage_removed
     - synchronizer: hi to lo, first clk_lo pulse on edge 2 of its
       synchronizer, at least 3
     - 30 of 32 offsets
   * - running_bypassed
     - synchronizer: hi to lo, first clk_lo pulse on edge 2 of its
       synchronizer, at least 3
     - 21 of 32 offsets
   * - enable_high
     - phase core_clk: low phase of 318.18 ps, limit 350 ps
     - 192 (shortest 21.1 ps)
   * - request_stuck
     - switch time: hi to lo, no edge of clk_lo at core_clk 30.2 ns after
       the request
     - 2
   * - enable_open
     - unknown clock core_clk: x
     - 116
   * - enabled
     - drained: STATUS 00000000 after 4 reads before hi to lo, switch refused
     - 1

The stage and running-flag faults are caught at only 21 to 30 of the 32
offsets, so a sweep of a few offsets can miss them. Neither fault shortened
a phase: with the running flag bypassed the clk_lo side still waits two
clk_lo edges after the clk_hi enable falls, which is longer than the last
clk_hi high phase. The response checker failed in three of the cases as a
consequence (no answer on a stopped or unknown clock), but no case was made
for it alone. The check of the SDF line was seen to fail on a copy of the SS
log with the cell count edited to 130457/130458.

Not covered
-----------

- The SS and FF SPEF files of the sign-off extraction are identical, because
  it extracts one RC corner. The corners differ only in their libraries and
  in taking the late (SS) or early (FF) SDF delays.
- Timing checks were off. A synchronizer flop that samples a changing request
  takes the value that the event order gives, so metastability and its
  resolution time are not modelled.
- The clocks had a 50% duty cycle and no jitter.
- The block was drained and idle at every switch, and no traffic ran.
- Gated sinks saw almost no clock in hi and lo, and are not checked for
  unknown values in test mode, where their enables come from partly unknown
  capture data until the reset.
- The macro clock pins rest on typical-only views (estimates).
- No reset was given during a switch on the netlist. That case runs on the
  RTL only (resettransfer).

Run 19
------

The same targets were run on the final netlist of run 19 (commit 3b09bf5,
RTL of 3028583) with the extraction of its whole sign-off run::

    make switch-sdf SPEF_SS=build/signoff/fxs/parasitics/SS.spef \
      SPEF_FF=build/signoff/fxs/parasitics/FF.spef

``runs/clock-switch-sdf.csv`` now holds the 384 switches of run 19; the
tables above are those of run 17. Every switch again ended within the limit
at every offset, with no phase shorter than in steady running. The low phase
at the sinks in steady hi running still misses, by less than on run 17,
because the tree of run 19 spreads the high phase less. Phases in ps,
high/low, shortest over the 32 offsets.

====== ================ ============ ============ ============ ============ ======= ===========
Corner Switch           core_clk     Root         Nearest      Farthest     Time ns Slow cycles
====== ================ ============ ============ ============ ============ ======= ===========
SS     hi to lo         350.7/358.5  350.1/359.1  362.2/347.0  361.4/347.9  5.072   5.38
SS     lo to hi         350.7/358.5  350.1/359.1  362.2/347.0  361.4/347.9  5.053   5.36
SS     hi into shift    350.7/358.5  350.1/359.1  362.2/347.0  361.4/347.9  15.579  3.12
SS     shift out to hi  350.7/358.5  350.1/359.1  362.2/347.0  361.4/347.9  17.046  3.41
SS     lo into shift    468.2/475.2  467.6/475.8  479.7/463.7  478.9/464.5  15.752  3.15
SS     shift out to lo  468.2/475.2  467.6/475.8  479.7/463.7  478.9/464.5  17.458  3.49
FF     hi to lo         352.2/357.0  352.1/357.1  361.2/348.0  362.1/347.1  5.024   5.33
FF     lo to hi         352.2/357.0  352.1/357.1  361.2/348.0  362.1/347.1  5.004   5.30
FF     hi into shift    352.2/357.0  352.1/357.1  361.2/348.0  362.1/347.1  15.552  3.11
FF     shift out to hi  352.2/357.0  352.1/357.1  361.2/348.0  362.1/347.1  16.997  3.40
FF     lo into shift    469.8/473.6  469.7/473.7  478.8/464.6  479.6/463.8  15.724  3.14
FF     shift out to lo  469.8/473.6  469.7/473.7  478.8/464.6  479.6/463.8  17.409  3.48
====== ================ ============ ============ ============ ============ ======= ===========

The planted faults were not run again on run 19.
