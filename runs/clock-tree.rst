Clock tree rounds
=================

The first routed layouts missed every clock target. In run 5 the test mux
combined its gated inputs with a NOR2x2 and an INVx4, and the inverter drove
the whole tree. The layout flow copies a clock inverter out to every register
and clock gate that it drives, and the routed layout held 11,744 clock
inverters (INVx1), so most clock gates and many registers hung on a copy of
their own. Their slews of up to 638 ps at SS cut the high phase at
``core_clk`` to 280.5 ps. The tree was built from the platform's RVT buffers,
and the insertion delay reached 837 ps.

Run 6 combined both muxes with an INVx4 on each input and a NAND2x2, so no
inverter drove the tree, and only 4 clock inverters remained. The high phase
rose to 333.9 ps, but the low phase fell to 337.4 ps. The macro clock pins
were still taken off the core clock before the tree and hung on the leaf net
of their nearest flop after it, and a leaf with four of them had 195 ps of
slew. A macro clock pin loads about 25 fF, as much as fifty flops::

    post_cts: u_context.u_ctx_ram0.u_macro/wclk on clknet_leaf_368__031696_ beside u_input.r4_data$_SDFF_PP0_

Run 7 built the tree from LVT buffers (``CTS_BUF_LIST``), returned both muxes
to the NOR2 and inverter pair, and put a buffer after the test mux to keep the
inverter off the tree. The flow removed that buffer and copied the inverter
again (11,740 clock inverters). Run 7 also drove each macro clock pin from a
copy of the leaf driver of its nearest flop. For all 31 pins that driver was
one of the inverter copies, so the worst slew and the shortest high phase of
the tree were at macro pins::

    post_cts: u_context.u_ctx_ram0.u_macro/wclk on clkbuf_macro_0, a copy of u_clock.u_test_mux.u_combine.u_inv_22302
    clock_report mode=hi corner=slow clock=clk_hi figure=skew_ps value=207.80 late=207.80 early=185.70
    clock_report mode=hi corner=slow clock=clk_hi figure=high_phase_min_ps value=293.36 pin=u_deskew.u_bank1_pair5.u_macro/clk period=709.000000
    clock_report mode=hi corner=slow clock=clk_hi figure=clock_slew_max_ps value=383.97 pin=clkbuf_macro_14/Y tree_pins=27117

Run 8 takes what worked in each round. Measured on a placed layout
with estimated wires at SS in hi, the NOR2 and inverter combine shortens the
high phase by about 1 ps a stage, and the inverter and NAND2 combine by about
4 ps. The rate mux therefore keeps the NOR2 pair, and only the test mux, whose
output is the root of the tree, uses the NAND2 combine (``TREE_ROOT`` of
``fxs_clock_or``). The tree is built from LVT buffers, and each macro clock
pin is driven by a copy of its nearest flop's leaf buffer, placed at the pin
(``flow/pre_cts.tcl`` and ``flow/post_cts.tcl``). Run 8 is that layout.

All figures are at SS in hi, from ``make clock-report`` on the routed
database with the flow's SPEF. The SRAM clock pins are loaded by the
typical-only SRAM views, so their arrivals are estimates.

.. list-table::
   :header-rows: 1
   :widths: 6 9 13 15 10 9 10 9 9 10

   * - Run
     - Tree buffers
     - Rate mux combine
     - Test mux combine
     - Clock inverters
     - Skew ps
     - Insertion ps
     - High phase ps
     - Low phase ps
     - Clock slew ps
   * - 5
     - RVT
     - NOR2, INV
     - NOR2, INV
     - 11,744
     - 314.2
     - 837.3
     - 280.5
     - 349.2
     - 637.6
   * - 6
     - RVT
     - INV, NAND2
     - INV, NAND2
     - 4
     - 113.9
     - 646.1
     - 333.9
     - 337.4
     - 195 at the leaf with four macro pins
   * - 7
     - LVT
     - NOR2, INV
     - NOR2, INV, buffer
     - 11,740
     - 207.8
     - 639.0
     - 293.4
     - 350.9
     - 384.0
   * - 8
     - LVT
     - NOR2, INV
     - INV, NAND2
     - 4
     - 70.5
     - 535.4
     - 351.3
     - 340.1
     - 89.9
   * - 10
     - LVT
     - NOR2, INV, kept
     - INV, NAND2, kept
     - 4
     - 55.1
     - 538.3
     - 349.8
     - 341.1
     - 83.7
   * - 13
     - LVT
     - NOR2, INV, kept
     - INV, NAND2, kept
     - 4
     - 66.8
     - 554.2
     - 349.1
     - 332.6
     - 85.2
   * - 14
     - LVT
     - NOR2, INV, kept
     - INV, NAND2, kept
     - 4
     - 62.6
     - 557.2
     - 350.9
     - 340.5
     - 88.7
   * - 15
     - LVT
     - NOR2, INV, kept
     - INV, NAND2, kept
     - 4
     - 59.0
     - 554.7
     - 352.7
     - 339.1
     - 89.3
   * - var-15
     - SLVT
     - NOR2, INV, kept, SLVT
     - INV, NAND2, kept, SLVT
     - 4
     - 54.6
     - 438.8
     - 355.9
     - 340.6
     - 91.0
   * - 16
     - SLVT
     - NOR2, INV, kept, SLVT
     - INV, NAND2, kept, SLVT
     - 4
     - 44.0
     - 418.0
     - 355.6
     - 338.1
     - 72.8
   * - 17
     - SLVT
     - NOR2, INV, kept, SLVT
     - INV, NAND2, kept, SLVT
     - 4
     - 73.7
     - 478.3
     - 357.6
     - 336.8
     - 90.0

In run 8 the layout flow resized the clock unit's gates and gave them other
flavors, so from run 10 on they are kept as the RTL places them
(``flow/post_floorplan.tcl``), and the clock unit's own flops hang on their
source clocks after the tree. Runs 13 and 14 have the final grid and floorplan, and run 14 buffers the
clock ports too (see *Layout runs*). Its high phases in hi spread from 350.9
to 368.4 ps over the sinks at SS, so that no offset of the combine cells alone can bring both
phases within 350 ps; the spread comes from the tree's buffers.

Run 15 is run 14's netlist in the new outline. In var-15, the same
placement flow with the clock path through both muxes swapped to the SLVT
cells of the same sizes (``flow/post_floorplan.tcl``, nine cells) and the tree
built of SLVT buffers (``CTS_BUF_LIST``), the insertion delay at SS fell by
116 ps to 438.8 ps and the skew to 54.6 ps. Run 16 is that setting with the
RTL of commit 92011d8 (the calendar fixes): 418.0 ps of insertion, 44.0 ps of
skew at SS, so both now meet their limits at every corner in hi and lo. The
SLVT share rose from 7.2% to 10.8% of the cells, against 25%. Run 17, with
the fix of STATUS bit 10 and the denser power grid (*Static IR drop of the
power grid*), lost both again: 73.7 ps of skew and 478.3 ps of insertion at
SS. The grid adds M7 straps over the centre column, where the tree's root
sits, and M6 and M7 straps over the small macros; whether those or the new
placement moved the tree is traced in *Clock tree after the denser grid*,
where run 18d meets both limits again on run 17's placement.

The low phase in hi still misses. Over the 28,622 sinks of var-15 at SS the
high phase lies between 356.9 and 368.4 ps, with a median of 362.0 ps, so the
tree lengthens the high phase by about 7 ps on average and spreads it over
11.5 ps. Even centred, that spread leaves the shortest phase at about
348.9 ps. Both the systematic part and the spread come from the buffers,
whose rising output is faster than their falling one at SS. The fix needs a
tree whose stages cancel that difference (inverter pairs, or cells with
matched edges), which the stock tree builder does not offer.

Before run 15, every run missed the insertion limit of 450 ps at SS, and none
has both phases at 350 ps or more in hi. Runs 10, 13 and 14 are within 7 ps of the skew
limit at SS and meet it at TT and FF. The worst slew of the whole
tree in run 6 was not recorded. Setup and hold of runs 5 to 7 were not taken,
because the rounds were judged on the clock report alone. The lo mode and the
fast and typical corners are recorded for run 5 only (*Requena-FXS layout
measurements*). The per-combine figures of 1 and 4 ps come from the placed
layout and have not been measured on a routed one.
