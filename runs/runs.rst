Layout runs
===========

Each row is one run of the flow at full size, at the commit named. Timing is
the slow corner (SS, 0.63 V, 100 C) with the locked uncertainty and 5% derate.
Placement figures use placement parasitics and ideal clocks, before the clock
tree and the timing repair after it. Figures that rest on the typical-only SRAM timing
views are estimates.

=========== ============================== ============= ============= ========= ========= ========= ========== === =============
Run         Commit                         Stage         hi WNS ps     hi TNS ns lo WNS ps Hold ps   Overflow   DRC Cell area um2
=========== ============================== ============= ============= ========= ========= ========= ========== === =============
trial-route none (first netlist, patched)  GDS, sign-off -192 (routed) n/a       n/a       -1.2 (FF) 138 tracks 1   15,529
place-1     a87b18b                        placement     -567.7        -66.08    -340.7    +14.0     n/a        n/a 16,457
place-2     df232a0                        placement     -283.0        -45.56    -56.0     +12.1     n/a        n/a 17,403
place-3     df232a0, outline 572.8 x 127.2 placement     -124.8        -5.24     0.0       +12.1     n/a        n/a 17,328
run 5       1b2c7d5, hooks uncommitted     GDS           not taken     not taken not taken not taken not taken  1   20,999
run 6       a8d892a, NAND2 in both muxes   GDS           not taken     not taken not taken not taken not taken  1   19,506
run 7       a8d892a, LVT tree, NOR2 pairs  GDS           not taken     not taken not taken not taken not taken  1   20,570
place-4     commit of its record           placement     -4.4          -0.01     met       not taken n/a        n/a not taken
run 8       before 5164331                 GDS, sign-off -30.1 (SS)    not taken met       met       none       1   not taken
run 10      31ee341                        GDS, CI       met           0         met       met       none       1   19,293
run 11      31ee341, meta gap, M6 5.4 um   GDS           -9.2 (flow)   -0.10     not taken not taken none       0   19,335
run 12      31ee341, meta gap, M5 0.216    GDS           met (flow)    0         met       not taken none       0   19,156
run 13      1e704ee                        GDS, sign-off met           0         met       met       none       0   19,156
run 14      b3d182f                        GDS, sign-off +32.5         0         +187.5    +5.0 (FF) none       0   18,997
run 15      new outline 567.2 x 126.1      GDS, sign-off +14.5 (min)   0         met       +7.5      none       0   19,310
run 16      92011d8, SLVT clock path       GDS, sign-off met (72/72)   0         met       met       none       0   19,086
run 17      83afc6b, denser grid           GDS, sign-off +14.0 (min)   0         met       +5.7      none       0   19,415
run 18a     run 17, mixed SLVT tree list   GDS           +28.3 (flow)  0         not taken +6.8 flow none       0   19,346
run 18b     18a, tree rule, skew 40 ps     GDS           +6.8 (flow)   0         not taken not taken none       0   19,835
run 18c     18a, skew limit 50 ps          GDS           +16.6 (flow)  0         not taken not taken none       0   19,217
run 18d     18a, SLVT ICGx4DC core gates   GDS           +43.4 (flow)  0         not taken +4.1 flow none       0   19,434
run 18e     18d, mux cells trimmed         GDS           +49.5 (flow)  0         not taken +1.4 flow none       0   19,515
run 18f     18d, hold margin 15 ps         GDS, sign-off +24.6         0         +163.4    +3.5 (FF) none       0   19,703
run 19a     3028583, run 18f's tree        GDS           -23.6 (flow)  -0.07     not taken not taken not taken  -   not taken
run 19b     19a, skew limit 30 ps          GDS           -9.3 (flow)   not taken not taken not taken not taken  -   not taken
run 19c     19a, repeaters 120 um          GDS           +22.3 (flow)  0         not taken not taken not taken  -   not taken
run 19d     19c, clusters 40 x 60 um       GDS           -28.2 (flow)  not taken not taken not taken not taken  -   not taken
run 19e     19c, rule on every level       GDS           -12.8 (flow)  not taken not taken not taken not taken  -   not taken
run 19f     19c, clusters 40 um            GDS           +13.0 (flow)  0         not taken not taken not taken  -   not taken
run 19g     19c, rule estimates            GDS           +25.2 (flow)  0         not taken not taken not taken  -   not taken
run 19h     19a, rule estimates            GDS           +29.4 (flow)  0         not taken not taken not taken  -   not taken
run 19i     19h, rule on every level       GDS           +14.4 (flow)  0         not taken not taken not taken  -   not taken
run 19      3b09bf5                        GDS, sign-off +39.9         0         +192.5    +11.4 FF  none       0   19,636
run 20a     run 19's cells, trunk, 20a     clock tree    not taken     not taken not taken not taken n/a        n/a not taken
run 20b-h   20a, gate copies, sizes        clock tree    not taken     not taken not taken not taken n/a        n/a not taken
run 20j     20m, centre pair               clock tree    not taken     not taken not taken not taken n/a        n/a not taken
run 20m     20g, trunk INVx4 first         GDS           +2.03 (flow)  not taken not taken +11.58    not taken  -   not taken
run 20i     20m, slew aim 60 ps            GDS           +9.58 (flow)  not taken not taken +8.68     not taken  -   not taken
run 20k     20j, slew aim, resized         GDS           -16.33 (flow) not taken not taken +9.78     not taken  -   not taken
run 20      d332f97, balanced taps         GDS, sign-off +9.8          0         +150.6    +9.8 FF   none       0   19,516
run 21a     run 20, first level half way   placement     not taken     not taken not taken not taken n/a        n/a not taken
run 21b     run 20, triple-width trunk     GDS           +9.2 (flow)   0         not taken not taken none       -   not taken
run 21c     21b, centre pair at the root   GDS           +5.1 (flow)   0         not taken not taken none       -   not taken
run 21d     test mux at the core's centre  GDS           +17.9 (flow)  0         not taken not taken none       -   not taken
run 21e     21d, sizes without charge      GDS           +25.9 (flow)  0         not taken not taken none       -   not taken
run 21f     21d's sizes as a table         GDS           +11.6 (flow)  0         not taken not taken none       -   not taken
run 21g     sizes searched on 21f          GDS           +28.1 (flow)  0         not taken not taken none       -   not taken
run 21h     21148f2, sizes from 21g        GDS           +10.1 (flow)  0         not taken not taken none       -   not taken
run 21      7cd76f5, sizes from 21h        GDS, sign-off +38.7         0         +181.7    +7.4 FF   none       0   19,620
run 22a     616cbd5, run 21's trunk sizes  GDS           not taken     not taken not taken not taken none       -   not taken
run 22b-c   sizes searched on 22a, 22b     GDS           not taken     not taken not taken not taken none       -   not taken
run 22d     sizes searched on 22c          GDS           -12.7 (flow)  -0.02     not taken not taken none       -   not taken
run 22e-h   sizes searched on 22d to 22f   GDS           met (flow)    0         not taken not taken none       -   not taken
run 22      1aa2c99, 22g and gate ECO      GDS, sign-off +20.9         0         +175.5    +10.4 FF  none       0   19,388
=========== ============================== ============= ============= ========= ========= ========= ========== === =============

Hold at placement is with ideal clocks. The place-2 and place-3 rows differ
only in the outline, which grew to keep 62% for the larger netlist: the same
netlist placed in the smaller core lost 158 ps in hi, and placement results
of one netlist moved by up to 150 ps between runs with small changes.

Runs 5 to 7 were judged on their clock trees alone (see *Clock tree
rounds*), so their timing was not taken. Their cell area is that of the
routed cells without taps, fillers and SRAMs.

Run 8 went through a whole sign-off run. It missed setup in hi by 30 ps on
18 clock gate enables of the output lane pairs, fed by the release, and in
shift by 1.8 ps on the rate mux's own gate, whose synchronizer the tree had
placed 500 ps down the core's tree. The release now leaves a register, and
the clock unit's flops are clocked from their source clocks after the tree.
Run 10, the layout of that commit, passed the slack group of sign-off in every
mode and corner in continuous integration, but kept the router violation
between the stacked meta macros that runs 5 to 10 all had. Run 11 separated
them and doubled the M6 straps for IR drop: the violation went, but routed
setup lost 9 ps and the skew grew to 79 ps. Run 12 kept the wider M5 straps
and the old M6 pitch, and closed. Run 13 is run 12 built in the project's own
build folder: its DEF is identical to run 12's, byte for byte. Its whole
sign-off run passed slack, crossings, equivalence, LVS, gatesim and the
function checks, but failed the electrical check: clk_hi, clk_lo, scan_clk
and rst_n met logic without a buffer, because the placer's port buffering
skips ports whose loads are kept cells. The run itself was then stopped by
the machine running out of memory, with a second job beside it. Run 14
buffers those four ports after the floorplan, and is the layout of the
sign-off run in *Sign-off of run 14*; built in a scratch folder and in the
project's folder, it gave the same DEF. "(flow)" marks
the flow's final report in place of sign-off's.

Run 15 is run 14's netlist in the outline re-derived from the frozen
netlist at 62% (567.216 x 126.090 um of core, 74,534 um² of die, within
the outline goal). The sign-off groups placement, macros, grid, routing,
parasitics and slack passed on it (setup +14.5 ps at worst over the modes,
hold +7.5 ps), and the IR drop rose from 9.7% to 10.2% on VDD and from 9.1%
to 9.3% on VSS with the feed sites regenerated for the smaller die. Skew at
SS fell from 62.6 to 59.0 ps (met), insertion stayed at 554.7 ps and the hi
low phase at 339.1 ps (make clock-report, make targets).

Run 16 takes the clock path through both muxes and the tree in SLVT and
builds the RTL with the calendar fixes; the sign-off groups placement, grid,
macros, electrical, parasitics, slack (72 of 72), routing and power passed on
it, and its clock figures are in *Clock tree rounds*. Run 17 adds the fix of
STATUS bit 10 and the power grid of *Static IR drop of the power grid*, which
meets the IR-drop limit. Its clock tree came out worse than run 16's (skew
73.7 ps, insertion 478.3 ps at SS); the cause has not been found yet. In run
17 the placement repair put a CKINVDCx16 on a scan chain, which the floorplan
check did not follow until it was taught to trace clock inverters as well.

Runs 18a to 18e keep run 17's placement and change only the clock tree
stage (*Clock tree after the denser grid*). Their setup and hold are the
flow's final report, with both corners loaded, except for run 18f, whose
row is sign-off's slack group. Run 18f meets the skew and insertion limits
at every corner in both modes (54.4 ps and 429.6 ps at SS) and is the
layout of record. Its core_clk low phase in hi, 342.0 ps at SS, still
misses. On run 18d sign-off found one scan path 2.8 ps short of hold at FF,
which the hold margin of 18f mends.

Runs 19a to 19i keep the placement of the flush fix and change only the
clock tree stage (*Clock tree rounds of run 19*). Run 19 is the layout of
record; its sign-off figures are in *Sign-off of run 19*.

Runs 20a to 20m keep run 19's netlist and placement and change only the
clock tree stage, to a designed trunk of inverters from the test mux to 16
taps with the builder's trees below the taps (*Clock trunk rounds*). Rounds
20a to 20h and 20j were judged on the placed tree alone, and the setup and
hold of the routed trials 20m, 20i and 20k are the flow's final report. Run 20 balances the
taps of 20k with inverter pairs and is the layout of record of release 1.1.
On it both phases of ``core_clk`` meet 350 ps at every sink at every corner
in hi and lo (350.6 ps low in hi at SS, ``make clock-report``), but the
trunk's first stage of the clock's polarity reads 346.96 ps high at SS in
the switching simulation and some taps 349.06 ps, so the two phase rows of
``signoff/pending`` stay open. Its sign-off figures are in *Sign-off of run
20*, and its size in *Size and scan chains of run 20*. Its setup slack is
+0.96 ps in the flow's final report and +9.8 ps in sign-off.

Runs 22a to 22h lay out the RTL with the flush fix of commit 616cbd5, whose
new netlist renames the local trees, and search the clock sizes again; run 22
adds a swap of six clock gates within their outline on the routed layout and
is the layout of record of release 1.3 (*Sign-off of run 22*). Their setup
is the flow's final report where it was read.

Run 8's IR drop in sign-off was 15.2% on VDD and 17.3% on VSS at the context
memories, with one 1.6 um source point per feed site on a 50 um grid; the
median drop of the cells was 4%. The analysis now feeds each site over 16 um
of its strap, on a 40 um grid (*Requena-FXS integration notes*, Supply feed).

Records of the runs that decided something:

- *Trial route of the first netlist*
- *Placement timing of the strip broadcasts*
- *Clock tree rounds*
- *Clock tree after the denser grid*
- *Setup repair at placement*
- *Sign-off of run 14*
- *Power in hi and lo*
- *Clock tree rounds of run 19*
- *Sign-off of run 19*
- *Size and scan chains of run 19*
- *Clock trunk rounds*
- *Sign-off of run 20*
- *Size and scan chains of run 20*
- *Clock distribution rounds of release 1.2*
- *Sign-off of run 21*
- *Sign-off of run 22*
