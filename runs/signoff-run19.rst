Sign-off of run 19
==================

Run 19 is the layout that ``make final`` builds from commit 3b09bf5, with the
RTL frozen at commit 3028583 and the views of commit ef03165. It went
through a whole run of the sign-off command in the three modes hi, lo and
shift, with ``--record``, so that ``runs/signoff.csv`` holds its figures. The
run took 69 minutes on this machine, with only the switching simulation of
*Clock switching with layout delays* (one thread, under 1 GB) beside it in
its last half hour::

    signoff run signoff/fxs.toml --record

The verdict is SIGNOFF PASS, with every check passed or not applicable::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      14 of 14 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 53 s
    PASS  size         2 of 2 items passed, 57 s
    PASS  design       14 of 14 items passed, 71 s
    PASS  structure    6 of 6 items passed, 83 s
    PASS  grid         7 of 7 items passed, 85 s
    PASS  bench        17 of 17 items passed, 106 s
    PASS  equiv        6 of 6 items passed, 255 s
    PASS  crossings    6 of 6 items passed, 257 s
    PASS  coverage     3 of 3 items passed, 263 s
    PASS  macros       19 of 19 items passed, 468 s
    PASS  lvs          7 of 7 items passed, 523 s
    PASS  mutants      2 of 2 items passed, 560 s
    PASS  rtl          7 of 7 items passed, 679 s
    PASS  parasitics   3 of 3 items passed, 704 s
    PASS  electrical   19 of 19 items passed, 705 s
    PASS  corners      14 of 14 items passed, 715 s
    PASS  slack        72 of 72 items passed, 715 s
    PASS  power        5 of 5 items passed, 1077 s
    PASS  gatesim      24 of 24 items passed, 1098 s
    PASS  drc          3 of 3 items passed, 1273 s
    PASS  routing      6 of 6 items passed, 1303 s
    PASS  ir           2 of 2 items passed, 1320 s
    PASS  exceptions   3 of 3 items passed, 3866 s
    PASS  constrained  26 of 26 items passed, 3868 s
    PASS  clocks       15 of 15 items passed, 3868 s
    PASS  sdc          31 of 31 items passed, 3872 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed, 258 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fxs: 30 passed; not applicable: frozen, antenna, levels, record

The main figures, from ``report.json`` of the run:

================================= ===============================================
Figure                            Run 19
================================= ===============================================
Setup, worst over the modes       +39.9 ps (hi, SS), ``u_context.r4_hit_ahead``
                                  to ``u_context.copy_oh_next[13]``
Setup in lo and shift, SS         +192.5 ps, +543.7 ps
Hold, worst over the modes        +11.4 ps (FF, every mode)
IR drop, hi                       2.61% VDD, 2.58% VSS, at the context memories
Power, hi, TT, test=workload      331.8 mW: 235.7 mW memories, 29.2 mW clock,
                                  48.5 mW sequential, 18.4 mW combinational
Coverage                          lines 99.05%, branches 98.7%
Mutants                           30 of 30, 20 of 20
Project faults                    5 of 5 caught
Cells                             96,824 synthesized, 130,571 placed, 70.8%
                                  utilization
================================= ===============================================

The memory share of the power is 114.0 mW of locked macro powers and the
energy that the memories' typical-only Liberty models charge on every clock
edge, so the power and the IR drop are estimates, as in *Sign-off of run 14*.

The sign-off command does not judge the project's own clock targets. Of
those, skew and insertion delay meet their limits (*Clock tree rounds of run
19*), and the low phase of core_clk in hi misses at 339.1 ps at SS. It stays
in ``signoff/pending`` as ``core_clk_phase``, with the same miss seen in the
switching simulation with layout delays as ``switch_sdf``.

Release run
-----------

The same layout then went through the release bars, alone on the machine,
in 67 minutes::

    signoff run signoff/fxs.toml --release --out build/signoff/release

It ends in SIGNOFF PASS, with the record check now comparing the figures
with ``runs/signoff.csv``. Excerpt::

    PASS  lvs          7 of 7 items passed, 500 s
    PASS  slack        72 of 72 items passed, 674 s
    PASS  drc          3 of 3 items passed, 1159 s
    PASS  ir           2 of 2 items passed, 1264 s
    PASS  faults       5 of 5 items passed, 260 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS fxs: 31 passed; not applicable: frozen, antenna, levels
