Clock distribution rounds of release 1.2
========================================

Release 1.1 (run 20) met both phases of core_clk at every sink, but its
trunk's first inverter pair shortened the high phase by 3.6 ps at SS, so the
centre pair read 346.4 ps and some taps 349.1 ps. This record covers the
fifth attempt at the phase bound at every node of core_clk's polarity, from
core_clk down (*Requena-FXS specification*, Clocks). Each round was built to
GDS with ``make final`` (8 threads, 4 to 5 minutes) and read with
``make stage-table`` and ``make clock-report``. Rounds 21a to 21g were read
with the flow's own SPEF at every corner, run 21h and run 21 with the views'
SPEF of each corner. Phases are core_clk's high phase in hi, in ps.

Stage table of run 20
---------------------

``make stage-table`` on run 20's routed layout splits the phase into the
parts of the stack. The mux chain's shift is from the clk_hi port, at 354.5
ps, to core_clk.

========================= ============== ============== ==============
Part                      SS             TT             FF
========================= ============== ============== ==============
Mux chain                 -4.49          -3.62          -3.19
core_clk                  350.01         350.88         351.31
Trunk levels 0-1          -3.59..-3.44   -4.53..-4.42   -4.76..-4.67
Trunk levels 2-3          +2.37..+3.38   +2.18..+3.38   +2.34..+3.54
Levels 4-5, pairs         +0.12..+2.64   +0.62..+1.92   +0.56..+1.71
Taps                      349.06..352.44 349.64..351.51 350.07..351.42
Tap to sinks              -0.44..+8.72   +0.52..+7.88   +0.79..+6.48
Lowest judged pin         346.42         346.35         346.55
========================= ============== ============== ==============

Fifteen pins read under 350 ps at SS, eight at TT and five at FF, all of
them trunk stages, taps and one clock gate copy. The cause of the first
pair's dip is the 60 um from the first inverter, beside the test mux at the
clock ports, up to the centre pair: the second inverter sees a 74 ps input
edge at SS and 62 ps at FF, set by the wire, while the first one sees a 25
ps edge, and an inverter's share of the high phase follows its input slew.

Rounds
------

======= ============================================= ============ ============ ============ ========== ======= =========
Run     Change                                        Lowest SS    Lowest TT    Lowest FF    Insertion  Skew    Setup
                                                                                             SS         SS      (flow)
======= ============================================= ============ ============ ============ ========== ======= =========
21a     First inverter half way to the centre pair,   342.98       n/a          n/a          n/a        n/a     n/a
        tap sizes chosen after the tree (placed only)
21b     Trunk wires at triple width                   346.49       346.38       346.58       447.4      55.9    +9.17
21c     Centre pair beside the root                   346.68 low   n/a          346.95 low   450.8      54.3    +5.14
21d     Test mux at the centre of the core            348.33 low   n/a          347.35 low   444.7      47.7    +17.92
21e     Sizes searched on 21d, no charge for          349.05       350.28 low   350.09 low   480.4      82.8    +25.94
        insertion delay or skew
21f     21d's own sizes as a table                    348.48 low   348.93 low   348.44 low   441.6      45.0    +11.60
21g     Sizes searched on 21f                         349.38       349.63 low   349.59 low   442.4      48.9    +28.09
21h     Sizes searched on 21g, from the committed     349.54 low   349.25 low   349.24 low   441.0      48.4    +10.07
        files
21      Sizes searched on 21h with every sink held    347.84       350.31 low   350.34 low   442.4      49.3    +32.06
        0.3 ps inside the window
======= ============================================= ============ ============ ============ ========== ======= =========

"low" marks a low phase. Run 21a moved the first trunk inverter half way
to the centre pair, which put 30 um of wire on the test mux NAND2: its own
shift went from -5.5 to -10.2 ps at SS, and core_clk read 345.3 ps. Run 21b
asked for triple-width trunk wires, but the router drew every segment of the
trunk at the default width (``TAPER`` on each segment of the DEF), so the
trunk's resistance and phases did not change; the double-width rule of
release 1.1 was not drawn either. Run 21c put the centre pair beside the
first inverter at the root. The first pair's dip fell to 1.3 ps, but the
third level then saw 200 um of wire and a 130 ps edge, which lengthened the
high phase by 12.8 ps.

Run 21d kept the H-tree and moved the test mux, its two clock gates and its
combine to the centre of the core, beside the trunk's first pair, so that
no wire lies between the two inverters of that pair. The dip fell to 1.31
ps at SS and 1.41 ps at FF, and the 60 um wire now lies ahead of the test
mux clock gate, which lengthens the high phase by about 3 ps and adds about
17 ps to the mux chain. core_clk's phase is then set by the mux cell sizes.

Size search
-----------

``make clock-sizes`` searches the sizes of the mux chain cells, every trunk
inverter and the tree buffers and clock gates on each tap's extreme paths of
the stage tables, with the routed layout's SPEF, in three router sessions at
SS, TT and FF at once. Each cell is tried at each size in turn, and a size
is kept when it raises the least margin to 350 ps over core_clk, the trunk
nodes of its polarity, the stage tables' pins and all 28,638 sinks at the
three corners, weighed with the 30 next worst. Insertion delay at SS over
440 ps and skew over 48 ps are charged against it. The result is written to
``flow/clock_sizes.txt``, and the tree step applies it after the taps are
balanced. A round of three passes takes about 12 minutes.

The search predicted the next round within 0.1 to 0.2 ps (-0.52 ps for 21g,
read as -0.62 ps; -0.54 ps for 21h, read as -0.76 ps). Without the charge
(21e) it traded 36 ps of insertion delay and 35 ps of skew for 0.7 ps of
phase.
Searched for the least margin alone, 21g and 21h reached about -0.6 ps, but
with some sinks under 350 ps at TT and FF, which release 1.1 met. Run 21 is
searched with every sink held 0.3 ps inside the window, which leaves the
trunk's first pair and core_clk as the pins that fall short.

Stage table of run 21
---------------------

The path from the port to tap ``clktrunk_5_3``, from ``make stage-table``
on run 21 with the views' SPEF (slew and delays in ps):

======================== ========== ======== ======= ======= ======= =======
Stage                    Cell       Slew in  Rise    Fall    Shift   High
                                    SS       SS      SS      SS      SS / FF
======================== ========== ======== ======= ======= ======= =======
clk_hi port buffer       BUFx12f    19.9     25.40   26.59   +1.19   355.69
rate mux gate            ICGx4DC    15.1     15.34   15.83   +0.48   356.17
rate mux NOR2 (inv.)     NOR2x2     10.1     12.08   12.02   +0.06   356.23
rate mux inverter        INVx4      17.4     20.50   16.14   -4.36   351.87
test mux gate            ICGx5p33DC 55.6     25.56   29.00   +3.44   355.31
test mux inverter (inv.) INVx2      8.9      8.73    7.41    +1.32   356.63
core_clk                 NAND2x2    12.8     20.04   12.87   -7.17   349.47 / 351.83
trunk level 0 (inv.)     INVx8      34.3     16.27   14.86   +1.41   350.88
trunk level 1            INVx13     26.2     14.33   11.46   -2.87   348.01 / 351.03
trunk level 2 (inv.)     INVx5      80.9     75.97   65.16   +10.81  358.82
trunk level 3            INVx13     105.6    36.29   28.24   -8.05   350.77 / 352.10
trunk level 4 (inv.)     INVx11     51.6     27.76   22.56   +5.20   355.98
tap                      INVx11     41.2     31.01   25.82   -5.19   350.79 / 352.64
======================== ========== ======== ======= ======= ======= =======

The parts of the stack over all taps:

=================== ================ ================ ================
Part                SS               TT               FF
=================== ================ ================ ================
Mux chain           -5.03            -2.96            -2.67
core_clk            349.47           351.54           351.83
Trunk levels 0-1    -1.63..-1.46     -0.98..-0.95     -0.81..-0.80
Trunk levels 2-3    +1.83..+2.76     +0.43..+1.40     -0.12..+1.18
Levels 4-5, pairs   -0.37..+3.37     +0.31..+2.34     +0.01..+1.77
Taps                349.98..353.50   351.34..354.30   351.71..353.97
Tap to sinks        -0.31..+7.44     +0.80..+6.39     +0.71..+6.02
Lowest judged pin   347.84           350.31 (low)     350.34 (low)
=================== ================ ================ ================

At SS five pins fall short: ``clktrunk_1_1`` (347.84 ps), ``clktrunk_1_0``
(348.01), core_clk (349.47), ``clktrunk_3_2`` (349.67) and the tap
``clktrunk_5_4`` (349.98). Every other judged pin, and every sink at every
corner, meets both phases: the least sink phases are 350.79 ps (low, SS),
350.31 ps (low, TT) and 350.34 ps (low, FF), and in lo 465.9 ps.
``make clock-report`` gives skew 49.3 / 41.7 / 37.9 ps and insertion delay
442.4 / 348.7 / 298.9 ps at SS / TT / FF, the latest sink an SRAM clock pin
(estimate); ``make targets`` passes 11 of 11 rows, with an SLVT share of
11.0% and a clock tree slew of 112.7 ps at SS (report only).

Stage table of run 21 on the placed database
--------------------------------------------

The rounds above were judged on the routed layout. To see what a judgement
on the placed layout would have given, ``make stage-table-placed`` was run
on the tree step's database of run 21 with estimated wires, as rebuilt by
``make signoff`` from a clean checkout of the release commit (whose final
DEF equals run 21's byte for byte). It fails, where the routed table fails
only at SS:

======================== ================ ================ ================
Figure, hi               SS               TT               FF
                         placed / routed  placed / routed  placed / routed
======================== ================ ================ ================
Mux chain                -2.26 / -5.03    +0.11 / -2.96    +0.15 / -2.67
core_clk                 352.24 / 349.47  354.61 / 351.54  354.65 / 351.83
Trunk levels 0-1         -2.12..-1.87 /   -1.20..-1.09 /   -0.88..-0.84 /
                         -1.63..-1.46     -0.98..-0.95     -0.81..-0.80
Taps                     351.19..355.04   353.60..356.34   353.47..355.59
Tap to sinks             -0.02..+7.60     +0.96..+6.16     +0.96..+5.84
Lowest judged pin        348.56 low /     347.73 low /     348.43 low /
                         347.84           350.31 low       350.34 low
Judged pins under 350 ps 26 / 5           33 / 0           17 / 0
======================== ================ ================ ================

The estimated wires err both ways, by more than the margin that the rounds
sought. The test mux clock gate, at the end of the 60 um wire, sees an input
slew of 83.2 ps placed against 55.6 ps routed at SS, so the gate's shift of
the high phase is +6.0 ps placed against +3.4 ps routed, and core_clk reads
2.8 ps longer. On the trunk's long arm the third level sees 58.0 ps placed
against 80.9 ps routed: the estimate does not follow the trunk's routed
wires on the upper layers. Below the taps the least low phase of the tree
pins and sinks reads 348.56, 347.73 and 348.43 ps placed at SS, TT and FF,
against 350.79, 350.31 and 350.34 ps for the least sink routed, so the
placed table fails 17 to 33 tree pins and sinks that meet on the routed
layout. A round judged on the placed table would have moved the sizes the
wrong way at core_clk and at the sinks; the placed table serves to find
gross faults of a round (such as run 21a's 30 um on the test mux NAND2), not
to place a phase within the 9.2 ps window. In lo every pin has more than 113
ps of margin on the placed table.

What limits it
--------------

The window is 9.2 ps wide (350 to 359.2 ps of high phase). At SS the path
from the trunk's first pair to the sink with the longest high phase spans
about 11 ps: the pair's own dip of 1.5 ps, then the third level, which sees
the 142 um arm at 80 to 105 ps slew and lengthens the high phase by 2 to 3
ps net, and the trees below the taps, where each BUFx12f lengthens it by
about 1 ps with a sharp input and the first buffer after a tap by up to 5
ps. Sizes alone move those parts by tenths of a picosecond at a time, and
every size that lifts the first pair also lifts the longest sinks. A trunk
pair of buffers instead of inverters at the root removed the dip at SS in a
static trial on run 21d (+0.2 to +3.5 ps), but the search on it stopped at
-0.73 ps, no better than the inverters. Not tried: a deeper trunk with
shorter arms, which would cut the third level's slew, and trees of another
buffer whose rise and fall delays match.

The rows ``core_clk_phase`` and ``switch_sdf`` stay in ``signoff/pending``
with run 21's figures. Setup, hold, power and the switching simulation of
run 21 are in *Sign-off of run 21*.
