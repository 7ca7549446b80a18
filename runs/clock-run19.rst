Clock tree rounds of run 19
===========================

Run 19 is the layout of the flush fix (commit 3028583), whose scheduler
netlist differs from run 17's, so placement differs too. With the clock
settings of run 18f the routed tree missed skew and insertion again, and
setup missed in the flow. Every round below keeps that placement and
changes only the clock tree stage. Figures are at SS in hi, from ``make
clock-report`` on the routed database with the flow's SPEF; setup is the
worst slack of the flow's final report (both corners loaded). The estimate
is the tree builder's own report after the tree (CTS-0901).

Cause
-----

With 18f's settings the builder planned 381.4 to 427.2 ps (45.8 ps of skew),
and the routed tree came out at 314.8 to 481.3 ps. The latest sinks sat
behind the scheduler engines' clock gates, and the worst setup path ran
inside the scheduler's grant loop with its launch and capture registers on
branches 85 ps apart.

To see where routing moved the tree, the same routed database of round 19c
was timed twice, once with the flow's SPEF and once with the builder's
placement estimate (``scripts/clock_report.tcl`` without ``CLOCK_SPEF``).
Estimated, its skew was 39.0 ps; extracted, 68.6 ps. The difference is
geographic. The deskew columns of pairs 8 and 9 and the input lanes at the
east end arrive 24 to 25 ps earlier extracted than estimated, and the
scheduler and demux registers near the middle 3 to 4 ps later::

    shift  -25.1 ps  u_deskew.u_column_pair9   (516 sinks)
    shift  -24.2 ps  u_deskew.u_column_pair8   (516 sinks)
    shift  -24.0 ps  u_input.r2_inst           (4 sinks)
    shift   +4.0 ps  u_scheduler.group_q       (64 sinks)
    shift   +3.9 ps  u_demux.slot11            (160 sinks)

The long branches to the ends of the strip are faster on their routed upper
layers than the builder's wire model says, so it balanced them against
delays that extraction does not give. The builder can take its estimates
from the kit's extraction rules (``tools/cts_estimate.tcl``), and a routing
rule of double width and spacing on every level above the registers keeps
those long branches on the wide tracks that the estimate assumes.

Rounds
------

.. list-table::
   :header-rows: 1
   :widths: 8 40 12 9 11 10 10

   * - Round
     - Clock tree stage
     - Estimate skew ps
     - Skew ps
     - Insertion ps
     - Low phase ps
     - Setup ps (flow)
   * - 19a
     - Run 18f's settings
     - 45.8
     - 105.7
     - 481.3
     - 334.7
     - -23.6
   * - 19b
     - Skew limit of 30 ps
     - 30.4
     - 66.2
     - 495.4
     - 333.2
     - -9.3
   * - 19c
     - Repeaters up to 120 um apart
     - 29.3
     - 68.6
     - 455.7
     - 342.3
     - +22.3
   * - 19d
     - 19c, clusters of 40 sinks over 60 um
     - 33.6
     - 88.9
     - 469.9
     - 342.4
     - -28.2
   * - 19e
     - 19c, routing rule on every level above the registers
     - 29.3
     - 51.9
     - 440.0
     - 341.7
     - -12.8
   * - 19f
     - 19c, clusters of at most 40 um
     - 32.9
     - 76.8
     - 447.0
     - 339.0
     - +13.0
   * - 19g
     - 19c, estimates from the extraction rules
     - 28.3
     - 50.6
     - 428.9
     - 339.1
     - +25.2
   * - 19h
     - Estimates from the extraction rules alone
     - 31.2
     - 41.7
     - 431.3
     - 341.1
     - +29.4
   * - 19i
     - 19h, routing rule on every level
     - 31.2
     - 41.5
     - 426.6
     - 340.9
     - +14.4
   * - 19
     - 19g, routing rule on every level
     - 28.3
     - 35.8
     - 409.0
     - 339.1
     - +34.6

The skew limit (19b) made the builder delay the early branches, which cost
insertion and setup, as in run 18b. Cluster settings (19d, 19f) moved the
leaves and the routed skew at random. Only the extraction-rule estimates
(19g to 19i and 19) brought the routed skew under the limit in every round,
and the routing rule on the upper levels took the most off. Run 19 takes
both with 120 um repeater spacing; a second run of its settings from the
committed files gave the same clock reports to the last digit.

Run 19
------

============ ================ ============== =========== ===========
Mode, corner Skew ps          Insertion ps   High ps     Low ps
============ ================ ============== =========== ===========
hi, SS       35.8             409.0          355.7       339.1
hi, TT       30.9             322.0          355.3       338.7
hi, FF       35.0             280.3          354.5       339.4
lo, SS       35.8             404.6          474.0       454.6
lo, TT       30.9             318.4          473.3       454.6
lo, FF       35.0             277.2          472.4       455.4
============ ================ ============== =========== ===========

``make targets`` passes 10 of 11 rows on run 19. The low phase in hi misses
by 10.9 ps at SS: every tree of this record and of *Clock tree after the
denser grid* lengthened the high phase at every sink and spread it over 11
to 14 ps, against a window of 9 ps (R10). Sign-off figures of run 19 are in
*Sign-off of run 19*.
