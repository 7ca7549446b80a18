=============================
Requena-FXS integration notes
=============================

Requena-FXS is a strip-shaped partition that sits between the PCS slice on its
south edge and the client MAC slice on its north edge, one per 1.6 Tb/s port
slice. It is hardened as one level in ASAP7, with its clocks, mode select and
reset entering at the center of the south edge. The ports and beat formats are
specified in the *Requena-FXS interface* document.

Outline
=======

The block is a hard macro whose origin is the lower left corner of its die.
The core, which holds the cell rows and the macros, is inset by 2.16 um on
every side. The specification derives its size (section Sizes and margins).

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Box
     - Lower left (um)
     - Upper right (um)
     - Size (um)
   * - Die
     - 0, 0
     - 571.536, 130.410
     - 571.536 x 130.410
   * - Core
     - 2.160, 2.160
     - 569.376, 128.250
     - 567.216 x 126.090

Signals are routed on M2 to M7 inside the block, and M8 and M9 carry its power
grid. The abstract blocks every routing layer over the whole die, so no chip
wiring crosses the block and each pin is reached at the die edge. Every signal
pin is a rectangle that touches the die boundary. On the south and north edges
it is 0.024 um wide and 0.192 um deep on M5, and on the west edge 0.192 um
deep and 0.024 um tall on M4. The east edge has no pins. The outline and the
pin shapes are those of the routed layout of run 22, the same as those of run
21.

Placement by unit
-----------------

The picture shows the routed layout of run 22. The standard cells are coloured
by the unit that holds them, and the clock trunk and trees above the leaf
buffers, with the clock muxes of ``u_clock``, are drawn in yellow. The 27
macros are the hatched boxes, the payload pairs along the middle and the meta,
calendar and context memories in the center column. ``make picture-units``
draws it from the final DEF.

.. image:: images/place_units.png
   :alt: Routed layout of run 22 with the cells coloured by unit: u_input
         along the south edge, u_deskew mostly east of the center column,
         u_scheduler, u_demux and u_config mostly west of it, and the clock
         tree spreading from the center of the core

Synthesis keeps the unit only in the names of registers, kept cells and
macros. Each other cell takes the unit of most of its neighbours in the
netlist, so a cell on the boundary between two units can be drawn in either
colour. Of 93,049 such cells on run 22, 233 have no neighbour with a unit
and are left uncoloured.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Pins
     - Edge
     - Position
   * - ``in_data`` block k (66 bits)
     - south
     - Below lane pair k/2 (rounded down), pairs 0 to 4 west of center and 5
       to 9 east.
   * - ``in_valid``, ``in_tag``, ``in_oh``, ``in_cfg``
     - south
     - Center.
   * - ``clk_hi``, ``clk_lo``, ``scan_clk``, ``rst_n``, ``rate_sel``,
       ``test_mode``
     - south
     - Center, beside the clock root.
   * - ``out_data`` block k (66 bits), ``out_client`` of block k (7 bits)
     - north
     - Above lane pair k/2.
   * - ``out_valid``, ``out_resp``
     - north
     - Center.
   * - ``scan_en``, ``scan_in`` (30), ``scan_out`` (30)
     - west
     - Along the edge.

Each lane's input and output pins lie in one column across the strip, so the
PCS and MAC slices should order their pins by lane in the same way.

Pin orders
----------

The tables below give the pins along each edge in order, with consecutive bits
of one port in one row. Positions are pin centers, measured from the lower
left corner of the die. The tables were written by ``scripts/pin_table.py``
from the routed layout of run 19, and are the same as those of run 15, the
first layout on the outline re-derived from the frozen netlist. The pin files
of the views of run 20 and run 21 are identical to that of run 19, and the
abstract of run 22 is identical to that of run 21. Pins are fixed by the
floorplan and do not move in later stages, and ``make views`` writes the
position of every pin of the final layout to ``fxs_top_pins.csv``.

On the south edge each ``in_data`` row is one lane pair, blocks 2m and 2m+1,
below its two macros. The control, clock and reset pins stand between pairs 4
and 5, at the center of the strip. On the north edge each lane has its 66 ``out_data`` bits followed by its 7
``out_client`` bits, and ``out_valid`` and ``out_resp`` stand at the center.
On the west edge ``scan_en`` is lowest, and the chains follow from south to
north, each with its ``scan_in`` below its ``scan_out``.

.. Pin tables written by scripts/pin_table.py from build/fxs/flow/results/asap7/fxs_top/base/6_final.def of run 19

.. list-table:: South edge, west to east
   :header-rows: 1
   :widths: 52 10 10 14 14

   * - Pins
     - Count
     - Layer
     - First x (um)
     - Last x (um)
   * - ``in_data[0:131]``
     - 132
     - M5
     - 2.844
     - 50.412
   * - ``in_data[132:263]``
     - 132
     - M5
     - 51.756
     - 99.372
   * - ``in_data[264:395]``
     - 132
     - M5
     - 100.716
     - 148.332
   * - ``in_data[396:527]``
     - 132
     - M5
     - 149.628
     - 197.244
   * - ``in_data[528:659]``
     - 132
     - M5
     - 198.588
     - 246.204
   * - ``in_valid``
     - 1
     - M5
     - 280.236
     -
   * - ``in_tag[0:3]``
     - 4
     - M5
     - 281.148
     - 283.932
   * - ``in_oh``
     - 1
     - M5
     - 284.844
     -
   * - ``in_cfg``
     - 1
     - M5
     - 285.804
     -
   * - ``rst_n``
     - 1
     - M5
     - 286.716
     -
   * - ``clk_hi``
     - 1
     - M5
     - 287.628
     -
   * - ``clk_lo``
     - 1
     - M5
     - 288.540
     -
   * - ``scan_clk``
     - 1
     - M5
     - 289.452
     -
   * - ``rate_sel``
     - 1
     - M5
     - 290.412
     -
   * - ``test_mode``
     - 1
     - M5
     - 291.324
     -
   * - ``in_data[660:791]``
     - 132
     - M5
     - 325.356
     - 372.972
   * - ``in_data[792:923]``
     - 132
     - M5
     - 374.268
     - 421.884
   * - ``in_data[924:1055]``
     - 132
     - M5
     - 423.228
     - 470.844
   * - ``in_data[1056:1187]``
     - 132
     - M5
     - 472.188
     - 519.756
   * - ``in_data[1188:1319]``
     - 132
     - M5
     - 521.100
     - 568.716

.. list-table:: North edge, west to east
   :header-rows: 1
   :widths: 52 10 10 14 14

   * - Pins
     - Count
     - Layer
     - First x (um)
     - Last x (um)
   * - ``out_data[0:65]``
     - 66
     - M5
     - 2.844
     - 24.156
   * - ``out_client[0:6]``
     - 7
     - M5
     - 24.492
     - 26.460
   * - ``out_data[66:131]``
     - 66
     - M5
     - 26.796
     - 48.108
   * - ``out_client[7:13]``
     - 7
     - M5
     - 48.444
     - 50.412
   * - ``out_data[132:197]``
     - 66
     - M5
     - 51.756
     - 73.116
   * - ``out_client[14:20]``
     - 7
     - M5
     - 73.452
     - 75.420
   * - ``out_data[198:263]``
     - 66
     - M5
     - 75.708
     - 97.068
   * - ``out_client[21:27]``
     - 7
     - M5
     - 97.404
     - 99.372
   * - ``out_data[264:329]``
     - 66
     - M5
     - 100.716
     - 122.076
   * - ``out_client[28:34]``
     - 7
     - M5
     - 122.412
     - 124.380
   * - ``out_data[330:395]``
     - 66
     - M5
     - 124.668
     - 146.028
   * - ``out_client[35:41]``
     - 7
     - M5
     - 146.364
     - 148.332
   * - ``out_data[396:461]``
     - 66
     - M5
     - 149.628
     - 170.988
   * - ``out_client[42:48]``
     - 7
     - M5
     - 171.324
     - 173.292
   * - ``out_data[462:527]``
     - 66
     - M5
     - 173.580
     - 194.940
   * - ``out_client[49:55]``
     - 7
     - M5
     - 195.276
     - 197.244
   * - ``out_data[528:593]``
     - 66
     - M5
     - 198.588
     - 219.948
   * - ``out_client[56:62]``
     - 7
     - M5
     - 220.284
     - 222.252
   * - ``out_data[594:659]``
     - 66
     - M5
     - 222.540
     - 243.900
   * - ``out_client[63:69]``
     - 7
     - M5
     - 244.236
     - 246.204
   * - ``out_valid``
     - 1
     - M5
     - 285.276
     -
   * - ``out_resp``
     - 1
     - M5
     - 286.284
     -
   * - ``out_data[660:725]``
     - 66
     - M5
     - 325.356
     - 346.716
   * - ``out_client[70:76]``
     - 7
     - M5
     - 347.052
     - 349.020
   * - ``out_data[726:791]``
     - 66
     - M5
     - 349.308
     - 370.668
   * - ``out_client[77:83]``
     - 7
     - M5
     - 371.004
     - 372.972
   * - ``out_data[792:857]``
     - 66
     - M5
     - 374.268
     - 395.628
   * - ``out_client[84:90]``
     - 7
     - M5
     - 395.964
     - 397.932
   * - ``out_data[858:923]``
     - 66
     - M5
     - 398.220
     - 419.580
   * - ``out_client[91:97]``
     - 7
     - M5
     - 419.916
     - 421.884
   * - ``out_data[924:989]``
     - 66
     - M5
     - 423.228
     - 444.588
   * - ``out_client[98:104]``
     - 7
     - M5
     - 444.924
     - 446.892
   * - ``out_data[990:1055]``
     - 66
     - M5
     - 447.180
     - 468.540
   * - ``out_client[105:111]``
     - 7
     - M5
     - 468.876
     - 470.844
   * - ``out_data[1056:1121]``
     - 66
     - M5
     - 472.188
     - 493.500
   * - ``out_client[112:118]``
     - 7
     - M5
     - 493.836
     - 495.804
   * - ``out_data[1122:1187]``
     - 66
     - M5
     - 496.140
     - 517.452
   * - ``out_client[119:125]``
     - 7
     - M5
     - 517.788
     - 519.756
   * - ``out_data[1188:1253]``
     - 66
     - M5
     - 521.100
     - 542.460
   * - ``out_client[126:132]``
     - 7
     - M5
     - 542.796
     - 544.764
   * - ``out_data[1254:1319]``
     - 66
     - M5
     - 545.052
     - 566.412
   * - ``out_client[133:139]``
     - 7
     - M5
     - 566.748
     - 568.716

.. list-table:: West edge, south to north
   :header-rows: 1
   :widths: 52 10 10 14 14

   * - Pins
     - Count
     - Layer
     - First y (um)
     - Last y (um)
   * - ``scan_en``
     - 1
     - M4
     - 4.188
     -
   * - ``scan_in[k]`` then ``scan_out[k]``, k = 0 to 29
     - 60
     - M4
     - 6.204
     - 126.204

Clocks
======

``clk_hi`` comes from slice PLL A, ``clk_lo`` from slice PLL B, and
``scan_clk`` from the test controller. The three are asynchronous to each
other. Inside the block, two glitch-free muxes make ``core_clk`` from them,
and one clock tree serves both rates.

The block assumes that PLL A delivers a 50% duty cycle at the ``clk_hi`` port.
At 1.41 GHz half a period is only a few picoseconds longer than the minimum
phase at ``core_clk`` (the specification, section Sizes and margins, gives the
margin), and the block's muxes and tree use that margin. Any duty-cycle error
at the port comes straight out of it, so an error in PLL A or in the route to
the port must be reported back, and the phase check is then repeated with the
real figure. ``clk_lo`` has a margin of over 115 ps.

On run 22 both phases of ``core_clk`` are 350 ps or more at every sink at SS,
TT and FF in hi and lo, with a 50% duty cycle at the port. The shortest is the
low phase in hi at SS and FF, 350.05 ps in ``make clock-report`` (350.10 ps at
TT), so the margin left for a duty-cycle error is 0.05 ps. At SS, core_clk
itself and four stages of the clock tree above the sinks read less than 350 ps
of high phase, the lowest 348.01 ps in ``make stage-table`` (see Known limits
and open items).

Insertion delay
---------------

The specification limits the insertion delay and skew of the tree in both
rates (section Clock muxes), so that the PCS and MAC slices can match this
block's insertion. The port budgets below rely on that match. The table gives
the rising-edge arrival at the 28,638 clock sinks of ``core_clk`` (28,607
register and 31 macro clock pins on run 22), counted from the clock port
through both muxes and the tree. The earliest arrival carries the 5% early
derate, and the latest and the mean carry the 5% late derate. Skew is the
larger spread of the late and of the early arrivals.

.. list-table::
   :header-rows: 1
   :widths: 10 12 18 18 18 24

   * - Mode
     - Corner
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Skew (ps)
   * - hi
     - SS
     - 317.7
     - 423.9
     - 443.9
     - 42.7
   * - hi
     - TT
     - 250.7
     - 335.3
     - 349.6
     - 35.0
   * - hi
     - FF
     - 215.1
     - 288.8
     - 304.1
     - 36.3
   * - lo
     - SS
     - 314.1
     - 421.1
     - 441.1
     - 42.7
   * - lo
     - TT
     - 247.9
     - 333.1
     - 347.4
     - 35.0
   * - lo
     - FF
     - 212.5
     - 286.7
     - 302.0
     - 36.3

The figures are those of ``make clock-report`` on run 22, which reads the
parasitics of the final layout at every corner. The mean is taken from the
same report's arrival at each sink. The two rates share the tree after the
rate mux and differ only in its input, so their figures differ by less than 4
ps. The macro clock pins load the tree with the capacitance of the
typical-only memory views. Shift mode is not measured by the clock report. Its
clock joins the same tree at the test mux.

Resets
======

``rst_n`` is the only reset. It is asserted asynchronously and forces
``out_valid`` and ``out_resp`` low at once. In functional mode it also stops
``core_clk``. In test mode ``core_clk`` keeps running on ``scan_clk``, so that
the synchronous resets act, and the core reset follows ``rst_n`` directly. Its
minimum lengths are given in the *Requena-FXS specification* (section Resets).

Bring the block up in functional mode as follows:

1. Hold ``rst_n`` low from power-up until the PLL of the selected clock has
   locked, and for at least the minimum length. The clocks may toggle
   irregularly while ``rst_n`` is low, because ``core_clk`` is stopped.
2. Set ``rate_sel`` and ``test_mode`` before ``rst_n`` rises and keep them
   steady.
3. Release ``rst_n``. The core leaves reset within the bound that the
   specification gives. Beats that the PCS slice offers earlier are ignored,
   so it can start sending at once or wait out the bound.
4. Write both calendar rows of each instance, its GROUP_NUM and its PHY_NUM,
   and then enable it with its group id in CTRL. The calendar is not reset,
   and PHY_NUM cannot be written while the instance is enabled.

A reset in mid-traffic discards the beats in flight and the stored rounds and
clears every register, so repeat step 4 after it. A reset during a clock switch abandons the
switch, and ``core_clk`` comes up on the clock that ``rate_sel`` and
``test_mode`` select when the reset ends. Scan test uses a reset of its own,
given in Scan test, and the block must be reset in functional mode after scan
shift and before you send traffic.

Two cells matter to chip-level timing. The test-mode bypass of the core reset
is the kit cell ``u_clock.u_rst_bypass.u_cell`` (AO21x2_ASAP7_75t_L, with
``test_mode`` on A1, ``rst_n`` on A2 and the core reset synchronizer on B),
kept as placed. Case analysis of ``test_mode`` at 0 reaches its pin A1 and
cuts ``rst_n`` from the core reset in hi and lo. ``out_valid`` and
``out_resp`` are each one gate behind the output register and the flops of
``u_clock.u_rst_output``, a reset synchronizer on ``core_clk`` that drives
only those two gates. ``rst_n`` reaches the two ports only through the
asynchronous clear of that synchronizer.

Rate switching
==============

Change ``rate_sel`` only while the block is drained. Stopping the traffic
alone is not enough, because a group whose members are skewed keeps the
rounds of its leading members. Switch as follows:

1. Disable every enabled instance by writing CTRL with enable at 0. Each
   disable flushes its group.
2. Stop the data and overhead beats from the PCS slice. Configuration beats
   can continue.
3. Read STATUS of any instance, one read at a time, until a response shows bit
   11 (drained) at 1. Send nothing after that read.
4. Change ``rate_sel``. Offer no beat for eight cycles of the slower clock
   while the mux switches. The switch times measured in simulation are
   given in the specification (section Clock muxes).
5. Restart the PCS slice at the new rate and enable the instances again. Each
   group realigns, which STATUS bit 10 shows.

At LO the block serves at most twelve instances. The switch needs no reset.
Entering and leaving scan mode with ``test_mode`` follows the same steps.

Configuration
=============

The block is configured in-band, through the beat stream from the PCS slice.
A configuration beat has ``in_valid`` and ``in_cfg`` at 1 and carries one
command in block 0. It takes the beat slot of its cycle, so whoever injects
configuration into the PCS stream must fit it between data and overhead
beats. Each configuration beat returns one response beat on the output bus,
with ``out_valid`` and ``out_resp`` at 1, and the MAC slice must
route beats with ``out_resp`` set to the controller rather than to a client.

The command and response layouts, the registers and the status codes are
specified in the *Requena-FXS interface* document (sections Configuration,
Registers, Status and Response beat). What a command sees when it meets
traffic or another command on the same register or calendar row is given in
section Ordering of that document. There is no other register access, and no interrupt,
so a controller learns the state of an instance only by reading STATUS.

Port budgets
============

Port delays count from the mean clock arrival at this block's port registers,
not from its clock pins, because the neighbouring slices match its insertion.
Counted from the clock pins, the outputs at HI would lose the whole insertion
(see the specification, section Sizes and margins). Each input is driven by a
``BUFx4_ASAP7_75t_R`` and each output drives 3 fF.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Mode
     - Input delay, max
     - Input delay, min
     - Output delay, max
     - Output delay, min
   * - hi
     - 284 ps (40%)
     - 20 ps
     - 319 ps (45%)
     - 10 ps
   * - lo
     - 377 ps (40%)
     - 20 ps
     - 424 ps (45%)
     - 10 ps
   * - shift
     - 2.0 ns (40%)
     - 20 ps
     - 2.25 ns (45%)
     - 10 ps
   * - capture
     - 2.0 ns (40%)
     - 20 ps
     - 2.25 ns (45%)
     - 10 ps

The output delay is the MAC slice's capture window. The shift and capture
figures are not set by the requirements and follow the same rule. They are
this block's own figures.

Each mode times its ports against the clock that it selects, as the next
table shows. The mode inputs are held constant by case analysis, so no path
from them is timed at the boundary. The exception is ``scan_en`` in capture
mode, which is timed there as a data input.

.. list-table::
   :header-rows: 1
   :widths: 26 11 11 11 11 30

   * - Ports
     - hi
     - lo
     - shift
     - capture
     - Constraint
   * - ``in_*``, ``scan_in``
     - clk_hi
     - clk_lo
     - scan_clk
     - scan_clk
     - Input delay of the table above.
   * - ``out_*``, ``scan_out``
     - clk_hi
     - clk_lo
     - scan_clk
     - scan_clk
     - Output delay of the table above.
   * - ``rst_n``
     - 709 ps
     - 943 ps
     - 5 ns
     - 5 ns
     - Maximum delay from the port, one period of the mode's clock, with no
       hold or removal check.
   * - ``rate_sel``
     - 0
     - 1
     - 0
     - 0
     - Case analysis.
   * - ``test_mode``
     - 0
     - 0
     - 1
     - 1
     - Case analysis.
   * - ``scan_en``
     - 0
     - 0
     - 1
     - scan_clk
     - Case analysis, and in capture the input delay of the table above.

``rst_n`` is asynchronous. In hi and lo it reaches only the asynchronous
clears of the synchronizers, and its release is synchronized in each domain.
In shift and capture it reaches every reset flop through the test-mode
bypass, and its release is not timed against ``scan_clk``, so the tester must
release it while ``scan_clk`` is stopped (see Scan test). ``rate_sel`` and
``test_mode`` are asynchronous too and are synchronized inside the clock
muxes. Change them only as Rate switching describes.

Scan test
=========

The block has full scan. Every register of the core is a scan flop on one of
30 chains, and the clock gates of the core open while ``scan_en`` is 1. The
22 flops of ``u_clock``, those of the two clock muxes and of the five reset
synchronizers, have an asynchronous reset and are kept off the chains. The
test enables of the mux gates are tied low, so that a shift can never open
both inputs of a mux.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Port
     - Edge
     - Use in test
   * - ``test_mode``
     - south
     - 1 selects ``scan_clk`` at the test mux and takes the core reset
       straight from ``rst_n``.
   * - ``scan_clk``
     - south
     - Shift and capture clock, 200 MHz at most.
   * - ``scan_en``
     - west
     - 1 shifts the chains and opens every clock gate, 0 captures.
   * - ``scan_in[k]``
     - west
     - Input of chain k, k = 0 to 29.
   * - ``scan_out[k]``
     - west
     - Output of chain k, driven by a buffer.
   * - ``rst_n``
     - south
     - Core reset in test mode, acting at each ``scan_clk`` edge.

The chains are stitched by location after placement, so their lengths and
polarity belong to one layout and must be read from its netlist. Each link
joins the inverted output of one flop to the scan input of the next, so a
chain of odd length inverts. On run 22 ``make targets`` and the scan shift
simulation trace these chains in the final layout, the same lengths as on run
20 (*Size and scan chains of run 20*):

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Chains
     - Flops each
     - Polarity
   * - 0 to 28
     - 954
     - not inverting
   * - 29
     - 937
     - inverting

Together they hold all 28,603 scan flops of that netlist. On run 22 the scan
shift simulation of the final netlist (``make scan-final``) finds the same
chains, chain 29 with 937 flops and inverting and the others with 954, and no
fault, and its capture test compares 27,921 bits with no fault. The capture
test's planted fault, the test enable of ``clkgate_copy_127`` tied to
``test_mode``, is caught with 68 mismatches.

Run a scan test in this order:

1. Set ``test_mode`` to 1 with ``rst_n`` low, or switch into test mode as
   Rate switching describes. Keep ``scan_clk`` running.
2. Hold ``rst_n`` low for at least the test-mode minimum length that the
   specification gives, with ``scan_clk`` running, so that the synchronous
   reset reaches the core.
3. Stop ``scan_clk`` and release ``rst_n``. The removal of ``rst_n`` is not
   timed against ``scan_clk``, so it must not change while that clock runs.
4. Restart ``scan_clk``, wait at least two cycles for the output flags to
   leave reset, and raise ``scan_en``. The scan shift simulation waits four.
5. Shift with ``scan_en`` at 1. The scan ports are timed against
   ``scan_clk`` with the shift-mode budgets in Port budgets. The simulation
   drives ``scan_in`` and samples ``scan_out`` at the falling edge of
   ``scan_clk``.
6. Lower ``scan_en`` for each capture, and raise it again to unload.
7. After the test, switch ``test_mode`` back to 0 as Rate switching
   describes, and reset the block in functional mode before any traffic. A
   shift leaves the row maps and other control state arbitrary.

The capture mode of the constraints times the scan test on ``scan_clk``.
Because ``scan_en`` is free there, one analysis covers the capture paths of
the core, the shift paths along the chains and ``scan_en`` into every scan
flop and clock gate. ``scan_en`` must therefore change only between 20 ps and
2.0 ns after a rising edge of ``scan_clk``, counted from the mean arrival of
that edge at the registers, as the other scan inputs do (see Port budgets). On
the layout of run 22 the capture mode meets setup and hold at SS, TT and FF in
the sign-off command's slack group. The worst setup slack is 372.3 ps at SS,
from ``scan_en`` into a clock gate of the trunk's gate copies
(``clkgate_copy_108``), and the worst hold slack is 10.6 ps at FF, into the
write data of a deskew memory (``u_deskew.u_bank1_pair3``).

Power and IR drop
=================

The supply pins of the block are the M9 straps of its grid, each 1.6 um wide
and running from y = 2.151 um to y = 128.259 um. The abstract blocks M9 over
the whole die, so your grid reaches the straps from the layer above through
V9. The positions are those of run 22, unchanged since run 17.

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 66

   * - Pin
     - Layer
     - Straps
     - Strap centers
   * - VSS
     - M9
     - 53
     - x = 6.16 + 10.8n um, n = 0 to 52
   * - VDD
     - M9
     - 52
     - x = 9.36 + 10.8n um, n = 0 to 51

The grid below them is as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
   * - M1, M2
     - horizontal
     - 0.018
     - rails on the cell rows, 0.54
   * - M5
     - vertical
     - 0.216
     - 5.4, crossing the macros' M4 supply stripes; 2.7 in the center column;
       1.08 over the context, calendar and meta macros
   * - M6
     - horizontal
     - 0.288
     - 10.8; 2.7 over the context, calendar and meta macros
   * - M7
     - vertical
     - 0.544
     - 21.6; 10.8 in the center column; 5.4 over the context, calendar and
       meta macros
   * - M8
     - horizontal
     - 1.6
     - 5.4
   * - M9
     - vertical
     - 1.6
     - 10.8

The center column runs from x = 246.86 um to x = 324.68 um. The context,
calendar and meta macros each have a grid of their own from their M4 supply
stripes up to M8, with a via at every crossing.

Supply feed
-----------

The static IR drop must stay within 3% of the supply on each rail at HI and
full load, with each macro accessed every cycle. The block's analysis holds
each rail at the ideal supply at a set of feed sites on its M9 straps, and
nowhere else. This is a requirement on the chip: your grid must land on the
straps of each rail at least at every site in the table below, over at least
16 um of the strap at each site, centered on the site. If your grid lands at
fewer sites or over a shorter length, repeat the analysis with your own
landings.

The sites follow from the final DEF, and ``scripts/bump_sites.py`` writes
them to ``signoff/fxs_bumps.toml``, which the analysis reads. They are placed
as follows:

- Across the strip, each rail has three rows of sites 40 um apart, at
  y = 25.205, 65.205 and 105.205 um, centered on the die height. VDD and VSS
  use the same rows.
- Along the strip, each rail has a site every 40 um, from x = 20 um for VDD
  and from x = 40 um for VSS, and each site is moved to the nearest strap of
  its rail. The straps of one rail are 10.8 um apart, so neighbouring sites
  of a rail stand 32.4 or 43.2 um apart, 39.9 um on average.
- The 16 um of each site are modelled as five ideal sources on the strap,
  3.2 um apart from y - 6.4 um to y + 6.4 um, each at the middle of its own
  3.2 um of the strap.

That gives 42 sites and 210 source points on each rail.

.. list-table:: Feed sites of run 22, 14 per row on each rail
   :header-rows: 1
   :widths: 10 45 45

   * - Rail
     - Site centers, x (um)
     - Rows, y (um)
   * - VDD
     - 20.16, 63.36, 95.76, 138.96, 182.16, 225.36, 257.76, 300.96, 344.16,
       376.56, 419.76, 462.96, 495.36, 538.56
     - 25.205, 65.205, 105.205
   * - VSS
     - 38.56, 81.76, 124.96, 157.36, 200.56, 243.76, 276.16, 319.36, 362.56,
       394.96, 438.16, 481.36, 524.56, 556.96
     - 25.205, 65.205, 105.205

On run 22 the sign-off command's ir check, fed at exactly these points, gives
a worst drop of 2.60% (18.2 mV) on VDD at ``u_context.u_ctx_ram3`` and 2.59%
(18.1 mV) on VSS at ``u_context.u_ctx_ram1``, in the whole sign-off run of
*Sign-off of run 22* (its ``ir/VDD.log`` and ``ir/VSS.log``). The figures rest on the locked macro powers and the
typical-only memory views, so they are estimates. The run record *Static IR
drop of the power grid* gives the maps of the same grid on earlier layouts.

Because VDD and VSS are fed in the same rows, a grid whose straps above M9
run along the strip cannot land both rails at these sites on one layer. Such
a grid lands VDD and VSS in different rows, and the analysis must then be
repeated with its landings. No such pattern has been analysed.

The 3% is this block's share of the chip's budget, from the feed sites to
the cell rails. The drop in your grid and package up to the sites adds to
it, because the drops of the levels add, and must be budgeted at chip level.
The macro share of the block's drop is an upper estimate (see the
specification, section Sizes and margins).

Power
-----

The table gives the power of the block for the chip's budget at TT. Each
figure comes from a testbench run simulated on the final netlist of the run
named, with the parasitics extracted from its layout. Every figure rests on
the typical-only memory models, so each is an estimate.
*Power in hi and lo* records the shares of clock, memories and logic.

.. list-table::
   :header-rows: 1
   :widths: 10 34 22 34

   * - Mode
     - Load
     - Power
     - Source
   * - hi
     - Workload run, sixteen instances at full rate, with every memory
       accessed every cycle at the locked macro powers
     - 338.1 mW, of which 235.7 mW in the memories
     - Sign-off power check, run 22
   * - hi
     - Linecard load, twelve instances at line rate
     - 322.7 mW with the locked macro powers
     - ``make power``, run 21
   * - lo
     - Linecard load, twelve instances at line rate
     - 253.3 mW with the locked macro powers scaled to clk_lo
     - ``make power``, run 21
   * - shift
     - Shift at 200 MHz
     - not measured
     -

On the linecard load of run 21 lo saves 69.4 mW (21.5%) against hi, most of it
in the memories (*Power in hi and lo*). The linecard load has not been
measured on run 22.

What the chip provides
======================

The constraints and the analysis above assume the following of the chip.

- ``clk_hi`` with a 50% duty cycle at the port (see Clocks), ``clk_lo`` and
  ``scan_clk``, each from its own source and asynchronous to the others. Each
  clock input rests low while it is stopped or unused.
- A driver at every input at least as strong, and a load at every output no
  larger, than those in Port budgets. The timing models are written without
  an input driver, so your own driver and wire are added to them at chip
  level.
- Port registers in the PCS and MAC slices clocked at this block's insertion
  delay (see Insertion delay), because the port budgets count from the mean
  clock arrival at this block's port registers. Each timing model gives the
  insertion of its mode's clock at the core_clk sinks as its minimum and
  maximum clock tree path (see Hand-off views).
- ``rate_sel`` and ``test_mode`` held steady in use, ``rst_n`` as in Resets,
  and in test mode a tester that releases ``rst_n`` only while ``scan_clk``
  is stopped (see Scan test).
- A controller that reaches the block only through configuration beats in
  the PCS stream, and a MAC slice that takes the response beats off the
  output bus (see Configuration).
- A grid that lands on the M9 straps of each rail at every feed site in
  Supply feed, over 16 um of the strap at each, and the chip's own share of
  the IR-drop budget.
- A layout for each of the four memory macros (``fakeram_256x128``,
  ``fakeram7_256x32``, ``fakeregfile_32x46`` and ``fakeram7_64x256``). The
  kit's memories are placeholders without layout, so the block's GDS refers
  to them by name only.

Hand-off views
==============

``make views`` writes the views from the final layout to ``build/fxs/views/``
and then checks them with ``scripts/check_views.py``. The check fails when a
view is missing or empty, names a cell other than ``fxs_top``, or has ports or
directions other than those of the netlist, and when a faster corner's model
has no less insertion than the SS one. The views of run 22 were written from
its final layout, and the check passed on all 28 items.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``fxs_top.gds``
     - The final layout, a copy of the flow's GDS.
   * - ``fxs_top.lef``
     - The abstract, with the signal pins, the M9 supply straps as pins, and
       each layer blocked over the die.
   * - ``fxs_top.v``, ``fxs_top_pg.v``
     - The netlist of the final layout, without and with the supply
       connections.
   * - ``fxs_top_CORNER.spef``
     - The parasitics of the final layout at ``SS``, ``TT`` and ``FF``,
       extracted with the platform's rules.
   * - ``fxs_top_MODE_CORNER.lib``, ``.lib.gz``
     - The timing model of each mode (``hi``, ``lo``, ``shift`` and
       ``capture``) at each corner (``SS``, 0.63 V and 100 C, ``TT``,
       0.70 V and 25 C, and ``FF``, 0.77 V and 0 C), plain and compressed.
   * - ``sdc/fxs_MODE.sdc``
     - The constraints of each mode as plain SDC that sources no other file
       (see Hand-off constraints).
   * - ``fxs_top_pins.csv``
     - Every signal pin with its direction, edge, layer and center.

The abstract, the constraints and the compressed timing models are also
committed in ``views/``, each with a first line that names its generator.
``make update-views`` copies them there from a new build, and the sign-off
command's rebuilt check compares the committed files with those just built.
The timing models are committed compressed because each is about 7.5 MB as
text. The compression leaves out name and time, so the same model always
gives the same file, and the check compares them byte for byte. The GDS,
netlists and SPEF files are not committed. ``make views`` rebuilds them from
the final layout.

.. list-table:: Views of run 22
   :header-rows: 1
   :widths: 40 20 40

   * - File
     - Size
     - Committed
   * - ``fxs_top.lef``
     - 0.45 MB
     - yes
   * - ``fxs_top_MODE_CORNER.lib.gz`` (12 files)
     - 1.6 to 1.7 MB each
     - yes
   * - ``fxs_top_MODE_CORNER.lib`` (12 files)
     - 7.5 to 7.9 MB each
     - no, compressed instead
   * - ``sdc/fxs_MODE.sdc`` (4 files)
     - 5 kB each
     - yes
   * - ``fxs_top.gds``
     - 168 MB
     - no
   * - ``fxs_top.v``, ``fxs_top_pg.v``
     - 22 MB, 30 MB
     - no
   * - ``fxs_top_CORNER.spef`` (3 files)
     - 174 MB each
     - no

Each timing model is written in a session of its own, with one corner
loaded, from the extracted parasitics and the mode's constraints read without
their input driver. The memories have a typical view only, so their share of
every figure is an estimate. The model writer leaves out path exceptions
given with ``-to`` or ``-through``, so on the paths into the clock mux
synchronizers a model can be tighter than sign-off.

The setup and hold constraints of a model include the block's derates but
not its clock uncertainty, which the top adds. The clock-to-output delays are
written without derates, because the top's own cell derates scale them there.
A top that times the block without derates therefore sees its outputs, and
the clock tree arcs below, 5% early on late paths and 5% late on early paths.

Clock tree arcs
---------------

The clock tree arcs of a model (``max_clock_tree_path``,
``min_clock_tree_path``) give the latest and the earliest arrival of each port
edge at the core_clk sinks, the 28,638 register and macro clock pins behind
the test mux, without derates. Only the clock that drives core_clk in the
model's mode carries them: ``clk_hi`` in hi, ``clk_lo`` in lo and ``scan_clk``
in shift and capture. In that mode the other two clocks reach only the clock
unit's own flops, so their pins have no tree arcs. The model writer would take
every register of a clock, and the clock unit's synchronizers, which sit next
to the ports, would then set the earliest arrival. ``make views`` therefore
times the sinks in the same session, at every point of the tables' slew index,
and writes those figures over the writer's. The session fails when a register
outside the clock unit lies off the tree.

The next table gives the rising-edge arcs of run 22's models at the slew point
nearest the slew of the clock port with the constraints' input driver. On run
22 the stage table of ``make stage-table`` reads that slew as 16.7 ps at
``clk_lo`` and 19.5 ps at ``clk_hi`` at SS, and 7.9 and 10.0 ps at FF.
``clk_hi`` has the larger slew because its port buffer is a BUFx12f, against a
BUFx6f at ``clk_lo``. ``make check-liberty`` reads the slew of ``scan_clk`` as
15.7 to 16.7 ps at SS and 7.7 to 7.9 ps at FF. The points are therefore 20 ps
and 10 ps. The insertion table (see Insertion delay) keeps its derated figures
and the driver's own slew, so its earliest arrival lies about 5% below the
minimum arc and its latest about 5% above the maximum arc.

.. list-table:: Clock tree arcs of run 22, rising edge
   :header-rows: 1
   :widths: 10 10 10 17 17 18 18

   * - Mode
     - Corner
     - Slew (ps)
     - Minimum arc (ps)
     - Maximum arc (ps)
     - Insertion table, earliest (ps)
     - Insertion table, latest (ps)
   * - hi
     - SS
     - 20
     - 330.8
     - 417.8
     - 317.7
     - 443.9
   * - hi
     - FF
     - 10
     - 224.3
     - 287.0
     - 215.1
     - 304.1
   * - lo
     - SS
     - 20
     - 329.5
     - 418.2
     - 314.1
     - 441.1
   * - lo
     - FF
     - 10
     - 222.9
     - 286.6
     - 212.5
     - 302.0
   * - shift
     - SS
     - 20
     - 293.1
     - 374.1
     - not measured
     - not measured
   * - shift
     - FF
     - 10
     - 198.6
     - 258.0
     - not measured
     - not measured
   * - capture
     - SS
     - 20
     - 293.1
     - 374.1
     - not measured
     - not measured
   * - capture
     - FF
     - 10
     - 198.6
     - 258.0
     - not measured
     - not measured

The gap between the two arcs, 87 ps in hi at SS, is not the skew of the tree.
The minimum arc comes from the early analysis and the maximum from the late
one, and the router's timer places one sink far apart in the two: the earliest
sink in hi at SS arrives at 317.7 ps early and 401.2 ps late in the clock
report, with its derates. Skew within one analysis is given in the insertion
table.

The clock unit's own flops take their clock straight from the ports, or from
the rate mux for the near side of the test mux, and lie off the tree. Their
rising arrivals at a 20 ps port slew are given below, from the logs of
``make views`` on run 22. They are the synchronizers and running flags of the
muxes and the reset synchronizers of each port clock. No port is timed against
them, so your clock balancing can leave them out.

.. list-table:: Clock arrival at the clock unit's flops off the tree, run 22
   :header-rows: 1
   :widths: 34 18 16 16 16

   * - Flops
     - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``u_clock.u_rate_mux``, ``clk_hi`` side
     - ``clk_hi``
     - 18.7 to 20.3
     - 15.2 to 16.5
     - 13.1 to 14.2
   * - ``u_clock.u_rate_mux``, ``clk_lo`` side
     - ``clk_lo``
     - 20.3 to 23.2
     - 16.1 to 18.3
     - 13.6 to 15.4
   * - ``u_clock.u_rst_hi.u_sync``
     - ``clk_hi``
     - 18.2 to 19.9
     - 14.7 to 16.0
     - 12.5 to 13.7
   * - ``u_clock.u_rst_lo.u_sync``
     - ``clk_lo``
     - 19.8 to 22.4
     - 15.6 to 17.5
     - 13.0 to 14.5
   * - ``u_clock.u_rst_scan.u_sync``
     - ``scan_clk``
     - 24.2 to 26.6
     - 18.0 to 19.9
     - 14.3 to 15.9
   * - ``u_clock.u_test_mux``, rate side
     - ``clk_hi`` in hi, shift and capture
     - 58.2 to 66.5
     - 44.5 to 50.7
     - 36.8 to 41.9
   * - ``u_clock.u_test_mux``, rate side
     - ``clk_lo`` in lo
     - 56.9 to 67.0
     - 43.2 to 50.7
     - 35.5 to 41.5
   * - ``u_clock.u_test_mux``, ``scan_clk`` side
     - ``scan_clk``
     - 23.7 to 26.5
     - 17.5 to 19.8
     - 13.8 to 15.8

The two reset synchronizers on core_clk (``u_clock.u_rst_core`` and
``u_clock.u_rst_output``) lie behind the test mux and count as core_clk
sinks.

Pins without timing arcs
------------------------

``rate_sel`` and ``test_mode`` have no timing arc in any model. Every mode
holds them by case analysis, and the clock muxes synchronize them, so you must
keep them steady in use as Rate switching describes. ``scan_en`` is held by
case analysis too in hi and lo (at 0) and in shift (at 1), so those models
give it no arc either. The capture mode leaves it free as an input on
``scan_clk``, so the capture models give it setup and hold arcs against
``scan_clk``. On run 22 its setup constraint at SS is 2.10 ns (rising) and
2.13 ns (falling), set by a clock gate of the trunk's gate copies
(``clkgate_copy_108``), the same gate that ends the worst capture path of the
sign-off run (see Scan test).

Model check
-----------

``make check-liberty`` holds a sample of each model at SS and FF to the
block's own timing of the final layout, with the same parasitics and
constraints, in one router session for each mode and corner. It takes the
setup and hold constraints of six inputs and the late and early
clock-to-output delays of six outputs, spread over each edge, the setup and
hold constraints of ``scan_en`` in capture, and the clock tree arcs of the
mode's clock, both edges of each. The port arcs are compared at a clock and
data slew of 20 ps and an output load of the pin's own capacitance, a point
of the model's tables. The session finds the core_clk sinks on its own, as
the register and macro clock pins that lose their clock when the output cell
of the test mux is disabled, and times them without derates. It measures the
clock port's slew with the constraints' input driver, and each tree arc is
compared at the table point nearest that slew. Every figure must lie within
1 ps. The check fails on a missing file, arc or table, on a line of the
timing figures that it cannot read, on tree arcs timed at another point, on
tree arcs at a clock pin other than the mode's, and on a capture model
without ``scan_en`` arcs. ``tests/test_check_liberty.py`` shows it failing on
sixteen damaged inputs, among them a model whose minimum tree arc is a
synchronizer's arrival.

``make check-liberty`` ran on the models of run 22, written from its final
layout.

.. list-table:: Timing models against the block's timing, run 22
   :header-rows: 1
   :widths: 30 20 50

   * - Models
     - Arcs
     - Largest difference
   * - hi and lo at SS
     - 52 each
     - 0.77 ps (late clock-to-output of ``out_data[158]``, falling, hi)
   * - hi and lo at FF
     - 52 each
     - 0.65 ps (late clock-to-output of ``out_data[158]``, falling, lo)
   * - shift at SS and FF
     - 52 each
     - 0.61 ps (setup of ``in_cfg`` at FF, both edges)
   * - capture at SS and FF
     - 56 each
     - 0.61 ps (setup of ``in_cfg`` at FF, both edges)

On run 22 the tree arcs agreed within 0.01 ps in every model, and the capture
models' four ``scan_en`` arcs within 0.04 ps. ``make check-liberty`` passed on
all eight models of run 22.

The platform's extraction rules hold a single model, so the three SPEF files
carry the same resistance and capacitance, and the corners differ only in
their cell delays. Sign-off extracts its own parasitics, with the maximum at
SS and the minimum at FF.

Hand-off constraints
--------------------

Each file in ``sdc/`` holds the whole constraints of one mode: the clocks,
derates, port drive and load, the clock mux crossings, the mode's case
analysis, its port budgets and the reset bounds, each exception with its
reason. It sources no file and calls no procedure, so you can read it in any
timer with the netlist. ``make views`` writes it from the project's own
constraints and the final layout, and its first line names both.

The port budgets count from the mean clock arrival at the block's registers
(see Port budgets). In the hand-off files that reference is the clock pin of
one register, given with ``-reference_pin``, whose arrival lies nearest the
mean of all registers of the mode's clock at every corner. The pin is found on
the final layout with the parasitics of SS, TT and FF loaded together, by the
same procedure that places the port delays in the project's own constraints.
The minimum delays count from the early arrival at that pin and the maximum
delays from the late one, as in those constraints. The files also set the
clocks as propagated, because the reference has no meaning on an ideal clock.
On run 22 the reference in hi and lo is
``u_input.g_lane[16].r1_block[25]$_DFF_P_/CLK``, in shift
``u_deskew.gen_queue[5].u_queue.entry[7][1]$_DFFE_PP_/CLK`` and in capture
``u_input.g_lane[16].r1_block[16]$_DFF_P_/CLK``.

The table gives the arrival of the mode's clock at the reference pin on run
22, from the sessions of ``make views`` (``logs/reference_MODE.log``), with
the same derates as the insertion table. The mean is that of the insertion
table (see Insertion delay), which carries the late derate. The late arrival
at the reference lies 1.3 to 2.3 ps after the mean, and the midpoint of its
early and late arrivals within 0.12 ps of the mean midpoint of all registers.
Shift and capture have no row in the insertion table.

.. list-table:: Reference pin of the port delays, run 22
   :header-rows: 1
   :widths: 10 12 18 18 24 18

   * - Mode
     - Corner
     - Early (ps)
     - Late (ps)
     - Insertion mean (ps)
     - Late minus mean (ps)
   * - hi
     - SS
     - 335.2
     - 425.7
     - 423.9
     - +1.8
   * - hi
     - TT
     - 267.0
     - 336.8
     - 335.3
     - +1.6
   * - hi
     - FF
     - 230.9
     - 290.1
     - 288.8
     - +1.3
   * - lo
     - SS
     - 332.8
     - 423.4
     - 421.1
     - +2.3
   * - lo
     - TT
     - 264.9
     - 334.9
     - 333.1
     - +1.8
   * - lo
     - FF
     - 228.9
     - 288.2
     - 286.7
     - +1.5
   * - shift
     - SS
     - 300.3
     - 375.8
     - not measured
     -
   * - shift
     - TT
     - 239.8
     - 298.3
     - not measured
     -
   * - shift
     - FF
     - 207.9
     - 257.6
     - not measured
     -
   * - capture
     - SS
     - 298.8
     - 377.2
     - not measured
     -
   * - capture
     - TT
     - 238.2
     - 299.2
     - not measured
     -
   * - capture
     - FF
     - 206.2
     - 258.2
     - not measured
     -

The sign-off command times the project's own constraints one corner at a time,
and so takes at each corner the register nearest that corner's mean. On run 21
those registers differed from that run's reference by up to 2.4 ps in early
arrival and 3.1 ps in late arrival in hi and lo, measured in its clock report.
This has not been measured on run 22. Your timer's own extraction will move
the arrivals by a similar amount.

``make check-sdc`` reads each hand-off file as you would. A fresh session of
OpenSTA's ``sta`` loads only the netlist of the views, the SS Liberty of the
cells and the memories' views, and then the file, from an empty folder. The
check fails on any error or warning of the read, such as a missing file, an
unknown command or a name that matches nothing. It also fails on a port
delay without a clock or a reference pin, on a reference that is no register
clock pin of its clock, on an input that lacks a minimum or a maximum delay,
and on an output without a delay. It reports the clocks and the number of
ports with delays. ``make views`` runs it. ``tests/test_check_sdc.py``
(``make check-sdc-test``) shows it failing on ten damaged files, one of which
sources a missing file, and shows the writer refusing seven mode files that
it can't resolve, among them one with a procedure and one with a condition.

.. list-table:: Hand-off constraints read alone, run 22
   :header-rows: 1
   :widths: 14 30 28 28

   * - File
     - Clocks
     - Ports with input delays
     - Ports with output delays
   * - ``fxs_hi.sdc``
     - clk_hi, clk_lo, scan_clk
     - 1,357
     - 1,492
   * - ``fxs_lo.sdc``
     - clk_hi, clk_lo, scan_clk
     - 1,357
     - 1,492
   * - ``fxs_shift.sdc``
     - clk_hi, clk_lo, scan_clk
     - 1,357
     - 1,492
   * - ``fxs_capture.sdc``
     - clk_hi, clk_lo, scan_clk
     - 1,358 (with ``scan_en``)
     - 1,492

Each read gave no error or warning. The netlist itself gives a warning for
each filler, decap and tap cell, which have no Liberty view, before the
constraints are read.

Known limits and open items
===========================

Run 22 is the layout of release 1.3. Its whole sign-off run with the release
bars ends in SIGNOFF PASS (*Sign-off of run 22*), and the slack group passes
in all four modes (worst setup +20.9 ps in hi at SS, at an SRAM pin and so an
estimate, worst hold +10.4 ps in lo at FF, from ``in_tag[2]`` into its input
register). The sign-off command does not judge the project's own clock
targets, and the two items below are open on run 22. They
are the only rows of ``signoff/pending``, each under the key given, with its
figure.

.. list-table::
   :header-rows: 1
   :widths: 18 36 14 32

   * - Key
     - Figure
     - Limit
     - Source
   * - ``core_clk_phase``
     - Both phases met at every sink at every corner in hi and lo: least
       low phase 350.05 ps at SS, 350.10 ps at TT and 350.05 ps at FF in hi.
       Not met at SS at five nodes of core_clk's polarity above them:
       core_clk 349.39 ps of high phase, the trunk's first pair 348.01 and
       348.13 ps, one tap 349.84 ps and one leaf buffer 349.93 ps.
     - 350 ps
     - ``make clock-report`` and ``make stage-table``, run 22.
   * - ``switch_sdf``
     - The switching simulation with routed delays fails at SS at core_clk
       (349.72 ps high) and the trunk's first pair (348.53 and 348.62 ps),
       and every sink probe meets both phases (least 350.17 ps, low at FF).
     - 350 ps
     - ``make switch-sdf``, run 22 (*Clock switching with layout delays*).

Both items are the same miss above the registers. From the trunk's first pair
to the sink with the longest high phase the phase stack spans about 11 ps at
SS, against a window of 9.2 ps, and the clock cell sizes and clock gates are
chosen so that every register keeps at least 0.05 ps inside it. No register
sees a phase under 350 ps with a 50% duty cycle at ``clk_hi``, but only 0.05
ps is left for a duty-cycle error of PLL A. Skew and insertion meet their
limits at every corner in both rates on run 22, so the PCS and MAC slices can
be balanced to the insertion table above.

The project's own equivalence proof of the final netlist against the RTL
(``make equiv``) first merges the clock gate copies of the trunk back into the
gates of their registers, because the equivalence checker finds no relation
between the registers while the copies stand, and proves the merged netlist
equal to the final one register by register. Where the timing repair has
cloned or rebuilt the logic in front of an enable, the merge compares the two
enables over the nets a few cells back. On run 22 it merges 141 copies, two of
them by that comparison, and proves the merged netlist equal to the final one
and to the RTL, 75 s in all (*Tools*, Equivalence).

The block has these further limits:

- At LO the block serves at most twelve instances.
- The memories are placeholder macros with typical-only timing views and no
  layout. Every timing figure that touches them is an estimate, and the chip
  must supply their layout (see What the chip provides).
- The clock report covers hi and lo only. The insertion of ``scan_clk`` in
  shift is given only by the shift timing models.
- The IR-drop figures hold only for a grid that lands at the feed sites in
  Supply feed. Both rails are fed in the same rows, which a grid with its
  straps along the strip on one layer cannot build.
