Clock tree after the denser grid
================================

Run 17 lost the skew and insertion limits that run 16 had met, and neither
run met the low phase of ``core_clk`` in hi. This record follows the rounds
that came after it: the search for the cause of the regression, the phase
budget of the tree's cells, and five routed runs (18a to 18e) that change
only the clock tree stage (the *CTS stage* settings and ``flow/pre_cts.tcl``),
and a sixth (18f) that adds a wider hold margin. Every run here starts from
run 17's placement (RTL 83afc6b and the grid of commit 703a073), so the runs
differ in the tree and its repair alone. Run 18f is the result: it meets
the skew and insertion limits at every corner in both modes, and misses the
low phase in hi by 8 ps, as run 17 did by 13 ps.

Routed figures come from ``make clock-report`` and ``make targets`` on the
routed database with the flow's SPEF. Figures marked *estimated* come from
``scripts/clock_report.tcl`` on ``4_cts.odb`` without ``CLOCK_SPEF``, which
times the tree with placement estimates. The SRAM clock pins load the
typical-only SRAM views, so their arrivals are estimates.

Where run 17 lost its skew
--------------------------

Run 16's routed database was compared with run 17's by reading each routed
DEF (clock nets, wire per layer) and timing each tree cell at SS in hi with
sign-off's extracted SS parasitics of that run. The tree cells were walked
from the test mux NAND2 to their leaves.

.. list-table::
   :header-rows: 1

   * - Figure (SS, hi)
     - Run 16
     - Run 17
   * - Tree buffers built (tree step report)
     - 1,853
     - 1,958
   * - Path depth (tree step report)
     - 15 to 19
     - 16 to 20
   * - Clock wire, routed
     - 56.2 mm
     - 61.6 mm
   * - Trunk wire on M6 and M7
     - 78%
     - 81%
   * - Clock nets with a non-default rule
     - 3
     - 4
   * - Leaf output arrival, mean (std)
     - 393.9 (8.7) ps
     - 427.4 (15.8) ps
   * - Cell delay along a leaf's path, mean
     - 231.7 ps
     - 259.9 ps
   * - Wire delay along a leaf's path, mean
     - 53.7 ps
     - 62.2 ps
   * - Tree latency and skew, tree step report
     - 384.0 to 404.7, 20.6 ps
     - 404.9 to 429.2, 24.3 ps

The clock nets use the same layers in both runs, and the trunk has slightly
more of its wire on M6 and M7 in run 17, so the M7 straps over the centre
column and the M5 density of the new grid did not push the clock wires down.
The extra insertion delay is in the tree itself: one more level, 105 more
buffers and 10% more wire. Most of it sits behind clock gates. With the new
placement the registers behind several gates lie far apart, and the tree
builder drives those spans from the gate with small buffers::

    u_demux.gen_pair[5].u_lane_gate   run 16: subtree 23 x 24 um, last leaf 381.7 ps
                                      run 17: subtree 308 x 55 um, last leaf 476.6 ps
    clkbuf_leaf_8__031833_ (BUFx6f)   input slew 98.6 ps, 30.3 ps of wire ahead of it

The skew of run 17 was not built by the tree step. Timed with estimates,
run 17's ``4_cts.odb`` had 27.5 ps of skew and 457.9 ps of insertion delay at
SS; routed, the same cells gave 73.7 ps and 478.3 ps. No tree cell was
resized or moved by the repairs after the tree (0 of 2,128 changed master).
The difference is regional. Routed and extracted, every stage in the east
half of the strip is about 1 ps faster than its estimate and the north-west
gated branches 2 to 3 ps slower, so the east arrives about 28 ps earlier and
the north-west up to 28 ps later than the tree was balanced for:

.. list-table:: Routed minus estimated arrival at tree cells, run 17, SS, hi (ps)
   :header-rows: 1

   * - Rows
     - x 0
     - 60
     - 120
     - 180
     - 240
     - 300
     - 360
     - 420
     - 480
     - 540
   * - y 96 and up
     - -2
     - +2
     - +1
     - +2
     - -11
     - -21
     - -25
     - -28
     - -27
     - -29
   * - y 0 to 32
     - -6
     - -5
     - -3
     - -1
     - -7
     - -29
     - -26
     - -28
     - -30
     - -30

The trunk net at the top of the tree shows how. In run 17 the builder put
its second level beside the calendar memory, in the centre column. From
there the net runs straight east on M6, but on its way west it drops from
y = 74.6 um to 55.2 um and climbs back in three steps, so it passes south of
the calendar, which now carries M6 straps every 2.7 um and M7 straps every
5.4 um of its own grid. The west branch was routed 38 um longer than drawn,
and its second-level buffer sees 22.8 ps of wire, against 17.3 ps
estimated. In run 16 the same levels were placed along the south edge,
below the small memories.

The cause is therefore the placement of the gated registers together with a
tree balanced on estimates that the router does not follow evenly across
the strip. It is not a layer or rule setting that could be restored, so no
setting of run 16 was brought back. Instead, the routed runs below shorten
the paths through the clock gates, which carry the latest branches, and
try a routing reserve in the tree step.

Phase of the tree's cells
-------------------------

``scripts/clock_cells.py`` prints the delays of the candidate clock cells from
the platform's Liberty files. At SS, an input slew of 30 ps and a load of
12 fF (SLVT unless named):

.. list-table::
   :header-rows: 1

   * - Cell
     - Rise ps
     - Fall ps
     - Fall minus rise ps
     - Rise slew ps
     - Fall slew ps
   * - BUFx4
     - 39.0
     - 41.1
     - 2.1
     - 37.7
     - 31.9
   * - BUFx6f
     - 25.6
     - 27.1
     - 1.5
     - 25.4
     - 21.1
   * - BUFx8
     - 31.2
     - 33.7
     - 2.6
     - 24.2
     - 22.3
   * - BUFx12f
     - 21.4
     - 23.4
     - 2.0
     - 17.2
     - 15.5
   * - BUFx16f
     - 23.2
     - 25.7
     - 2.4
     - 16.5
     - 15.9
   * - BUFx24
     - 29.7
     - 32.5
     - 2.8
     - 23.6
     - 23.3
   * - BUFx6f, LVT
     - 31.3
     - 32.6
     - 1.3
     - 28.7
     - 23.1
   * - INVx4
     - 22.7
     - 18.5
     - -4.2
     - 37.3
     - 29.2
   * - INVx8
     - 15.6
     - 12.4
     - -3.2
     - 24.5
     - 19.9
   * - INVx13
     - 12.9
     - 10.1
     - -2.9
     - 20.2
     - 16.9
   * - NAND2x2
     - 40.0
     - 24.2
     - -15.7
     - 71.5
     - 45.5
   * - NOR2x2
     - 33.6
     - 32.5
     - -1.1
     - 65.0
     - 53.6
   * - ICGx4DC
     - 26.1
     - 25.9
     - -0.2
     - 34.2
     - 25.3
   * - ICGx2, RVT
     - 63.8
     - 56.3
     - -7.5
     - 89.5
     - 63.4

Every buffer falls later than it rises, so each buffer stage lengthens the
high phase. An inverter's two edges differ by 3 to 4 ps the other way, and a
pair of equal inverters cancels. In the routed tree of run 17 the high phase
at the first tree buffer is 350.8 ps, so the two muxes already take 3.7 ps
off the 354.5 ps half period. Measured in place (routed, SS, hi), a stage
adds on average 0.5 ps (BUFx6f), 0.8 ps (BUFx12f), 1.3 ps (BUFx16f), 1.5 ps
(BUFx8), 2.2 ps (BUFx4) and 0.1 ps (ICGx2), with a standard deviation of
0.5 to 1.1 ps a stage that follows the load and the input slew. Over ten
stages that gives the measured mean of 362 ps and a spread of about 14 ps
between sinks (standard deviation 2.0 ps over 28,622 sinks). Gated and free
registers, and the registers by slew at their pin, differ by less than 1 ps
on average, so no one stage type carries the spread.

A window of 9 ps at every sink needs a standard deviation of about 1.3 ps.
The budget was 0.3 ps of mean distortion and 0.4 ps of spread a stage, and
the trees below were judged against it with estimated wires:

.. list-table:: Trees built on run 17's placement, estimated, SS, hi
   :header-rows: 1

   * - Tree cells
     - Insertion ps
     - Skew ps
     - High phase at sinks ps
     - Leaf high phase std ps
   * - SLVT BUFx4 to BUFx24 (run 17)
     - 457.9
     - 27.5
     - 356.3 to 371.2
     - 2.1
   * - SLVT INVx4 to INVx13 and BUFx12f, BUFx16f, BUFx24
     - 441.3
     - 33.9
     - 355.1 to 367.1
     - 2.5
   * - SLVT INVx4 to INVx13, BUFx16f at the root
     - 527.4
     - 58.0
     - 341.0 to 354.9
     - 2.5
   * - SLVT BUFx6f and BUFx16f
     - 463.8
     - 35.5
     - 359.5 to 371.8
     - 1.7

The tree builder stops with an error when it is given inverters alone.
Given a root buffer it builds one, 4,395 of its cells
INVx4, and the mean falls to 348.8 ps, but the spread stays at 14 ps and the
insertion delay grows by 70 ps. The mixed list keeps the buffers for the
trunk and uses inverters (391 of them) near the leaves, and is the best of
the four on insertion and on both phases. None reaches a 9 ps window.


The mux cells can move the whole distribution a little. Swapped one at a
time on the placed tree (estimated, SS), the high phase at the first tree
buffer moves by -2.1 ps (test mux NAND2x1), -4.4 ps (NAND2xp67, with 48 ps
of slew into the tree), -1.8 ps (rate mux gate ICGx2 SLVT), -1.2 ps (rate mux
INVx2) and +1.6 to +2.6 ps (rate mux NOR2x1p5 or NOR2x2 RVT). Together, the
SLVT ICGx2 in both mux gates of the hi path and the NAND2x1 moved the sinks
of run 18d's tree by 3.8 ps for 8 ps of insertion delay, and with the
NAND2xp67 by 5.8 ps for 16 ps (estimated, SS). Run 18e tried the first set.

Routed runs
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - Change against the run before
     - Reason
   * - 18a
     - Tree of SLVT INVx4 to INVx13 with BUFx12f, BUFx16f and BUFx24
       (``CTS_BUF_LIST``)
     - Best estimated tree of the phase round
   * - 18b
     - Non-default rule on every tree level and a skew limit of 40 ps
       (``CTS_ARGS``)
     - Ask the builder for a routing reserve (its report: 68 ps kept back,
       routing expected to add 37.1 ps)
   * - 18c
     - Skew limit of 50 ps, no rule
     - Separate the limit from the rule
   * - 18d
     - 18a's list, and the 175 core clock gates swapped from RVT ICGx2 to
       SLVT ICGx4DC before the tree (``flow/pre_cts.tcl``)
     - The latest branches all start at an RVT ICGx2, which takes 35 to 42 ps
       with an input slew of up to 70 ps
   * - 18e
     - 18d, with the hi path of both muxes trimmed (ICGx2 SLVT in both gates,
       NAND2x1 in the test mux combine)
     - Centre the high phase in the 350 to 359 ps window
   * - 18f
     - 18d, with a hold margin of 15 ps in place of 10 (``HOLD_SLACK_MARGIN``)
     - Sign-off found 18d's hold 2.8 ps short at FF (below)

.. list-table:: Routed, flow SPEF, hi
   :header-rows: 1

   * - Run
     - Corner
     - Skew ps
     - Insertion ps
     - High phase ps
     - Low phase ps
     - Tree slew ps
   * - 17
     - SS
     - 73.7
     - 478.3
     - 357.6
     - 336.8
     - 90.0
   * - 17
     - TT
     - 59.1
     - 367.2
     - 358.7
     - 339.7
     - 81.6
   * - 17
     - FF
     - 53.7
     - 308.9
     - 357.5
     - 339.5
     - 78.1
   * - 18a
     - SS
     - 68.4
     - 448.4
     - 355.3
     - 342.0
     - 99.0
   * - 18a
     - TT
     - 55.5
     - 346.3
     - 354.6
     - 342.2
     - 90.9
   * - 18a
     - FF
     - 46.8
     - 289.7
     - 353.8
     - 342.7
     - 88.4
   * - 18b
     - SS
     - 43.2
     - 502.8
     - 359.1
     - 329.2
     - 94.4
   * - 18b
     - TT
     - 42.9
     - 399.2
     - 356.9
     - 335.3
     - 87.4
   * - 18b
     - FF
     - 43.6
     - 345.4
     - 354.9
     - 338.8
     - 85.2
   * - 18c
     - SS
     - 68.5
     - 461.2
     - 354.0
     - 340.8
     - 109.1
   * - 18c
     - TT
     - 56.1
     - 354.7
     - 354.7
     - 341.7
     - 99.0
   * - 18c
     - FF
     - 49.9
     - 298.6
     - 354.6
     - 341.1
     - 95.5
   * - 18d
     - SS
     - 57.2
     - 432.2
     - 356.0
     - 342.0
     - 110.3
   * - 18d
     - TT
     - 48.1
     - 336.9
     - 356.0
     - 340.9
     - 91.2
   * - 18d
     - FF
     - 43.1
     - 286.9
     - 354.9
     - 340.8
     - 82.0
   * - 18e
     - SS
     - 59.2
     - 449.6
     - 355.3
     - 343.3
     - 107.5
   * - 18e
     - TT
     - 52.4
     - 352.4
     - 356.7
     - 339.5
     - 90.8
   * - 18e
     - FF
     - 50.9
     - 302.4
     - 356.0
     - 340.1
     - 83.5
   * - 18f
     - SS
     - 54.4
     - 429.6
     - 356.0
     - 342.0
     - 105.0
   * - 18f
     - TT
     - 46.5
     - 335.5
     - 355.9
     - 340.6
     - 89.1
   * - 18f
     - FF
     - 42.2
     - 285.7
     - 354.8
     - 340.7
     - 82.6

.. list-table:: Routed, flow SPEF, lo
   :header-rows: 1

   * - Run
     - Corner
     - Skew ps
     - Insertion ps
     - High phase ps
     - Low phase ps
   * - 17
     - SS
     - 73.7
     - 475.9
     - 475.5
     - 452.8
   * - 17
     - TT
     - 59.1
     - 364.7
     - 476.6
     - 455.8
   * - 17
     - FF
     - 53.7
     - 306.4
     - 475.2
     - 455.6
   * - 18a
     - SS
     - 68.4
     - 446.4
     - 473.3
     - 458.0
   * - 18a
     - TT
     - 55.5
     - 344.3
     - 472.5
     - 458.3
   * - 18a
     - FF
     - 46.8
     - 287.8
     - 471.7
     - 458.8
   * - 18b
     - SS
     - 43.2
     - 500.8
     - 477.0
     - 445.1
   * - 18b
     - TT
     - 42.9
     - 397.2
     - 474.7
     - 451.3
   * - 18b
     - FF
     - 43.6
     - 343.6
     - 472.7
     - 454.9
   * - 18d
     - SS
     - 57.2
     - 431.6
     - 473.8
     - 458.2
   * - 18d
     - TT
     - 48.1
     - 336.0
     - 473.8
     - 457.0
   * - 18d
     - FF
     - 43.1
     - 285.8
     - 472.7
     - 456.9
   * - 18e
     - SS
     - 59.2
     - 445.3
     - 474.7
     - 457.8
   * - 18e
     - TT
     - 52.4
     - 349.0
     - 475.2
     - 454.8
   * - 18e
     - FF
     - 50.9
     - 299.4
     - 474.3
     - 455.4
   * - 18f
     - SS
     - 54.4
     - 429.1
     - 473.8
     - 458.2
   * - 18f
     - TT
     - 46.5
     - 334.6
     - 473.7
     - 456.7
   * - 18f
     - FF
     - 42.2
     - 284.6
     - 472.6
     - 456.8

The lo figures of run 18c were not kept. The SDC sets no clock slew limit,
so the tree slew is reported only. In 18d its worst pin
(``clkbuf_3_2_0__031692_/A``, 110.3 ps at SS) lies in the branch behind
``u_demux.gen_pair[7].u_lane_gate``.

Run 18a meets the insertion limit with 1.6 ps to spare and gains 5.2 ps on
the low phase, but keeps 68.4 ps of skew. Its earliest register is in the
east half, where the routed tree again runs ahead of its estimate
(estimated skew 33.9 ps). Run 18b meets the skew limit at every corner, but
the builder meets it by delaying the early branches, which moves the whole
tree 54 ps later and the low phase down to 329.2 ps. Run 18c, with the limit
and no rule, routes like 18a, so the limit alone gives no reserve that
survives routing.

Run 18d meets both limits at every corner in both modes: 57.2 ps of skew
and 432.2 ps of insertion at SS. The gate delay falls from 35.3 ps on average
(ICGx2 RVT in 18a) to 21.1 ps (ICGx4DC SLVT in 18d) at the head of every
gated branch, and these branches were the latest, so the tree builder balances the
rest to an earlier and narrower target (estimated 379.9 to 410.4 ps, against
387.1 to 419.3 ps in 18a). Over its 28,622 sinks at SS the high phase has a
mean of 361.1 ps and a standard deviation of 1.5 ps, and 99.8% of the sinks
lie between 356.0 and 365.9 ps. Centred, that spread would leave about
349 ps at either end.

Run 18e moved the mean high phase by only 1.9 ps at SS and 1.3 ps at FF,
half the estimate, because the builder rebuilt the tree behind the slower
root. It used 17.4 ps of insertion delay and 2 ps of skew for it, which
leaves 0.4 ps to the insertion limit, so the trim was taken out again and
18d stands. A second run of 18d's settings gave the same clock reports to
the last digit.

The builder's own post-route balancing was tried on the routed databases of
run 17 and 18d, with a generated clock on the test mux output so that it
balances the core registers alone. On run 17 it brought the skew from
75.5 to 58.2 ps and the insertion delay from 478.8 to 483.3 ps (SS,
extracted in the same session). On 18d its only round raised its own skew
figure and was undone. It was not taken into the flow.

Timing after the change
-----------------------

From the flow's final report (``6_finish.rpt``, both corners loaded, flow
constraints):

.. list-table::
   :header-rows: 1

   * - Run
     - Worst setup, SS
     - Worst hold, FF
   * - 17
     - +8.06 ps, ``u_config.c4_store`` to ``u_deskew.u_free_bank1.rows[8]``
     - +4.97 ps, ``u_deskew.c11_hdr[3]`` to ``u_demux.slot11[15][5]``
   * - 18a
     - +28.25 ps, ``u_config.group_id[12][0]`` to ``u_scheduler.count_next[6][4]``
     - +6.84 ps, ``u_deskew.u_column_pair9.write_data[127]`` to ``u_deskew.u_bank1_pair9.u_macro``
   * - 18b
     - +6.83 ps
     - not read
   * - 18c
     - +16.57 ps
     - not read
   * - 18d
     - +43.41 ps, ``u_deskew.c5_overflow`` to ``u_deskew.balance[8]``
     - +4.08 ps, ``u_deskew.u_column_pair9.write_data[42]`` to ``u_deskew.u_bank1_pair9.u_macro``
   * - 18e
     - +49.47 ps, ``u_scheduler.member_next[6][8]`` to ``u_scheduler.gen_engine[6].u_engine.request_bank0``
     - +1.41 ps, ``u_deskew.u_column_pair9.write_data[93]`` to ``u_deskew.u_bank1_pair9.u_macro``
   * - 18f
     - +21.31 ps, ``u_config.group_id[1][1]`` to ``u_scheduler.inst_flushed[1]``
     - +4.19 ps, ``u_deskew.u_column_pair8.write_data[111]`` to ``u_deskew.u_bank1_pair8.u_macro``

Sign-off's slack and electrical groups were run on 18d (``signoff run
signoff/fxs.toml --only slack,electrical``, 16 minutes). Electrical passed
19 of 19 items. Slack passed 69 of 72: setup in hi at SS has +42.9 ps, from
``in_data[200]`` to ``u_input.g_lane[3].r1_block[2]``, but hold at FF misses
by 2.8 ps in all three modes on one scan path::

    fail hold/hi/FF: -0.002784 ns (at least 0), u_demux.row10[152]$_DFF_P_/QN to
      u_demux.gen_lane[14].client_q[0]$_DFF_P_/SI; 1 of 60567 endpoints miss

The capturing flop sits behind ``u_demux.gen_pair[7].u_lane_gate``, whose
branch is the slowest of the tree (an INVx4 with 28.8 fF and 55 ps of
slew), and arrives 58 ps after the launching flop. The flow's worst hold on
18d was +4.1 ps, so it read that path at least 6.9 ps more kindly than
sign-off does, and 18f repairs hold with a margin of 15 ps.

The same groups on 18f pass: slack 72 of 72 and electrical 19 of 19. Its
clock figures stay within 3 ps of 18d's.

.. list-table:: Sign-off slack of run 18f (SRAM paths are estimates)
   :header-rows: 1

   * - Check
     - Slack ps
     - Path
   * - Setup, hi, SS
     - +24.6
     - ``u_deskew.c5_overflow`` to ``u_deskew.balance[8]``
   * - Setup, lo, SS
     - +163.4
     - ``in_data[489]`` to ``u_input.g_lane[7].r1_block[27]``
   * - Hold, every mode, FF
     - +3.5
     - ``u_deskew.u_column_pair8.write_data[111]`` to ``u_deskew.u_bank0_pair8.u_macro``
   * - Hold, every mode, SS
     - +29.0
     - ``u_demux.caldata8[79]`` to ``u_deskew.u_column_pair1.column1[28]``

Against run 17 (+14.0 ps of setup, +5.7 ps of hold), setup gains 10.6 ps and
hold loses 2.2 ps. The worst hold path ends at an SRAM, so its figure rests
on the typical-only SRAM view and is an estimate.

Every run routes without router DRC violations. The SLVT share is 9.4% in
18a, 9.7% in 18b and 18d, 10.0% in 18e and 9.2% in 18f. ``make targets`` on
18d and 18f passes 10 of 11 rows. The one failure is the low phase in hi.

Not done
--------

No run meets the phase window. It needs a spread between sinks of about
1.3 ps standard deviation (18f has 1.7 ps, with its mean high phase at
361.6 ps), and the tree builder offers no tree whose edges cancel level by
level: it refuses inverters alone, and its mixed trees keep a spread of
about 11 ps. The designed trunk (large drivers on M6 and M7 with double
width and spacing from the south-centre root, tap points, and macro clock
pins on leaves of their own) was not built. With 175 clock gates, a trunk
given to the builder as tap nets would leave the gated branches unbalanced,
so it needs its own balancing of the gates first.

The swap of the core's clock gates is made in the layout flow, and the
RTL's clock gate wrapper still names the RVT ICGx2, so the synthesized
netlist and the routed one differ in that cell. Of sign-off, only the slack
and electrical groups were run, on 18d and 18f. The other groups (routing,
drc, ir, clocks, equivalence and the netlist simulations among them) were
not run on these layouts, nor was ``make signoff``.
