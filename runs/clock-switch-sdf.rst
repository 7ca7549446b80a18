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

The tables above are those of run 17. Every switch again ended within the limit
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

The gated probes gave no phase in that simulation. At SS
``nearest_gated`` (``u_demux.caldata8[66]``) read no clock in hi and lo, and
``farthest_gated`` (``u_demux.row10[143]``) read none in lo and had 12
unknown-clock failures in hi. At FF ``farthest_gated``
(``u_demux.word10[33]``) read none. So the phase of a gated branch was not
measured.

Gated probes held open
----------------------

The cause was the testbench, not the tree. The block is idle, so a gate
above a gated probe opens only in the cycle in which a configuration command
passes its stage, and a phase is measured only between two open cycles. The
calendar row gate (``u_demux.u_row_gate``) takes ``data9 || row_read9`` as its
enable, and ``row_read9`` and the command registers before it have no reset
and load only through gates of their own. Its enable is therefore unknown from
the reset to the first command, and its clock with it.

The testbench now forces the enable of every gate between ``core_clk`` and a
gated probe high from the start, so that the probe sees every edge through the
gate cell, buffers and wires of its branch. ``scripts/switch_probes.py`` finds
these gates in the netlist. A probe without both phases in a switch window, or
on any of the three clocks outside the switches, or without an insertion
figure, is now an error (``no clock``). The reset before each switch out of
shift now releases ``rst_n`` with ``scan_clk`` stopped, as step 3 of the scan
test in the integration notes requires. The simulation was run again on run 19
with four build threads::

    make switch-sdf NETLIST=<run 19>/6_final.v SPEF_SS=<run 19 sign-off>/parasitics/SS.spef \
      SPEF_FF=<run 19 sign-off>/parasitics/FF.spef SWITCH_CLOCK_CSV_SS=<run 19>/clock/hi_slow.csv \
      SWITCH_CLOCK_CSV_FF=<run 19>/clock/hi_fast.csv SWITCH_THREADS=4

Both corners took under a minute after their SDF, which took about a minute
each. Every cell of both SDF files was matched with no parse error, and every
probe gave a figure in every rate at both corners, with no unknown clock.
The gates held open are these:

====== =============== ============================================ =========================================
Corner Probe           Sink                                         Gate
====== =============== ============================================ =========================================
SS     nearest_gated   ``u_demux.caldata8[66]``                     ``u_demux.u_cfg8_gate``
SS     farthest_gated  ``u_demux.row10[143]``                       ``u_demux.u_row_gate``
FF     nearest_gated   ``u_scheduler.gen_engine[10].u_engine.``     ``u_scheduler.gen_engine[10].u_engine.``
                       ``following[1]``                             ``u_order_gate``
FF     farthest_gated  ``u_demux.word10[33]``                       ``u_demux.u_cfg10_gate``
====== =============== ============================================ =========================================

Shortest phases outside the switches, in ps, high/low, and the insertion
from the ``clk_hi`` port in ps. In shift every probe keeps more than 2,485 ps
in each phase.

====== =============== ============ ============ =========
Corner Probe           clk_hi       clk_lo       Insertion
====== =============== ============ ============ =========
SS     core_clk        350.7/358.5  468.2/475.2  103.7
SS     root            350.1/359.1  467.6/475.8  123.0
SS     nearest         362.2/347.0  479.7/463.7  358.7
SS     farthest        361.4/347.9  478.9/464.5  387.9
SS     nearest_gated   366.3/342.9  483.9/459.5  354.0
SS     farthest_gated  361.5/347.7  479.1/464.3  387.4
FF     core_clk        352.2/357.0  469.8/473.6  54.5
FF     root            352.1/357.1  469.7/473.7  65.3
FF     nearest         361.2/348.0  478.8/464.6  222.7
FF     farthest        362.1/347.1  479.7/463.8  238.3
FF     nearest_gated   359.7/349.5  477.3/466.1  215.8
FF     farthest_gated  365.8/343.4  483.4/460.0  249.7
====== =============== ============ ============ =========

The figures of the free probes and of the switches are those of the first run
19 simulation to 0.1 ps. Within the switch windows no probe had a phase
shorter than outside them. The gated branches spread the phases most: the
low phase in hi is 342.9 ps at the nearest gated sink at SS, behind the gate
of the calendar command, and 343.4 ps at the farthest gated sink at FF,
behind the gate of the response word, against 347.0 and 347.1 ps at the free
sinks. In lo every probe keeps more than 459 ps. Both corners fail on the low
phase in hi at all four sinks (3,393 failures at each sink at SS and 3,391 at
FF), which is the open ``switch_sdf`` row::

    ERROR [15.702 ns] phase nearest_gated: low phase of 342.88 ps, limit 350 ps
    ERROR [15.706 ns] phase nearest: low phase of 347.02 ps, limit 350 ps
    RESULT failures phase nearest_gated 3393 count

Planted faults on run 19
------------------------

``make switch-sdf-inject`` ran the SS corner of the same netlist, with the
variables above, on the six planted copies and twice on the unchanged netlist
with a plusarg. It took 2 min 48 s. Every case failed at the checker named
for it:

================ ============================================================ ===============================
Case             First message of its checker                                 Failures of that checker
================ ============================================================ ===============================
enable_on        clock source: core_clk rose from clk_lo while clk_hi         1
                 selected
stage_removed    synchronizer: hi to lo, first clk_lo pulse on edge 2 of its  30 of 32 offsets
                 synchronizer, at least 3
running_bypassed synchronizer: hi to lo, first clk_lo pulse on edge 2 of its  21 of 32 offsets
                 synchronizer, at least 3
enable_high      phase core_clk: low phase of 316.30 ps, limit 350 ps         71 (shortest 22.7 ps)
request_stuck    switch time: hi to lo, no edge of clk_lo at core_clk 30.2 ns 2
                 after the request
enable_open      unknown clock core_clk: x                                    116
enabled          drained: STATUS 00000000 after 4 reads before hi to lo,      1
                 switch refused
gates_closed     no clock nearest_gated: no edge within a cycle for the       194 and 195 at the gated probes
                 insertion in hi
================ ============================================================ ===============================

The new case ``gates_closed`` leaves the gates above the gated probes as the
design drives them, as in the first run 19 simulation. It also shows the 12
unknown-clock failures of the row gate at ``farthest_gated`` and one at
``nearest_gated`` in test mode after a shift, where the gate's enable comes
from unknown capture data. The testbench no longer exempts gated probes in
test mode, because their gates are held open. The reset
check was seen to fail on a copy of the testbench that keeps ``scan_clk``
running through the release (4 failures over two offsets).

Not covered on run 19
---------------------

- The gated probes are measured with their gates held open, so the cycle in
  which a gate opens or closes is not measured there.
- The SS and FF extractions are again one RC corner.
- Timing checks were off and no traffic ran, as on run 17.

Run 20
------

Run 20 is the layout with the designed clock trunk of *Clock trunk rounds*.
Its tree has an even count of single inverters from the test mux to every
tap, so the root probe now sits on the trunk's first stage of the clock's
own polarity (``clktrunk_1_0/Y``), the second inverter after the test mux.
The same targets ran on the final netlist of run 20, with the SS extraction
of a sign-off run limited to the layout groups and the FF extraction of a
second such run on the same layout (one RC corner, so the two files have the
same size)::

    make switch-sdf

Every cell of both SDF files was matched, with no parse error, and every
probe gave a figure in every rate at both corners, with no unknown clock.
Each corner took under a minute and a half after its SDF, 6 min 7 s for the
whole target. ``runs/clock-switch-sdf.csv`` now holds the 384 switches of
this run, and was written by ``scripts/switch_summary.py`` from the two logs.

====== =============== ================================================ ==============================================
Corner Probe           Sink                                             Gate held open
====== =============== ================================================ ==============================================
SS     nearest         ``u_deskew.u_bank0_pair6.u_macro/clk``           none
SS     farthest        ``u_context.u_ctx_ram0.u_macro/rclk``            none
SS     nearest_gated   ``u_deskew.u_column_pair6.column1[6]``           ``u_deskew.u_column_pair6.u_column1_gate``
SS     farthest_gated  ``u_scheduler.gen_engine[7].u_engine.``          ``u_scheduler.gen_engine[7].u_engine.``
                       ``candidate[2]``                                 ``u_order_gate``
FF     nearest_gated   ``u_demux.gen_lane[19].block_q[49]``             ``u_demux.gen_pair[9].u_lane_gate``
FF     farthest_gated  as at SS                                         as at SS
====== =============== ================================================ ==============================================

The free probes are the same sinks at FF. Shortest phases outside the
switches, in ps, high/low, and the insertion from the ``clk_hi`` port in
ps. In shift every probe keeps more than 2,494 ps in each phase.

====== =============== ============ ============ =========
Corner Probe           clk_hi       clk_lo       Insertion
====== =============== ============ ============ =========
SS     core_clk        350.3/358.9  468.0/475.4  100.4
SS     root            347.0/362.2  464.6/478.8  150.1
SS     nearest         352.7/356.5  470.3/473.1  380.9
SS     farthest        353.3/355.9  471.0/472.4  422.3
SS     nearest_gated   354.1/355.1  471.8/471.6  378.7
SS     farthest_gated  357.5/351.7  475.1/468.3  420.4
FF     core_clk        352.2/357.0  469.9/473.5  52.0
FF     root            348.9/360.3  466.6/476.8  82.2
FF     nearest         354.2/355.0  471.9/471.5  225.4
FF     farthest        355.3/353.9  473.0/470.4  254.6
FF     nearest_gated   353.8/355.4  471.5/471.9  223.8
FF     farthest_gated  356.9/352.3  474.6/468.8  258.6
====== =============== ============ ============ =========

Every switch again ended within the limit at every offset, the slowest in
5.38 cycles of ``clk_lo`` (hi to lo at SS), and within the switch windows no
probe had a phase shorter than outside them.

====== ================ ============ ============ ============ ============ ============ ============ ======= ===========
Corner Switch           core_clk     Root         Nearest      Farthest     Near gated   Far gated    Time ns Slow cycles
====== ================ ============ ============ ============ ============ ============ ============ ======= ===========
SS     hi to lo         350.3/358.9  347.0/362.2  352.7/356.5  353.3/355.9  354.1/355.1  357.5/351.7  5.071   5.38
SS     lo to hi         350.3/358.9  347.0/362.2  352.7/356.5  353.3/355.9  354.1/355.1  357.5/351.7  5.050   5.35
SS     hi into shift    350.3/358.9  347.0/362.2  352.7/356.5  353.3/355.9  354.1/355.1  357.5/351.7  15.578  3.12
SS     shift out to hi  350.3/358.9  347.0/362.2  352.7/356.5  353.3/355.9  354.1/355.1  357.5/351.7  17.043  3.41
SS     lo into shift    468.0/475.4  464.6/478.8  470.3/473.1  471.0/472.4  471.8/471.6  475.1/468.3  15.750  3.15
SS     shift out to lo  468.0/475.4  464.6/478.8  470.3/473.1  471.0/472.4  471.8/471.6  475.1/468.3  17.457  3.49
FF     hi to lo         352.2/357.0  348.9/360.3  354.2/355.0  355.3/353.9  353.8/355.4  356.9/352.3  5.023   5.32
FF     lo to hi         352.2/357.0  348.9/360.3  354.2/355.0  355.3/353.9  353.8/355.4  356.9/352.3  5.002   5.30
FF     hi into shift    352.2/357.0  348.9/360.3  354.2/355.0  355.3/353.9  353.8/355.4  356.9/352.3  15.550  3.11
FF     shift out to hi  352.2/357.0  348.9/360.3  354.2/355.0  355.3/353.9  353.8/355.4  356.9/352.3  16.995  3.40
FF     lo into shift    469.9/473.5  466.6/476.8  471.9/471.5  473.0/470.4  471.5/471.9  474.6/468.8  15.722  3.14
FF     shift out to lo  469.9/473.5  466.6/476.8  471.9/471.5  473.0/470.4  471.5/471.9  474.6/468.8  17.408  3.48
====== ================ ============ ============ ============ ============ ============ ============ ======= ===========

Every sink probe, free or gated, now meets both phases in hi at both
corners. The lowest is the low phase of 351.7 ps at the farthest gated sink
at SS, against 342.9 ps at the nearest gated sink of run 19. ``core_clk``
reads 350.3 ps high at SS, 0.4 ps less than on run 19.

Both corners still fail, on the root probe alone, at every ``clk_hi`` cycle
(3,458 failures at SS and 3,456 at FF, and no other checker failed)::

    ERROR [15.070 ns] phase root: high phase of 348.93 ps, limit 350 ps
    RESULT failures phase root 3456 count
    SWITCH FAIL

The first inverter of the trunk drives the two centre inverters and their
wire, and the second one its half of the strip, so the pair does not cancel.
Together they shorten the high phase by 3.4 ps at SS (350.32 to 346.96 ps)
and by 3.3 ps at FF. The levels below lengthen it again, and the four sink
probes read 2.4 to 7.2 ps more high phase than ``core_clk`` at SS. The requirement of 350 ps at every
stage of the tree is therefore missed at the trunk's first stage by 3.04 ps
at SS and 1.07 ps at FF, though no register sees a short phase. The row
``switch_sdf`` of ``signoff/pending`` stays open for it.

``make switch-sdf-inject THREADS=2`` ran the planted faults on the netlist of
run 20 (2 min 40 s). Each of the eight was caught at its own check, apart
from the root probe's phase, which fails on the clean netlist too::

    inject: enable_on caught at ERROR [12.103 ns] clock source: core_clk rose from clk_lo while clk_hi selected
    inject: stage_removed caught at ERROR [49.494 ns] synchronizer: hi to lo, first clk_lo pulse on edge 2 of its synchronizer, at least 3
    inject: running_bypassed caught at ERROR [49.494 ns] synchronizer: hi to lo, first clk_lo pulse on edge 2 of its synchronizer, at least 3
    inject: enable_high caught at ERROR [13.990 ns] phase core_clk: low phase of 318.91 ps, limit 350 ps
    inject: request_stuck caught at ERROR [68.247 ns] switch time: hi to lo, no edge of clk_lo at core_clk 30.2 ns after the request
    inject: enable_open caught at ERROR [10.628 ns] unknown clock core_clk: x
    inject: enabled caught at ERROR [74.211 ns] drained: STATUS 00000000 after 4 reads before hi to lo, switch refused
    inject: gates_closed caught at ERROR [24.532 ns] no clock nearest_gated: no edge within a cycle for the insertion in hi

Not covered on run 20
---------------------

- The probes cover the root, two free and two gated sinks, not every tap of
  the trunk. The taps were measured by the trunk table only, which reads
  349.06 ps at the lowest tap at SS (*Clock trunk rounds*).
- The SS and FF extractions are again one RC corner, timing checks were off
  and no traffic ran.

Run 20 with every trunk stage probed
------------------------------------

The specification asks that the switching simulation probe ``core_clk``,
every stage of its polarity on the trunk paths to the lowest and the highest
tap, those two taps, and the sinks with the least high and the least low
phase. ``scripts/switch_probes.py`` now finds ``core_clk`` by its clock cone
instead of its instance name, reads the taps from the stage table of each
corner, and picks the sinks by phase from the clock report, both the gated
and the free one of each phase. It found the NAND2 of the test mux as the
only tree source that ``scan_clk``, ``clk_hi`` and ``clk_lo`` all reach
(28,607 registers below it), and the rate mux's NOR2 with ``clk_hi`` and
``clk_lo`` alone (3 registers).

``make stage-table`` did not exist yet, so each corner's stage table was a
stand-in of tap rows written from ``make trunk-table`` on run 20's
``6_final.odb`` with the sign-off extraction. Its taps read 349.24 to
352.45 ps of high phase at SS and 349.92 to 351.42 ps at FF. The same
netlist, extraction (SS and FF files of the whole sign-off run, which are
equal apart from their date) and clock reports as before were used::

    make switch-sdf NETLIST=<run 20>/6_final.v SPEF_SS=<run 20 sign-off>/parasitics/SS.spef \
      SPEF_FF=<run 20 sign-off>/parasitics/FF.spef SWITCH_CLOCK_CSV_SS=<run 20>/clock/hi_slow.csv \
      SWITCH_CLOCK_CSV_FF=<run 20>/clock/hi_fast.csv SWITCH_STAGE_CSV_SS=<stand-in>/hi_slow.csv \
      SWITCH_STAGE_CSV_FF=<stand-in>/hi_fast.csv
    make switch-sdf-inject (same variables)

The whole target took 200 s of wall time, of which 62 s and 56 s were the
two SDF files and 40 s and 38 s the SS and FF sweeps, and 81 s when run again
on the same SDF files. Every cell of both SDF files was matched with no
parse error, and every probe gave a figure in every rate at both corners.
Shortest phases outside the switches in ps, high/low, and the insertion
from the ``clk_hi`` port in ps. In shift every probe keeps more than
2,495 ps in each phase.

====== ================= ================================================== ============= ============= =========
Corner Probe             Pin                                                clk_hi        clk_lo        Insertion
====== ================= ================================================== ============= ============= =========
SS     core_clk          ``u_clock.u_test_mux.u_combine.g_nand.u_nand/Y``   350.32/358.88 467.97/475.43 100.4
SS     clktrunk_1_0      ``clktrunk_1_0/Y``                                 346.96/362.24 464.61/478.79 150.1
SS     clktrunk_1_1      ``clktrunk_1_1/Y``                                 347.04/362.16 464.69/478.71 149.3
SS     clktrunk_3_0      ``clktrunk_3_0/Y``                                 350.17/359.03 467.82/475.58 244.8
SS     clktrunk_3_2      ``clktrunk_3_2/Y``                                 349.43/359.77 467.08/476.32 241.7
SS     clktrunk_pair_0_a ``clktrunk_pair_0_a/Y``                            352.29/356.91 469.94/473.46 280.8
SS     clktrunk_pair_3_a ``clktrunk_pair_3_a/Y``                            351.73/357.47 469.38/474.02 278.2
SS     lowest_tap        ``clktrunk_5_9/Y``                                 349.49/359.71 467.14/476.26 310.3
SS     highest_tap       ``clktrunk_5_0/Y``                                 352.58/356.62 470.23/473.17 302.4
SS     least_high_gated  ``u_output.gen_pair[4].data_q[100]``               351.02/358.18 468.67/474.73 413.1
SS     least_high_free   ``u_demux.lane_cfg11[15]``                         351.65/357.55 469.30/474.10 386.7
SS     least_low_gated   ``u_deskew.u_column_pair0.write_data[3]``          358.01/351.19 475.66/467.74 409.9
SS     least_low_free    ``u_config.group_number[10][0]``                   356.90/352.30 474.55/468.85 403.6
FF     core_clk          as at SS                                           352.19/357.01 469.88/473.52 52.0
FF     clktrunk_1_0      ``clktrunk_1_0/Y``                                 348.93/360.27 466.62/476.78 82.2
FF     clktrunk_3_0      ``clktrunk_3_0/Y``                                 352.18/357.02 469.87/473.53 144.7
FF     clktrunk_3_1      ``clktrunk_3_1/Y``                                 351.63/357.57 469.32/474.08 151.1
FF     clktrunk_pair_0_a ``clktrunk_pair_0_a/Y``                            353.43/355.77 471.12/472.28 167.6
FF     lowest_tap        ``clktrunk_5_4/Y``                                 351.98/357.22 469.67/473.73 187.1
FF     highest_tap       ``clktrunk_5_0/Y``                                 353.27/355.93 470.96/472.44 178.5
FF     least_high_gated  ``u_deskew.u_column_pair6.column1[17]``            352.98/356.22 470.67/472.73 224.8
FF     least_high_free   ``u_deskew.store_row[1]``                          353.45/355.75 471.14/472.26 227.8
FF     least_low_gated   ``u_scheduler.gen_engine[7].u_engine.``            356.91/352.29 474.60/468.80 258.6
                         ``candidate[2]``
FF     least_low_free    ``u_scheduler.count_next[15][3]``                  356.24/352.96 473.93/469.47 246.7
====== ================= ================================================== ============= ============= =========

The sink pins are the ``CLK`` pins of these registers. The gated sinks sit
behind ``clkgate_copy_29`` and ``clkgate_copy_90`` at SS and behind
``u_deskew.u_column_pair6.u_column1_gate.u_cell`` and
``u_scheduler.gen_engine[7].u_engine.u_order_gate.u_cell`` at FF, whose
enables the testbench holds high. No probe had a shorter phase in a switch
window than outside the switches, and every switch ended within 5.38 cycles
of ``clk_lo`` at SS and 5.32 at FF, as before.

Both corners fail, as the trunk table predicted. At SS four probes miss the
high phase in hi, each at every ``clk_hi`` cycle (3,458 failures each): the
two second-level inverters, the third-level inverter on the way to the
lowest tap, and the lowest tap itself. At FF only ``clktrunk_1_0`` misses
(3,456 failures). ``core_clk``, the highest tap and every sink meet both
phases at both corners::

    ERROR [15.135 ns] phase clktrunk_1_1: high phase of 347.04 ps, limit 350 ps
    ERROR [15.136 ns] phase clktrunk_1_0: high phase of 346.96 ps, limit 350 ps
    ERROR [15.230 ns] phase clktrunk_3_2: high phase of 349.43 ps, limit 350 ps
    RESULT failures phase lowest_tap 3458 count
    SWITCH FAIL

The taps were picked by the trunk table, which times both edges late. The
simulation at FF takes the early delays, so the tap that the table reads
lowest there (``clktrunk_5_4``, 349.92 ps) reads 351.98 ps in the
simulation.

``make switch-sdf-inject`` ran the eight planted faults on the same netlist
in 167 s, and each was caught at its own check. The gated probes are now
named ``least_high_gated`` and ``least_low_gated``, so the message of
``gates_closed`` takes underscores::

    inject: enable_on caught at ERROR [12.103 ns] clock source: core_clk rose from clk_lo while clk_hi selected
    inject: stage_removed caught at ERROR [49.494 ns] synchronizer: hi to lo, first clk_lo pulse on edge 2 of its synchronizer, at least 3
    inject: running_bypassed caught at ERROR [49.494 ns] synchronizer: hi to lo, first clk_lo pulse on edge 2 of its synchronizer, at least 3
    inject: enable_high caught at ERROR [13.990 ns] phase core_clk: low phase of 318.91 ps, limit 350 ps
    inject: request_stuck caught at ERROR [68.247 ns] switch time: hi to lo, no edge of clk_lo at core_clk 30.2 ns after the request
    inject: enable_open caught at ERROR [10.628 ns] unknown clock core_clk: x
    inject: enabled caught at ERROR [74.211 ns] drained: STATUS 00000000 after 4 reads before hi to lo, switch refused
    inject: gates_closed caught at ERROR [24.532 ns] no clock least_high_gated: no edge within a cycle for the insertion in hi

Not covered by this run:

- The taps came from a stand-in for the stage table, not from
  ``make stage-table``. With the real table the taps, and so the stages
  between, can differ.
- Only the trunk stages on the paths to the two taps are probed, not every
  trunk stage. The other taps and their stages were measured by the trunk
  table alone.
- The SS and FF extractions are one RC corner, timing checks were off and no
  traffic ran, as before.

Run 20 with the mux chain probed and zero pulse limits
------------------------------------------------------

A review of the clock plan found three gaps in the probes above. The
inverted nodes of the mux chain were not probed, so a glitch there that the
next cell swallows would not be seen. A cell delay in the simulation is
inertial: in a two-inverter check with SDF delays, pulses of 5 and 15 ps into
an inverter of 20 ps left no trace at its output, and one of 25 ps passed.
And each corner picked its own taps and sinks, so an extreme of one corner
was not measured at the other.

``scripts/switch_probes.py`` now walks the mux chain back from ``core_clk``
to the clock ports. The rate mux NOR2 and its inverter carry the rate clock
in every mode and are probes like the others, the NOR2 read inverted so that
its phases are those of ``core_clk``. The port buffers, the four mux gates and
the test mux input inverters stop while their own mux selects the other side,
so they are side probes, judged on every pulse and required to show both
phases in the run. The taps and sinks are the union of the extremes of the
hi stage tables (``make stage-table`` on run 20, routed, with the views'
SPEF) and clock reports of the slow, typical and fast corners, 23 probes and
9 side probes at both corners. The simulator offers no option for transport
delays, but it reads ``PATHPULSE`` from the SDF, so the runs take a copy of
each SDF in which the 2,445 paths of the 2,443 cells of the clock network
have zero pulse limits. The commands were::

    make stage-table STAGE_DB=<run 20>/6_final.odb STAGE_SPEF_DIR=<run 20>/views
    make switch-sdf NETLIST=<run 20>/6_final.v SPEF_SS=<run 20 sign-off>/parasitics/SS.spef \
      SPEF_FF=<run 20 sign-off>/parasitics/FF.spef SWITCH_CLOCK_DIR=<run 20>/clock SWITCH_THREADS=4
    make switch-sdf-inject (same variables)

``make switch-sdf`` took 6 min 59 s after the two SDF files (63 s, written
side by side): 219 s for the SS sweep and 181 s for FF. The SS sweep took
about 40 s with the plain delays, and 330 s with zero limits on every path of
the netlist, with the same figures to 0.01 ps. Every cell of both SDF files
was matched with no parse error, and every probe and side probe gave both
phases. ``runs/clock-switch-sdf.csv`` now holds the 384 switches of this
run, with the 23 probes in the same columns at both corners.

Shortest phases in steady hi, in ps, high/low in the sense of ``core_clk``.
In lo every node keeps more than 464 ps and in shift more than 2,497 ps.

======================== ============================================ ============= =============
Node                     Pin                                          SS            FF
======================== ============================================ ============= =============
clk_hi_port_buffer       ``clk_hi_port_buffer/Y``                     355.58/353.62 354.69/354.51
rate_mux_gate_a          ``u_clock.u_rate_mux.u_gate_a.u_cell/GCLK``  356.31/352.89 355.00/354.20
rate_mux_nor_inverted    ``u_clock.u_rate_mux.u_combine.g_nor.u_nor`` 356.33/352.87 354.32/354.88
rate_mux_inv             ``u_clock.u_rate_mux.u_combine.g_nor.u_inv`` 354.09/355.11 353.87/355.33
test_mux_gate_a          ``u_clock.u_test_mux.u_gate_a.u_cell/GCLK``  354.75/354.45 354.05/355.15
test_mux_inv_a_inverted  ``u_clock.u_test_mux.u_combine.g_nand.``     355.51/353.69 354.38/354.82
                         ``u_inv_a``
core_clk                 ``u_clock.u_test_mux.u_combine.g_nand.``     350.32/358.88 352.19/357.01
                         ``u_nand``
======================== ============================================ ============= =============

The side probes are measured over the whole run, so their figures for the
rate mux gates and the port buffers include the phases of their own clock
while it is not selected. ``clk_lo`` and ``scan_clk`` keep more than 469 ps
and 2,497 ps at every node of their sides. The figures agree with the stage
table to 0.3 ps (the NOR2 reads 356.36/352.64 ps there at SS). Every node of
the mux chain meets both phases at both corners, the lowest being the low
phase of 352.87 ps at the NOR2 output at SS.

The union adds ``clktrunk_3_1``, the stage above the lowest tap at FF
(``clktrunk_5_4``), and that tap to the SS run, and ``clktrunk_1_1``,
``clktrunk_3_2``, ``clktrunk_pair_3_a`` and the lowest tap at SS
(``clktrunk_5_9``) to the FF run, with the sinks of all three corners. Both
are measured where they were not before. At SS the FF tap misses too::

    RESULT failures phase clktrunk_3_1 3458 count
    RESULT failures phase lowest_tap_fast 3458 count

====================== ============= ============= ============= =============
Probe                  Pin           SS            FF            Insertion SS
====================== ============= ============= ============= =============
clktrunk_1_0           clktrunk_1_0  346.96/362.24 348.93/360.27 150.1
clktrunk_1_1           clktrunk_1_1  347.04/362.16 348.98/360.22 149.3
clktrunk_3_1           clktrunk_3_1  349.53/359.67 351.63/357.57 252.4
clktrunk_3_2           clktrunk_3_2  349.43/359.77 351.27/357.93 241.7
lowest_tap_slow        clktrunk_5_9  349.49/359.71 352.27/356.93 310.3
lowest_tap_fast        clktrunk_5_4  349.57/359.63 351.98/357.22 312.5
highest_tap_slow       clktrunk_5_0  352.58/356.62 353.27/355.93 302.4
====================== ============= ============= ============= =============

So SS fails at six probes, each at every ``clk_hi`` cycle (3,458 failures
each), and FF at ``clktrunk_1_0`` and ``clktrunk_1_1`` (3,456 each), against
one at FF before. All are trunk stages or taps of the open rows
``core_clk_phase`` and ``switch_sdf``. Every sink probe of the three corners
meets both phases at both corners (lowest 351.19 ps, the low phase of
``least_low_gated_slow`` at SS). Every switch again ended within 5.38 cycles
of ``clk_lo`` at SS and 5.32 at FF, and within the switch windows no probe
had a phase shorter than outside them.

``make switch-sdf-inject`` ran the nine cases at SS in 20 min 52 s. Eight
were caught at their own checks, with the same first messages as before::

    inject: enable_on caught at ERROR [12.103 ns] clock source: core_clk rose from clk_lo while clk_hi selected
    inject: stage_removed caught at ERROR [49.494 ns] synchronizer: hi to lo, first clk_lo pulse on edge 2 of its synchronizer, at least 3
    inject: running_bypassed caught at ERROR [49.494 ns] synchronizer: hi to lo, first clk_lo pulse on edge 2 of its synchronizer, at least 3
    inject: enable_high caught at ERROR [13.990 ns] phase core_clk: low phase of 318.91 ps, limit 350 ps
    inject: request_stuck caught at ERROR [68.247 ns] switch time: hi to lo, no edge of clk_lo at core_clk 30.2 ns after the request
    inject: enable_open caught at ERROR [10.628 ns] unknown clock core_clk: x
    inject: enabled caught at ERROR [74.211 ns] drained: STATUS 00000000 after 4 reads before hi to lo, switch refused
    inject: combine_glitch caught at ERROR [13.280 ns] phase core_clk: high phase of 7.74 ps, limit 350 ps

``gates_closed`` failed at its own check too (``no clock
least_high_gated_slow: no edge within a cycle for the insertion in hi``,
194 to 196 failures at five of the six gated probes, while
``least_low_gated_fast`` behind the order gate of a scheduler engine got its
clock through the gate as the design drives it), but the message that
the target expects still named the probe without its corner, so the target
counted the case as not caught and failed. The expected message now takes
the corner suffix, and the case alone passed the target in 3 min 56 s::

    make switch-sdf-inject (same variables) SWITCH_INJECTS=+inject=gates_closed/no.clock.[a-z_]*_gated_[a-z]*:
    inject: gates_closed caught at ERROR [24.532 ns] no clock least_high_gated_slow: no edge within a cycle for the insertion in hi

The whole target was not run again with that message, and
``least_high_gated_slow`` and ``least_high_gated_fast`` also read 66 and 64
unknown clocks there, from gate enables that the design leaves unknown.

The probes of the mux chain also show more of the planted faults. With
``enable_on`` the rate mux output gives a low phase of 185.0 ps in test mode
(14 failures at each of its two probes), where the test mux keeps it from
``core_clk``. With ``enable_high`` the shortest low phase at ``core_clk`` is
now 6.21 ps, against 22.7 ps on run 19 and 21.1 ps on run 17 with inertial
delays, and the rate mux nodes and the test mux gate fail as well.

Planted glitch
~~~~~~~~~~~~~~

The new case ``combine_glitch`` adds two cells without delays that drop the
scan input of the test mux NAND2 for one NOR2 delay (about 12 ps) at each
rise of the ``clk_hi`` gate, while ``core_clk`` is low. The NAND2 turns it
into a high pulse of 7.74 ps at ``core_clk``, narrower than its own delay.
With zero pulse limits it is caught at once::

    inject: combine_glitch caught at ERROR [13.280 ns] phase core_clk: high phase of 7.74 ps, limit 350 ps
    inject: combine_glitch: RESULT failures phase core_clk 13895 count

The same case run on the plain SDF (``SWITCH_SDF=fxs.sdf``, 44 s) fails only
with the six trunk failures of the unchanged netlist, so the NAND2 swallowed
the pulse and it was not caught::

    inject: combine_glitch failed without the message phase.core_clk:.high.phase

The pulse did not reach the trunk probes below ``core_clk``. The pulse
limits cover cell paths only, and the wire delays of the SDF stay inertial.
The 7.74 ps pulse leaves the first trunk inverter about 9.8 ps wide by its
SDF delays, and the wire from there to ``clktrunk_1_0`` has a delay of about
16 ps, which most likely swallowed it. A glitch that is narrower than a wire
delay of the trunk is therefore seen only at a probe above that wire. The
wires of the mux chain have delays under 1 ps.

Not covered by this run:

- Wire delays stay inertial, as above, so a glitch narrower than a wire
  delay can still vanish between two probes.
- The side probes report their shortest phases over the whole run, not per
  switch window, and their figures are not in ``switch.csv``.
- Only the trunk stages of the clock's own polarity on the paths to the
  picked taps are probed. The inverted trunk stages and the other taps were
  measured by the stage table alone.
- The SS and FF extractions are one RC corner, timing checks were off and no
  traffic ran, as before.

Run 21
------

``make switch-sdf`` ran on run 21 inside ``make signoff`` from a clean
checkout of the release 1.2 commit, with the SPEF of that checkout's own
sign-off run and the probe set of its stage tables and clock reports (23
probes and 9 side probes at both corners). Both SDFs matched every cell.
``runs/clock-switch-sdf.csv`` now holds run 21's figures. In hi outside the
switches, high/low in ps:

=========================== ================= =================
Probe                       SS                FF
=========================== ================= =================
core_clk                    **349.83**/359.37 352.60/356.60
rate mux NOR2 (read inv.)   356.21/352.99     354.16/355.04
rate mux inverter           352.12/357.08     353.38/355.82
clktrunk_1_0                **348.60**/360.60 352.34/356.86
clktrunk_1_1                **348.42**/360.78 352.29/356.91
clktrunk_3_1                350.72/358.48     353.15/356.05
clktrunk_3_3                350.77/358.43     353.98/355.22
lowest tap of SS            350.25/358.95     353.82/355.38
highest tap of SS           353.88/355.32     355.42/353.78
least low phase, gated      358.13/351.07     356.08/353.12
least low phase, free       357.74/351.46     355.89/353.31
least low phase, TT pick    357.94/351.26     358.99/350.21
=========================== ================= =================

SS fails at three probes, each at every clk_hi cycle (3,458 failures each):
core_clk and the two inverters of the trunk's first pair, as the stage table
predicts (349.47, 348.01 and 347.84 ps there). FF passes at every probe, the
lowest the low phase of 350.21 ps at the sink picked by the TT clock report.
Every sink probe meets at both corners, and the slowest switch took 5.40
cycles of the slower clock at SS and 5.34 at FF.

``make switch-sdf-inject`` in the same release run caught the first seven
planted faults at their own checks. The last two, gates_closed and
combine_glitch, ran while the machine's disk had filled with the power
simulations' dumps, and their logs are empty, so the target failed. The
target was run again alone in the same checkout and caught all nine faults,
each at its own check (exit 0)::

    inject: gates_closed caught at ERROR [24.532 ns] no clock least_high_gated_slow: no edge within a cycle for th...
    inject: combine_glitch caught at ERROR [13.282 ns] phase core_clk: high phase of 6.22 ps, limit 350 ps

Run 22
------

``make switch-sdf`` ran on run 22 on the build of the release 1.3 commit,
with the views' SPEF and the probe set of its stage tables and clock
reports. ``runs/clock-switch-sdf.csv`` now holds run 22's figures. In hi
outside the switches, high/low in ps:

=========================== ================= =================
Probe                       SS                FF
=========================== ================= =================
core_clk                    **349.72**/359.48 351.74/357.46
rate mux NOR2 (read inv.)   356.46/352.74     354.15/355.05
rate mux inverter           353.64/355.56     353.21/355.99
clktrunk_1_0                **348.53**/360.67 351.70/357.50
clktrunk_1_1                **348.62**/360.58 351.73/357.47
clktrunk_3_2                351.48/357.72     353.76/355.44
clktrunk_3_3                351.85/357.35     354.36/354.84
lowest tap of SS            350.59/358.61     354.60/354.60
highest tap of SS           353.61/355.59     354.87/354.33
least low phase, gated      358.67/350.53     357.21/351.99
least low phase, free       358.36/350.84     357.93/351.27
least low phase, TT pick    357.76/351.44     359.03/350.17
=========================== ================= =================

SS fails at the same three probes as on run 21, at every clk_hi cycle
(3,458 failures each): core_clk and the two inverters of the trunk's first
pair, which the stage table reads at 349.39, 348.01 and 348.13 ps. FF passes
at every probe, the lowest the low phase of 350.17 ps at the gated sink
picked by the TT clock report. Every sink probe meets at both corners, and
the slowest switch took 5.40 cycles of the slower clock at SS and 5.34 at
FF. ``make switch-sdf-inject`` caught all nine planted faults, each at its
own check.
