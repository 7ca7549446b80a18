===============================
Requena-FXS netlist simulations
===============================

Two simulations of a netlist complete the testbench of the RTL. The four-state
simulation runs a netlist from an unknown start through reset and shows that
no control output stays unknown. The scan shift simulation shifts patterns
through every scan chain of a stitched netlist. Both are make targets in
``tools/gatesim.mk`` (``fourstate-sim`` and ``scan-sim``), and their logs go to
``build/gatesim``. Continuous integration and ``make signoff`` run both on the
final netlist, through ``make fourstate-final`` and ``make scan-final``.

Both run in four states with the kit's cell models and the SRAM models of
``rtl/models/``, without timing. The kit gives models of its RVT cells only,
while the netlist mixes RVT, LVT and SLVT cells, so the make target copies the
RVT models under each suffix into ``build/gatesim/cells/`` before the first
run. You choose the netlist with ``NETLIST=...``. The default is the placed
netlist ``build/fxs/placed/fxs_top.v``, and the final netlist ``6_final.v``
has the same ports.

Line and branch coverage of the RTL is measured by the sign-off command's own
coverage check, which continuous integration runs through ``make
signoff-function``. You can run it alone with ``signoff run signoff/fxs.toml
--only coverage``. Its last run on the RTL of this revision passed 3 of 3
items.

Four-state simulation after reset
=================================

``make fourstate-sim NETLIST=...`` runs ``tb/fxs_fourstate_tb.sv``. Every flop
and memory starts unknown. ``rst_n`` is low from the start for 10 ns, the
functional-mode minimum of the *Requena-FXS specification* (section Resets),
with all three clocks running and ``rate_sel``, ``test_mode`` and ``scan_en``
at 0. The testbench then waits 16 cycles of ``clk_hi``, the longest time that
the core may take to leave reset, and holds the inputs idle for 400 cycles.
Then it sends six configuration commands one at a time, and between them six
data rounds and two overhead blocks of an enabled instance, whose group can't
align, and eight data rounds of a disabled instance.

The control outputs are ``out_valid`` and ``out_resp``. The block has no
ready or status ports, because every port is valid-only and the status
registers are read through response beats. The testbench samples both flags
at every falling edge of ``clk_hi``, in reset and after it, and fails on any
unknown or high-impedance value. It also checks each response beat whole,
with every bit of ``out_data`` and ``out_client`` known and equal to the
response that the *Requena-FXS interface* defines, including the STATUS read
of a drained block, and it fails on any data beat.

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 12 12 12

   * - Netlist
     - Cycles
     - Unknown samples
     - Responses
     - Data beats
     - Result
   * - Synthesized, 96,455 cells
     - 932
     - 0
     - 6 of 6
     - 0
     - pass
   * - Placed, with the scan flops
     - 932
     - 0
     - 6 of 6
     - 0
     - pass
   * - Synthesized, ``out_valid`` register fed from its own output
     - 932
     - 910
     - 0 of 6
     - 0
     - fail, as it must

The last row is the check's own test. The register's input was changed in a
copy of the netlist, so that reset can't reach it, and the testbench reports
``out_valid`` unknown from cycle 31, when the output flags leave reset.

Scan shift simulation
=====================

``make scan-sim NETLIST=...`` runs ``tb/fxs_scan_tb.sv`` on a netlist with
stitched chains. Before the run, the make target counts the scan flops that
the netlist instantiates and passes the count to the testbench. The chains
start at ``scan_in[i]`` and end at ``scan_out[i]``. Each link joins the
inverted output of one flop to the scan input of the next, and a buffer
drives each scan output, so a chain of odd length inverts.

The testbench holds ``rst_n`` low for 40 ns in test mode with ``scan_clk``
running, as the *Requena-FXS specification* asks (section Resets), releases
it, waits four ``scan_clk`` cycles and raises ``scan_en``. It changes the scan
inputs and reads the scan outputs at the falling edge of ``scan_clk``. It
learns each chain from the netlist in two steps. It shifts zeros for 1,016
cycles, longer than the longest legal chain, and reads whether each chain
inverts. It then shifts a single one and counts the edges until it leaves
each chain, which gives the chain's length. A chain whose output is unknown
after the zeros, whose marker never leaves or leaves twice, or which is over
1,000 flops fails. The sum of the lengths must equal the netlist's scan flop
count, so that no flop is left off the chains. Last, each chain gets its own
random pattern of 2,000 bits, and every bit must leave its chain after that
chain's length, inverted where the chain inverts.

.. list-table::
   :header-rows: 1
   :widths: 38 30 16 16

   * - Netlist
     - Chains found
     - Faults
     - Result
   * - Placed
     - 29 of 953 flops, inverting, and one of 950, not inverting. 28,587
       flops, equal to the scan flops.
     - 0
     - pass
   * - Final, routed trial (run 6 of the run record *Clock tree rounds*)
     - 30 chains, longest 953 flops, 29 of them inverting. 28,587 flops,
       equal to the scan flops.
     - 0
     - pass
   * - Placed, one scan input of chain 28 tied low
     - chain 28 never delivers its marker, 27,634 flops on the chains
     - 2
     - fail, as it must
   * - Placed, ``scan_in[3]`` and ``scan_in[4]`` swapped
     - lengths as before
     - 2,006
     - fail, as it must

The lengths on the placed netlist agree with those that the stitching step
printed for the same placement. The scan run takes about 30 seconds and the
four-state run a few seconds.

What is not covered
===================

- The four-state simulation is recorded here on the synthesized and placed
  netlists. Continuous integration runs it on the final netlist, but no
  result of that run is recorded here.
- The placed netlist used here was written from the placed layout by the same
  script as ``build/fxs/placed/fxs_top.v``.
- The four-state simulation runs in hi only. Lo and test mode after reset are
  not simulated on a netlist.
- The scan simulation checks shift alone. Capture with ``scan_en`` low and
  the clock gates' test enables are not checked.
