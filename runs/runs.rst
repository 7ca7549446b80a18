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
=========== ============================== ============= ============= ========= ========= ========= ========== === =============

Hold at placement is with ideal clocks. The place-2 and place-3 rows differ
only in the outline, which grew to keep 62% for the larger netlist: the same
netlist placed in the smaller core lost 158 ps in hi, and placement results
of one netlist moved by up to 150 ps between runs with small changes.

Runs 5 to 7 were judged on their clock trees alone (see *Clock tree
rounds*), so their timing was not taken. Their cell area is that of the
routed cells without taps, fillers and SRAMs. Run 8, the routed layout with
the clock combine and tree of the clock tree rounds and the setup repair of
place-4, is entered here when it has been measured.

Records of the runs that decided something:

- *Trial route of the first netlist*
- *Placement timing of the strip broadcasts*
- *Clock tree rounds*
- *Setup repair at placement*
