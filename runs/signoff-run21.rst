Sign-off of run 21
==================

Run 21 is the layout of release 1.2 (*Clock distribution rounds of release
1.2*): layout scripts and clock size table of commit 7cd76f5, RTL frozen at
commit 3028583, views of commit 8109f70. It went through a whole run of the
sign-off command in the four modes hi, lo, shift and capture, with
``--record``, alone on the machine, in 86 minutes::

    signoff run signoff/fxs.toml --record --out build/signoff/full

A first start of this run was stopped after two minutes, once its rebuilt
check had shown that the committed views were still those of run 20. The
views were then committed (commit 8109f70) and the run started again. Its
verdict is SIGNOFF PASS, with every check passed or not applicable::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      17 of 17 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 64 s
    PASS  size         2 of 2 items passed, 64 s
    PASS  design       14 of 14 items passed, 83 s
    PASS  structure    6 of 6 items passed, 91 s
    PASS  grid         7 of 7 items passed, 107 s
    PASS  bench        17 of 17 items passed, 117 s
    PASS  coverage     3 of 3 items passed, 294 s
    PASS  equiv        6 of 6 items passed, 299 s
    PASS  crossings    10 of 10 items passed, 352 s
    PASS  lvs          7 of 7 items passed, 609 s
    PASS  rtl          7 of 7 items passed, 763 s
    PASS  parasitics   3 of 3 items passed, 807 s
    PASS  electrical   25 of 25 items passed, 808 s
    PASS  slack        96 of 96 items passed, 831 s
    PASS  corners      17 of 17 items passed, 831 s
    PASS  mutants      2 of 2 items passed, 1156 s
    PASS  gatesim      24 of 24 items passed, 1288 s
    PASS  macros       19 of 19 items passed, 1452 s
    PASS  power        5 of 5 items passed, 1498 s
    PASS  drc          3 of 3 items passed, 1513 s
    PASS  routing      6 of 6 items passed, 1616 s
    PASS  ir           2 of 2 items passed, 1725 s
    PASS  exceptions   3 of 3 items passed, 4795 s
    PASS  clocks       20 of 20 items passed, 4798 s
    PASS  constrained  33 of 33 items passed, 4799 s
    PASS  sdc          40 of 40 items passed, 4803 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed, 338 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fxs: 30 passed; not applicable: frozen, antenna, levels, record

The main figures, from ``report.json`` of the run:

================================= =============================================== ================
Figure                            Run 21                                          Run 20
================================= =============================================== ================
Setup, worst over the modes       +38.7 ps (hi, SS), ``u_context.copy_context``   +9.8 ps
                                  ``[24]`` to the write data of context memory 1
                                  (estimate)
Setup, lo / shift / capture, SS   +181.7 / +545.7 / +359.5 ps                     +150.6 / +545.3
                                                                                  / +495.2 ps
Hold, worst over the modes        +7.4 ps (FF, every mode), into the write data   +9.8 ps
                                  of a deskew memory (estimate)
Slack items                       96 of 96 (four modes)                           96 of 96
IR drop, hi                       2.63% VDD, 2.59% VSS, at the context memories   2.62%, 2.59%
Power, hi, TT, test=workload      340.3 mW: 235.7 mW memories, 37.9 mW clock,     338.9 mW
                                  48.6 mW sequential, 18.1 mW combinational
Coverage                          lines 99.05%, branches 98.7%                    the same
Mutants                           100% and 100% of the control mutants            the same
Project faults                    5 of 5 caught                                   5 of 5
Cells                             96,676 counted by the size check, 127,221       96,824, 126,848,
                                  placed (``make targets``), 70.4% utilization    70.3%
================================= =============================================== ================

The worst setup path in hi now ends at an SRAM pin, so the +38.7 ps rests on
the typical-only memory views. The worst path of run 20, from
``u_deskew.gen_queue[0]`` below tap ``clktrunk_5_9`` (launched 18 ps late
through its balancing pair) to ``u_scheduler.gen_engine[14]`` below tap
``clktrunk_5_5`` (+9.8 ps), is no longer among the worst paths of the
report; its clock arrivals on run 21 were not read. Hold lost 2.4 ps at
FF on a path into a memory's write data, still met in every mode. The clock
power in this run rises by 1.2 mW against run 20. Power and IR drop rest on
the locked macro powers and the typical-only models and are estimates.

The sign-off command does not judge the project's own clock targets. On run
21 every sink meets both phases at every corner in hi and lo, but at SS
core_clk and four trunk stages read less than 350 ps of high phase, the
lowest 347.84 ps (*Clock distribution rounds of release 1.2*), so
``core_clk_phase`` and ``switch_sdf`` stay in ``signoff/pending``.

Release run
-----------

``make signoff`` ran in one piece from a clean checkout of commit 213b837
(release 1.2) with an empty ``build`` and THREADS=8, alone on the machine:
11,895 s in all (3 h 18 min), with at most 36.5 GB of the machine's memory
in use. It rebuilt the layout, the same as run 21 to the byte (the same
final DEF as the layout of record), and the views in 18 minutes. Its
sign-off command ran for 126 minutes with the release bars::

    signoff run signoff/fxs.toml --release --out build/signoff/full

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      17 of 17 items passed, 0 s
    PASS  slack        96 of 96 items passed, 1113 s
    PASS  routing      6 of 6 items passed, 2433 s
    PASS  exceptions   3 of 3 items passed, 7064 s
    PASS  faults       5 of 5 items passed, 471 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS fxs: 31 passed; not applicable: frozen, antenna, levels

Every other check passed as in the record run. The timing groups took
longer than in the record run (exceptions ended at 7,064 s). The project's
measurements of the same target then ran for 54 minutes; all passed but
``make stage-table`` and ``make switch-sdf``, which failed at SS at the
pins that the two open rows name, so the target ended with make's error
status 2. The README (Release 1.2) lists each measurement.

An earlier start of the same target in another clean checkout had its
sign-off command killed by the kernel's out-of-memory killer after 23
minutes, because a rehearsal of continuous integration ran beside it; the
command, run again alone in that checkout with the release bars, said
SIGNOFF PASS, 31 passed, in 76 minutes.
