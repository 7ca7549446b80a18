Flush against legal skew
========================

In the frozen RTL the arbiter gave the grant slot to a discard before any
read, and picked the discarding instance lowest first. A flush of a large
group therefore held back the reads of every other group for as many cycles
as it had rounds to discard, and the last members of the flushing group
waited for all the members below them. This run drives that case at full
size. The frozen RTL drops rounds. The arbiter now gives ready reads the
slot ahead of discards and takes discards round robin. The case passes, and
synthesis timing of the read grant improves.

Worst split
-----------

A round is 12.8 ns at 100G, one every 18 cycles at HI, so a member that is
300 ns ahead of the slowest member of its group holds about 23.4 rounds. Take
a flushing group of F members and another group of S = 16 - F members, both
with their leading members 300 ns ahead of their last one. The flush is the
disable of the last member, which holds almost nothing, so the F - 1 leaders
discard about (F - 1) x 23.4 rounds. With discards first, one a cycle, a
leader of the other group fills its 32 - 23.4 = 8.6 rounds of headroom in
about 155 cycles, and overflows for F of 8 or more. S must be 2 or more for
the other group to hold skew at all, so the worst split is F = 14 and S = 2,
with about 304 rounds to discard. Lowest first, member k of the flushing
group waits for about k x 23.4 discards and gains a round every 18 cycles
meanwhile, so members 7 and up overflow as well.

Case
----

The phase *flush against skew* ends the flush run (``make bench
BENCH_TESTS=flush``). It resets the block and puts instances 0 to 13 in
group 5 and instances 14 and 15 in group 6. Every instance gets one beat in
each period of 18 slots, so every instance runs at line rate, with an
overhead block after every 16 data rounds. Instances 13 and 15 start 23
beats (414 cycles, 293.5 ns) behind instances 0 and 14. Once both groups
release, the host disables instance 13. The phase requires no overflow,
exactly one flush and group 6 still aligned, with every checker of the
testbench on. Until this change the phase ran only with the ``+flushskew``
plusarg. It now runs in every flush run, the sign-off bench's included.

Result on the frozen RTL
------------------------

The testbench's overhead blocks take some of the slots, so the leaders held
about 21 rounds, not 23.4. The headroom was 11 rounds (198 cycles) against
273 rounds to discard. The run below is the frozen RTL (83afc6b) with the
phase on, ``make bench BENCH_TESTS=flush BENCH_OPTIONS=+flushskew``::

    [17350] flush: flush against skew: group 5 holds 273 rounds to discard, instance 14 holds 21 of 32
    [51261] flush: flush against skew: instance 14 FLUSHES 26
    [51275] flush: flush against skew: instance 15 FLUSHES 12
    [51289] flush: flush against skew: 104 overflows, instance 14 STATUS 00001001
    ERROR [51289] flush: check failed: no overflow during the flush
    ERROR [51289] flush: check failed: group 6 still aligned after the flush of group 5
    [51289] flush: model: 13864 rounds stored, 10454 released, 3379 discarded, 6 flushes, 55 errors
    BENCH FAIL

=================== ====== ===================== ========
Instance            Group  FLUSHES at the end    Expected
=================== ====== ===================== ========
0 to 6              5      0                     0
7 to 12             5      3, 6, 9, 12, 16, 20   0
14                  6      26                    0
15                  6      12                    0
=================== ====== ===================== ========

Choice of the order
-------------------

Three changes of the arbiter were first run in a copy of the RTL, which is
not kept. Reads ahead of discards alone kept group 6 safe, but members 6 to
12 of group 5, waiting for the discards of the lower instances, overflowed 97
times in all. Round robin discards alone, still ahead of reads, let instance
14 overflow once. Both together passed.

=============================== ========== =========== =========== ==========
Flush run with the phase        Frozen RTL Reads first Round robin Both
=============================== ========== =========== =========== ==========
Overflows (sum of FLUSHES)      104        97          1           0
Instance 14 (group 6) FLUSHES   26         0           1           0
Model errors                    55         52          240         0
Run                             BENCH FAIL BENCH FAIL  BENCH FAIL  BENCH PASS
=============================== ========== =========== =========== ==========

The discard grant must not wait for the read decision of its own cycle. Four
rules were weighed:

- A discard only in a cycle in which no engine requests a read. The engine
  requests are registers, so the discard grant is an OR of 16 register
  outputs ahead of the pick, and the read grant loses the discard requests
  that the frozen RTL gated it with. No ready read waits for a discard.
- A read slot reserved in one cycle of N, with discards ahead of reads in
  the others. With N = 2 the other groups fall behind by at most about two
  rounds a member during a flush (F = 4, S = 12), so it would hold. But the
  read grant keeps the pending discards in its path, as frozen, and a ready
  read still waits up to N - 1 cycles.
- Discards bounded per window. A count of the window's discards joins the
  read grant, and reads still wait for the window's budget.
- Round robin over the discarding instances. This is needed with any of the
  rules above, because the flushing group's own members overflow otherwise.

The first and the last together are taken. The bound is derived in the
*Requena-FXS specification* (Arbiter). In short, a ready read never waits for
a discard, so the other groups keep their 8.6 rounds of headroom. The
discards get at least 18 - S slots in 18 cycles, and with D discarding
members and D + S at most 16, each member discards at least once in 18
cycles. The numbers for the two extreme splits follow.

============================================ =============== ===============
Bound at HI, 300 ns of skew                  F = 14, S = 2   F = 16, S = 0
============================================ =============== ===============
Rounds to discard (leaders x 23.4)           304             351
Wait of a ready read for discards            0 cycles        no other group
Discard slots in 18 cycles, at least         16              18
Cycles between two discards of one member    14.6 on average 15 on average
Held rounds discarded after about            342 cycles      351 cycles
Headroom of a flushing member, at least      7.6 rounds      7.6 rounds
Headroom of a leader of the other group      8.6 rounds      no other group
============================================ =============== ===============

After the change
----------------

A probe of the queue counts and discard grants, in a copy of the testbench
that is not kept, measured the phase after the disable. A second copy ran
the same phase with all sixteen instances in group 5 and instance 15
disabled. Both passed with no overflow.

================================================ =============== ===============
Probe, 3,000 cycles after the disable            14 + 2 (phase)  16 + 0
================================================ =============== ===============
Rounds to discard at the disable                 273             315
Most rounds held by a member of the group        22              22
Longest gap between two discards of one member   16 cycles       16 cycles
Rounds held by instance 14 (group 6), at most    21              not in case
Discards in all, last one after the disable      624, 705 cycles 720, 727 cycles
================================================ =============== ===============

The flush run with the phase passes, ``make bench`` passes all twelve runs,
and the sign-off bench, coverage and mutants pass (table below). In the
sign-off bench's simulator the twelve runs took 11.0 s together, against
9.1 s for run 17's bench without the phase, and the flush run 3.3 s. The
same bench has taken from 7.4 to 12.9 s in earlier sign-off runs, with the
load of the machine.

=============================================== ======================= ========================
Check                                           Command                 Result
=============================================== ======================= ========================
Flush run with the phase, frozen RTL and bench  make bench (flush,      BENCH FAIL, 104
                                                +flushskew)             overflows, 55 errors
Flush run with the phase, change                make bench (flush)      BENCH PASS, 0 overflows
Testbench, twelve runs                          make bench              12 passed
Flush run on the synthesized netlist, four      the simulator, by hand  BENCH PASS, 0 overflows,
states, no delays                                                       15 s (12 s without the
                                                                        phase)
Testbench with the RTL's assertions             make bench-assert       12 passed, 23 s
Clock and reset simulations                     make function-sim       14 passed
Sign-off bench                                  signoff --only bench    17 of 17 items
Sign-off coverage                               signoff --only coverage lines 99.05%, branches
                                                                        98.7%
Sign-off mutants                                signoff --only mutants  30 of 30 and 20 of 20
=============================================== ======================= ========================

The mutant draw set aside mutants 4, 11 and 12 by its own rule and redrew
them, as in earlier draws. No mutant of the draw survived.

Coverage holds 1,047 of 1,057 lines and 384 of 389 branches, the same counts
as before, but one branch moved. The free map's case of an allocation, a free
and a release in one bank in one cycle (``fxs_free_map``, the ``3'b111``
item) is no longer reached, and the ``3'd2`` item of the freed-balance case
in ``fxs_deskew`` now is. A probe of that free map case in a copy of the
testbench, which is not kept, found it once in the flush run on the frozen
RTL and in no run with the change. It needs an overflow in the cycle in which
a discard frees a row of the bank that takes the next write, and the frozen
flush run met it by the timing of its discards alone. No run aims at it, so a
mutant of that item would now survive. A second phase was tried in a copy of
the testbench, which stopped instance 15 so that instance 14 overflowed while
group 5 discarded, with no read in those cycles. In the simulator it reached
the item. In the sign-off bench's simulator the discard of that cycle freed a
row of the other bank and it did not, although every output matched. The
phase was therefore not kept, and the bank of a discarded row can differ
between the two simulators for reasons not found.

Synthesis timing
----------------

Both netlists were made with ``make synth-timing`` at SS, with high-fanout
nets left unbuffered as in every synthesis of this design. Synthesis gives
the same timing for the frozen RTL with two and with four threads, and with
a signal renamed. The grant endpoints are the registers that take the read
grant (``engine_above``, ``priority_mask`` and ``stage_group``). The discard
endpoints are ``discard_request``, ``discard_count``, ``discard_above`` and
the engines' ``member_discarded`` and ``member_discarding``.

========================================= ============ ============
Synthesis timing, SS                      Frozen RTL   Change
========================================= ============ ============
Worst slack in hi                         -253.4 ps    -261.5 ps
Endpoints below 0 in hi                   618          506
Total negative slack in hi                -34.5 ns     -34.3 ns
Worst scheduler endpoint in hi            -242.2 ps    -245.0 ps
Worst grant endpoint in hi                -148.6 ps    -80.2 ps
Worst path from a discard request in hi   -47.8 ps     +36.3 ps
Worst discard endpoint in hi              +2.5 ps      +18.5 ps
Worst ``member_discarding`` in hi         +46.8 ps     +18.5 ps
Worst slack in lo                         -26.4 ps     -34.5 ps
Endpoints below 0 in lo                   10           15
Worst scheduler endpoint in lo            -15.2 ps     -18.0 ps
Worst grant endpoint in lo                +78.4 ps     +146.8 ps
========================================= ============ ============

The worst grant path of the frozen RTL ran from an engine request through
the bank pickers into ``engine_above``. It now starts at ``priority_mask``,
and the paths from the pending discards into the read grant are gone::

    frozen  Endpoint u_scheduler.engine_above[4]/D, slack -148.5529, from u_scheduler.gen_engine[14].u_engine.request_bank1/CLK
    change  Endpoint u_scheduler.engine_above[7]/D, slack -80.2029, from u_scheduler.priority_mask[7]/CLK
    frozen  Endpoint u_scheduler.priority_mask[5]/D, slack -47.8395, from u_scheduler.discard_request[0]/CLK
    change  Endpoint u_scheduler.discard_above[15]/D, slack 36.2892, from u_scheduler.discard_request[11]/CLK

The worst discard endpoint of the frozen netlist was a ``discard_request``
reached from a queue-head flag, now at +41.0 ps. The engines'
``member_discarding`` lost 28 ps instead and is now the worst discard
endpoint. Its worst path runs from a queue count through the discard count
compare into ``discarding_next``, the same logic as before, with the discard
grant as the select of that last step. On run 17 it had +47.2 ps at SS in
hi, against +14.0 ps for the worst path of the layout and +53.5 ps for the
worst grant endpoint.

The worst scheduler endpoint is, in both netlists, an engine request reached
from a queue-head flag of the deskew unit through a net of about 200 loads,
which the change does not touch. The worst slack of both netlists lies in
the row balance of the deskew unit, which the change does not touch either.
Synthesis mapped its adder as a chain of full adders instead of the frozen
netlist's carry logic and lost 8.1 ps there, in hi and in lo alike. The
earlier version of this record gave -206.8 ps for the frozen RTL and a loss
of about 100 ps on the scheduler's paths. The frozen RTL gives -253.4 ps with
the same command, so those figures are replaced. They seem to come from a
copy of an RTL older than the freeze, whose scheduler paths were mapped
differently.

Not run
-------

No layout has been run with the change, so the slack of the scheduler's paths
on a layout is not known. The sign-off gatesim was not run. Because the flush
run now drives the phase, the final netlist of run 17, made from the frozen
RTL, would fail it as the frozen RTL does, and the equivalence and netlist
checks of run 17 no longer match the RTL. A new layout is needed before a
full sign-off. The flush run drives the phase at HI only, and the 16 + 0
split ran only in the probe copy. The bound covers the discards of the held
rounds and the rounds after them. The wait of an aligned member for the rest
of its group after a flush is bounded by the skew between members, as in any
alignment, and is measured by the probe but not derived. The protocol models
do not yet model the new order.
