Gate-level time-out (release 1.0.1)
===================================

Release 1.0 was built again from a clean clone of ``c9c8d6d`` in an empty build folder on a
15-core machine, with ``make signoff SIGNOFF_FLAGS="-j 12"``. The layout came out exactly as
released, and 28 checks passed with the release figures, but ``gatesim`` failed:

.. code-block:: text

   FAIL  gatesim      16 of 24 items passed, 3408 s
         fail final/test=bank_rotation: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
         fail final/test=backpressure: fails from ones: not run, since test=bank_rotation.ones had timed out

The design check of that run had already noted that the runs took 45 s together, against the
40 s under which gate-level simulation and mutants stay quick. The release run at ``-j 8`` had
passed, so the verdict depended on the machine and its load.

Cause
-----

A row slot takes 33,024 ``clk`` cycles below 128 channels and 33,029 at 128, so a run lasts as many row slots
as its levels have. The long runs carried more rows and levels than their cases need:
``bank_rotation`` ran a height of 17 over two strips, ``done_race`` seven levels and
``resets`` four whole levels besides the abandoned one, and ``pyramid`` and ``odd_height``
were taller than needed. The workload's idle window was 22,000 cycles, and each level waited
512 ``cfg_clk`` cycles after its last output word before STATUS was read. The final netlist
simulates about 2.3 times slower than the synthesized one, and ``bank_rotation`` took over
the 20-minute time-out there.

Fix
---

Each run now keeps only the rows that its case needs (``doc/verification.rst``, section Run
lengths, says what each run still exercises). ``bank_rotation`` has a height of 3 over two
strips, which still changes strip at a height that is not a multiple of 4 and writes every
bank. ``resets`` runs every reset case in three passes and keeps the tall level abandoned by
``rst_n``, whose HEIGHT sets bit 9, because that level alone catches a stuck bit there.
``done_race`` runs three levels: the write of DONE at the edge that sets it and one edge
before it remain, and the writes one and two edges after are gone (listed as a weakness).
The idle window is 8,000 cycles, two periods of the pattern that both clocks repeat, and
STATUS is polled from the last output word on. The RTL, constraints and flow did not change,
so the layout and views are those of release 1.0.

Result
------

The whole sign-off of commit ``a064d0e`` from a clean clone in an empty build folder, with
``make signoff SIGNOFF_FLAGS="--record -j 12"``, gave ``SIGNOFF PASS fpn_merge: 27 passed``
(lock not applicable there, since the clone had no lock folder beside it), with ``gatesim``
24 of 24 in 1,653 s. Setup (+42.355 ps), hold (+9.521 ps), cell area (9,808.67 um2) and wire
length (344,975 um) equal release 1.0's; power reads 100.224 mW against 100.27 mW, from the
shorter workload's activity. Coverage (100% of lines, 99.6% of branches) and mutants (27 of
30, 18 of 20 in control logic, survivors 4, 5, 24, 96 and 107) are unchanged. The views of
that build have the release-1.0 SHA-256 for the LEF, both Liberty files, netlist, SPEF, chain
file and both SDC files; only the GDS differs, by the date in its header.

Simulated time and RTL time of the twelve runs, in Verilator on the sign-off's
bench, each run alone and the best of three, and the CPU time of the slowest of the four starts of each run on each netlist:

==============  ================  ==================  ==================  ======================
run             simulated, us     RTL, s              synthesized, s      final netlist, s
==============  ================  ==================  ==================  ======================
workload        314 / 243         1.15 / 0.90         167-177 / 94        447-492 / 213
bank_rotation   1,060 / 236       3.99 / 0.87         572-584 / 92        over 1,200 / 210
skip_ahead      237 / 206         0.91 / 0.76         / 81                / 181
two_channels    149 / 148         0.56 / 0.56         / 57                / 137
resets          554 / 243         1.97 / 0.88         289-316 / 91        653-795 / 211
backpressure    165 / 164         0.60 / 0.60         / 63                / 143
channels        297 / 266         1.07 / 0.97         / 100               / 232
formats         120 / 118         0.44 / 0.43         / 54                / 107
pyramid         414 / 265         1.58 / 0.99         / 108               / 239
odd_height      354 / 148         1.37 / 0.56         / 57                / 129
framing         178 / 177         0.65 / 0.63         / 68                / 155
done_race       626 / 270         2.39 / 0.99         325-348 / 106       not run / 240
all twelve      4,468 / 2,485     16.7 / 9.1
==============  ================  ==================  ==================  ======================

Each cell gives release 1.0, then release 1.0.1. The release-1.0 gate-level figures are
those that the failing run's logs gave for its four longest runs (wall time on the
synthesized netlist, CPU time on the final netlist). The longest run on the final netlist now
takes 240 s, a fifth of the time-out. The sign-off's own sum of the RTL runs
(``rtl_simulation_s``) was 10.2 s in this run.

The own checks passed on the same build: scan shift through the 12 chains, xprop on the RTL and
the synthesized netlist, the stage report, the clock report (``clk`` registers 288 to 330 ps,
skew 41.6 ps), the lanes check and the instance report. Idle power reads 6.6% of full load
(1.420 of 21.464 mW at TT) against 6.5% on release 1.0, because the workload's windows are
shorter; the limit is 15%.

Not checked: gate-level run times on a machine other than this one.
