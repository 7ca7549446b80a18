================================
Requena-FXS layout measurements
================================

The sign-off command times the layout in every mode and corner, checks its
wiring and power grid, and compares the netlist with the RTL. Some targets of
the specification are not among its checks: the insertion delay and skew of
the clock tree through both muxes, the high and low phases at ``core_clk``,
the SLVT share, the utilization and the scan chain lengths. Two scripts of
the project measure them on the final layout, and ``make signoff`` runs them
after the command.

Running the measurements
========================

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Target
     - What it does
   * - ``make clock-report``
     - Times the clock tree of ``6_final.odb`` in hi and lo at the slow, fast
       and typical corners, three router sessions at a time, into
       ``build/fxs/clock``. It fails if the database is missing or a session
       fails.
   * - ``make targets``
     - Reads the clock reports, ``6_final.def`` and ``flow/config.mk``, prints
       the table of targets, and fails on a target missed or an input that is
       missing or cannot be read.
   * - ``make signoff``
     - Rebuilds the layout to GDS (``make final``), runs the sign-off command
       into ``build/signoff/full``, and then the two targets above. The
       project's scripts run whatever the command's verdict, and the target
       fails if the command or any script fails.
   * - ``make targets-test``
     - Runs the target check on its test inputs in ``tests/cases/targets``,
       each with one fault, and shows that every kind of miss fails.

``make clock-report`` does not build the database. Run ``make final`` first,
or use ``make signoff``.

Clock tree
==========

``scripts/clock_report.tcl`` runs in the router, one session for each mode
and corner, so that no corner borrows another's latency. It reads the
corner's Liberty files of all three Vt flavors (SS, FF or TT) and the SRAM
models, loads the database and reads the mode's constraints
(``sdc/fxs_hi.sdc`` or ``sdc/fxs_lo.sdc``) from the root of the checkout.
Clocks are propagated. The wires are annotated from the flow's extracted
SPEF (``6_final.spef``, or ``6_final_CORNER.spef`` where the flow writes one
per corner), and only where there is none are they estimated from the
placement. The report names the source it used.

The script walks the tree forward from the NAND2 gate that combines the two
inputs of the test mux, through every buffer, inverter and clock gate. Every
register clock pin and every SRAM clock pin that the walk reaches is a sink.
The registers behind a functional clock gate count as sinks at their arrival
through the gate, like any other register, and the gate itself is a pin of
the tree, not a sink. Every register and SRAM clock pin of the design must
be reached. Only the flops of the clock unit ahead of the muxes (the mux
synchronizers and the reset synchronizers on the port clocks) may lie off
the tree, because they are clocked straight from the ports. A clock pin that
the walk misses, a pin on the tree that is no clock pin, or a sink on
another clock than the mode's fails the session.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Figure
     - How it is taken
   * - ``insertion_max_ps``
     - The latest arrival of the rising edge at any sink, from the clock port,
       in the late analysis.
   * - ``insertion_min_ps``
     - The earliest arrival of the rising edge, in the early analysis.
   * - ``skew_ps``
     - The spread of the rising-edge arrivals over all sinks, taken within the
       late analysis and within the early analysis, and the larger of the
       two.
   * - ``high_phase_min_ps``
     - The fall arrival minus the rise arrival at each sink, the shortest over
       all sinks.
   * - ``low_phase_min_ps``
     - The period minus that difference, the shortest over all sinks.
   * - ``clock_slew_max_ps``
     - The largest transition at any pin of the tree: the combine output,
       every buffer, inverter and clock gate pin, and every sink.

Each phase is taken within one analysis, late or early, and the shorter
result is kept. The rise and the fall at a sink travel the same cells, so
the 5% derate between the analyses would only shorten both phases by about
a tenth of the insertion delay without saying anything about the duty
cycle. The clock ports are taken to deliver a 50% duty cycle, as the
integration notes state.

The constraints set no clock slew limit (``set_max_transition -clock_path``)
at present. The slew figure is then reported and not judged, and the
sign-off command's own check of the slew at the clock pins stands. Once the
constraints set such a limit, the target check holds the worst pin of the
tree to it in every mode and corner.

Each session writes one line for each figure into ``MODE_CORNER.txt``, for
example::

    clock_report mode=hi corner=slow clock=clk_hi figure=skew_ps value=41.09 late=41.01 early=41.09

The last line (``figure=end``) names the parasitics and the database with its
modification time, and is written only when the session completes. The
arrivals of both edges at every sink and the slew at every tree pin go into
``MODE_CORNER.csv`` beside it.

Target check
============

``scripts/targets.py`` judges these targets.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Target
     - Limit
     - Source
   * - Clock skew, hi and lo
     - at most 60 ps
     - ``skew_ps`` at every corner
   * - Insertion delay, hi and lo
     - at most 450 ps
     - ``insertion_max_ps`` at every corner
   * - ``core_clk`` high and low phase, hi and lo
     - at least 350 ps
     - ``high_phase_min_ps`` and ``low_phase_min_ps`` at every corner
   * - Clock tree slew
     - the constraints' limit, where set
     - ``clock_slew_max_ps``
   * - SLVT share
     - at most 25% of the cells
     - Cells of the final DEF by their Vt suffix. Taps, fillers, decaps and
       the SRAMs are not counted.
   * - Scan chains
     - at most 1,000 flops each
     - Each chain traced in the final DEF from its ``scan_in`` port, through
       scan flops and any buffer or inverter on the way, to its ``scan_out``
       port. A chain that branches, breaks or ends at another port fails, as
       does a scan flop that no chain reaches.
   * - Utilization
     - reported
     - Cell and SRAM area from the platform's LEF sizes over ``CORE_AREA``
       of ``flow/config.mk``. The 62% target was set at RTL freeze from the
       synthesized netlist, so the final figure includes the clock tree and
       repair buffers.

A clock report that is missing, unfinished, holds a line that cannot be read,
or comes from another database or an older copy of it (by path and
modification time) fails the check. So does a DEF or settings file that is
missing or cannot be read.

Results
=======

These figures come from ``make clock-report`` and ``make targets`` on the
layout that ``make final`` builds at commit b3d182f (run 14 in *Layout
runs*). The database is ``6_final.odb`` with the flow's ``6_final.spef``.
Each cell of the table gives the slow, typical and fast corners in that
order. The SRAM clock pins are loaded by the typical-only SRAM views at every
corner, so their arrivals are estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 16 24 24 14

   * - Target
     - Limit
     - hi (ps)
     - lo (ps)
     - Result
   * - Clock skew
     - at most 60 ps
     - 62.6, 49.8, 42.9
     - 62.6, 49.8, 42.9
     - missed at SS
   * - Insertion delay
     - at most 450 ps
     - 557.2, 407.1, 322.9
     - 553.8, 404.3, 320.6
     - missed at SS
   * - ``core_clk`` high phase
     - at least 350 ps
     - 350.9, 355.2, 355.1
     - 468.8, 473.2, 473.0
     - met
   * - ``core_clk`` low phase
     - at least 350 ps
     - 340.5, 344.8, 345.2
     - 456.1, 460.9, 461.4
     - missed in hi
   * - Clock tree slew
     - none set
     - 88.7, 78.6, 74.7
     - 88.7, 78.6, 74.7
     - reported

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Target
     - Limit
     - Measured
   * - SLVT share
     - at most 25%
     - 8.6% (10,673 of 123,949 cells), met
   * - Scan chains
     - at most 1,000 flops
     - 30 chains of 946 to 953 flops, all 28,583 scan flops stitched, met
   * - Utilization
     - 62% at RTL freeze
     - 68.3% routed (18,997 um² of cells and 30,757 um² of SRAM in a core
       of 72,847 um²); 60.9% for the synthesized cells

The tree reaches all 28,618 sinks (31 SRAM clock pins, 17,030 registers
behind clock gates), and no clock pin lies off it. The tree is built of LVT
buffers from the NAND2 combine of the test mux, with no inverter copies.

Three targets are missed. The insertion delay is about
110 ps over, of which about 140 ps lies in the two clock muxes ahead of the
tree; the typical corner meets it with 43 ps to spare. The skew is 3 ps over
at SS and met at the other corners. The high phases in hi spread over
18 ps between sinks (350.9 to 368.4 ps at SS), so the low phase reaches
340.5 ps, because each buffer of the tree passes its rising and
falling edges a little differently and the sinks sit at different depths.
The spread alone is wider than the 9 ps window that the 350 ps bound leaves
around the 354.5 ps half period, so no choice of combine cells alone closes
R10; a tree whose buffers match their edges, or inverting pairs in the tree,
would be needed. The earlier rounds are given in the run record *Clock tree
rounds*.
