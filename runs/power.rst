Power in hi and lo
==================

The block's power was measured on run 17, and again on run 19 (see Run 19
below), from the final netlist with its
extracted parasitics at the typical corner (TT, 0.70 V and 25 C) and the
switching activity of a testbench run simulated on that netlist. The
memories have typical-only views and no power of their own beyond what their
Liberty models state, so every figure here is an estimate.

Hi at full load
---------------

The sign-off figure is the power check of the sign-off command on run 17::

    signoff run signoff/fxs.toml --only power --out OUT

It takes the activity of the workload run (``+test=workload``, sixteen
instances at 28.2 G blocks/s on clk_hi), simulated on the final netlist over
its whole 9,552 ns, with every pin annotated::

    pass annotated: 100 % (at least 95), of 489747 pins
    pass total: 325.7 mW on the run test=workload, mode hi, corner TT

The memories' share holds two parts. The power check adds the locked macro
powers (114.0 mW, each memory accessed every cycle at 1.41 GHz), and the
memories' own Liberty models add 121.5 mW, because they charge about
1.35 pJ on each clock edge whether a memory is accessed or not.

How the power check chooses its run and mode
--------------------------------------------

The sign-off command measures one mode. Its ``[power]`` table names the mode
(``hi``, locked with the limits) and may name the run, which defaults to the
run called ``workload``. The run must drive the clock with the most
registers at the mode's period within 1%, so a run on clk_lo cannot stand in
for hi, and the locked table cannot name a second mode. Lo is therefore
measured by ``make power``, which simulates a run on the final netlist,
dumps it as VCD, and reads it into the router with ``read_vcd -nets`` and
``report_power``. ``scripts/power.tcl`` fails when fewer than 95% of the pins
get an activity. Every pin got one in each run here (492,603 pins). The
simulator's SAIF output names only the nets of the top, which ``read_saif``
matched to 9,475 pins, so the VCD is used instead. Each dump is 9 to 10 GB,
takes about ten minutes to write and seventeen to read. Given the dump of an
RTL run (``+test=config``), whose names match only the ports, the script
stopped as it should::

    power: activity on 5713 of 492603 pins (1.2%)
    Error: power.tcl, 49 power: activity reaches only 1.2% of the pins

A dump cut short passes that test. A 1 GB head of the lo dump annotated
every pin, so the script cannot tell a whole run from part of one.

The linecard load
-----------------

No testbench run drove twelve instances at line rate on clk_lo. The workload
run now does so with ``+linecard``: it switches core_clk to clk_lo, opens
twelve instances in groups 0 and 3, and gives each two slots of a 27-cycle
period, 18.857 G blocks/s in all against the 18.75 of twelve 100G instances.
With ``+linecard_rate=hi`` it offers the same load on clk_hi, two slots of a
36-cycle period each, 18.819 G blocks/s. Both pass, on the RTL and on the
final netlist, with no round discarded or refused in the 8,000-cycle window
and the backlog of every instance steady. The plain workload run is
unchanged, so the sign-off figure and the throughput of 28.209 G blocks/s
stay as they were.

Results
-------

All figures are in mW at TT. Logic is the sequential and combinational
cells together. Memories are the memories' own Liberty power. For the
sign-off figure it also includes the locked macro powers (114.0 mW), which
the power check adds and ``make power`` does not.

======================== ============ ======== ======== ======== ======== ========
Run                      Command      Total    Clock    Memories Logic    Leakage
======================== ============ ======== ======== ======== ======== ========
workload, hi             sign-off     325.7    23.4     235.5    66.7     3.70
workload, hi             make power   212.8    23.9     121.6    67.3     3.70
linecard, hi             make power   195.8    20.3     121.5    53.9     3.71
linecard, lo             make power   156.9    17.2     92.4     47.2     3.71
======================== ============ ======== ======== ======== ======== ========

Without the locked macro powers the sign-off figure is 211.7 mW, and
``make power`` gives 212.8 mW on the same run, 0.5% more. The two differ in
their parasitics, because the sign-off command extracts its own.

On the linecard load, lo saves 38.9 mW of the 195.8 mW that hi draws, 20%.
Most of it, 29.1 mW, is in the memories, whose models charge every clock
edge. The clock tree saves 3.1 mW and the logic 6.7 mW, less than the ratio
of the clocks, because the logic moves the same blocks in both. If the locked
macro powers are added as the sign-off command adds them in hi, each memory
accessed every cycle, they come to 114.0 mW at 1.41 GHz and 85.7 mW at
1.06 GHz, and the linecard load then draws 309.8 mW in hi and 242.6 mW in
lo, a saving of 67.2 mW, 22%.

The figures are averages over whole runs: 9,552 ns for the workload, about
9.9 us for the linecard load in hi and 12.2 us in lo. They come from the
steps of ``make power``, run one at a time with three threads. The workload
run and the linecard run in lo were simulated before the ``+linecard_rate``
branch was added to the testbench. That branch leaves both unchanged, and
their RTL runs give the same figures before and after it::

    make activity-sim NETLIST=build/fxs/flow/results/asap7/fxs_top/base/6_final.v \
      ACTIVITY_RUN="+test=workload +linecard" ACTIVITY_VCD=build/fxs/power/linecard_lo.vcd
    make build/fxs/power/linecard_lo.txt THREADS=3

Run 19
------

``make power`` was run again on the layout of run 19 (commit 3b09bf5, RTL of
3028583), with the typical extraction of its views and the testbench of
commit af79139. Each of its three runs was made alone with three threads::

    make build/fxs/power/linecard_lo.txt THREADS=3 SIM_THREADS=3
    make build/fxs/power/linecard_hi.txt THREADS=3 SIM_THREADS=3
    make build/fxs/power/workload_hi.txt THREADS=3 SIM_THREADS=3

Each netlist run passed (BENCH PASS), with 28.209 G blocks/s for the workload
and 18.857 and 18.819 G blocks/s for the linecard load in lo and hi, and
every one of the 492,578 pins got an activity. Each run took 19 to 23
minutes, of which the dump took about 8 and its reading the rest. The
figures, in mW at TT, are estimates as above::

    power: activity on 492578 of 492578 pins (100.0%)
    Clock                9.37308e-03 1.20685e-02 7.91853e-05 2.15208e-02  13.3%
    Total                1.34813e-01 2.26836e-02 3.73989e-03 1.61236e-01 100.0%
    power: mode lo, corner TT, activity build/fxs/power/linecard_lo.vcd

============== ====== ======== ======== ======== ======== ========
Run            Layout Total    Clock    Memories Logic    Leakage
============== ====== ======== ======== ======== ======== ========
workload, hi   17     212.8    23.9     121.6    67.3     3.70
workload, hi   19     218.9    29.7     121.7    67.5     3.74
linecard, hi   17     195.8    20.3     121.5    53.9     3.71
linecard, hi   19     200.8    25.6     121.6    53.6     3.74
linecard, lo   17     156.9    17.2     92.4     47.2     3.71
linecard, lo   19     161.2    21.5     92.5     47.2     3.74
linecard, hi   20     207.6    32.0     121.6    53.9     3.77
linecard, lo   20     166.6    27.0     92.5     47.1     3.76
============== ====== ======== ======== ======== ======== ========

The memories and the logic draw what they drew on run 17. The clock tree of
run 19 draws 4.3 to 5.8 mW more in every run, because it is built of SLVT
inverters and large buffers behind SLVT clock gates (*Clock tree rounds of run
19*). The workload figure agrees with the power check of the whole sign-off
run of run 19, 331.8 mW, which is 217.8 mW without the locked macro powers,
to 0.5%.

On the linecard load, lo saves 39.6 mW of the 200.8 mW that hi draws, 20%, of
which 29.1 mW is in the memories, 4.1 mW in the clock tree and 6.4 mW in the
logic. With the locked macro powers added (114.0 mW at 1.41 GHz and 85.7 mW at
1.06 GHz), the linecard load draws 314.8 mW in hi and 246.9 mW in lo, a saving
of 67.9 mW, 22%.

What was not measured
---------------------

- Glitch power. The simulations carry no cell delays.
- The memories' access power at their own rate. The locked figures assume an
  access every cycle at 1.41 GHz, and the Liberty models charge every clock
  edge, so the memory share is high in every mode.
- A window. Each figure is the average over its whole run, reset and
  configuration included, as the sign-off command takes it.
- Lo at SS or FF. Every figure is at TT, the sign-off command's corner.

Run 20
------

The two linecard runs were repeated on run 20, the layout with the clock
trunk, with the same commands (three threads, the power run of lo alone and
hi after it). Both netlist runs passed (BENCH PASS), and
every one of the 485,433 pins got an activity. On the linecard load lo draws
166.6 mW against 207.6 mW in hi, a saving of 41.0 mW (20%), of which 29.1 mW
is in the memories. The clock network draws 5.5 to 6.4 mW more than on run 19,
because the trunk copies clock gates into every grid cell of their registers
(336 gates against 175) and drives the taps through inverter pairs. The
workload run was not repeated on run 20. Its power in hi comes from the whole
sign-off run, 338.9 mW with the locked macro powers (*Sign-off of run 20*).
All figures are estimates.

Run 21
------

The three runs were repeated on run 21, the layout of release 1.2, with the
same commands (four threads). The workload run in hi and the linecard run in
lo ran one after the other, and the linecard run in hi was repeated alone
after the machine's disk had filled with the dumps of the first attempt.
Every one of the 486,223 pins got an activity in each run. The figures, in
mW at TT, are estimates as above:

============== ====== ======== ======== ======== ======== ========
Run            Layout Total    Clock    Memories Logic    Leakage
============== ====== ======== ======== ======== ======== ========
workload, hi   21     227.4    38.4     121.7    67.3     3.80
linecard, hi   21     208.7    33.1     121.6    54.1     3.81
linecard, lo   21     167.6    27.8     92.5     47.3     3.80
============== ====== ======== ======== ======== ======== ========

The clock network draws 1.1 mW more than on run 20 in hi and 0.8 mW more in
lo on the linecard load, and 7.5 and 6.3 mW more than on run 19, so the goal
of release 1.2 to bring it back to run 19's 25.6 and 21.5 mW is missed. The
161 clock gate copies and the double-spaced trunk of run 20 are kept: no
copy was removed, since the phases came first and no measurement showed a
copy that the phases do not need. On the
linecard load lo saves 41.1 mW of hi's 208.7 mW, 20%. The workload figure
agrees with the power check of the whole sign-off run of run 21, 340.3 mW,
which is 226.3 mW without the locked macro powers, to 0.5%.

