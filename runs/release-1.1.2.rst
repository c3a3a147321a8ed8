Release 1.1.2
=============

Release 1.1.2 of fpn_merge is commit ``d0dc9a9``. It changes the testbench of release 1.0
(``tb/``), the ECO's bench patch (``eco/eco1_tb.patch``), the fault tests and the documents.
The RTL, its ECO patch, the constraints and the flow are those of release 1.1, and so are
both layouts and their views.

The cases restored are the writes of DONE one and two ``cfg_clk`` edges after the edge that
sets it, dropped from ``done_race`` in release 1.0.1, and the ``rst_n`` cut 6 ns before that
edge, which release 1.1.1 ran at 2 lanes only. The cuts now require the outcome that
``doc/interface.rst`` gives for the cycle in which ``rst_n`` is asserted, where they
accepted either, so finding E3 no longer rests on an outcome left free
(``doc/verification.rst``).

Bench
-----

==========================================  ==============  ==============  ==============================
run                                          before (us)     after (us)      added
==========================================  ==============  ==============  ==============================
``done_race``, release 1.0                   270             448             writes one and two edges after
                                                                             the setting edge
``done_race +flags=cut_2ns``, ECO 1          448             448             the cut 2 ns before the edge
                                                                             moved into the write at the
                                                                             edge; writes after it
``odd_height +flags=cut_6ns``, ECO 1         148             417             two polled levels and the cut
                                                                             6 ns before the edge
``two_channels +flags=cut_last_word``,       148             328             one polled level and the cut
ECO 1                                                                        before the last output word
``formats +flags=sequence``, ECO 1           392             392             none
==========================================  ==============  ==============  ==============================

Each configuration keeps twelve runs. The sign-off's bench check gave 13.3 s of RTL time
for release 1.0's runs (9.1 to 11.2 s in release 1.0.1) and 16.0 s for ECO 1's (18.2 s in
the release run of 1.1.1), both at ``-j 12``.

Five faults show the restored cases fail (``tests/faults/``):

=======================================  =============================  =========================================
fault                                     entry of                       first failure
=======================================  =============================  =========================================
``done_set_two_cycles``                   ``fpn_merge.toml``,            ``done_race``, write one edge after the
                                          ``make check-tests``           setting edge; the bench of 1.0.1 passed it
``done_clear_late``                       ``fpn_merge.toml``,            ``done_race``, write at the setting edge;
                                          ``make check-tests``           the bench of 1.0.1 failed it too
``eco1_e3_no_done_under_reset``           ``fpn_merge_eco1.toml``,       ``done_race +flags=cut_2ns``, DONE clear
                                          ``make eco-fault-tests``       two edges after the write
``eco1_status_reset_late``                ``fpn_merge_eco1.toml``,       ``odd_height +flags=cut_6ns`` and
                                          ``make eco-fault-tests``       ``two_channels +flags=cut_last_word``,
                                                                         DONE set after the cut
``eco1_e3_clk_flag_reset`` (1.1)          ``fpn_merge_eco1.toml``,       ``done_race +flags=cut_2ns``, flags 0
                                          ``make eco-fault-tests``       with DONE
=======================================  =============================  =========================================

A clear that lands one edge late is seen at the register port only where it meets the
setting edge, because the next request is taken two edges after the write, so the writes
after that edge cannot catch it; the write at the edge does.

Sign-off
--------

A clean clone of ``d0dc9a9`` in an empty build folder, with the lock beside it, ran
``make signoff SIGNOFF_FLAGS="--record -j 12"`` in 76 minutes. It rebuilt release 1.0 from
the locked RTL, made ECO 1 on its routed database, and ran both configurations and the own
checks on both layouts. The record left ``runs/signoff.csv`` unchanged. Both release runs ran in that
clone at ``d0dc9a9``, and the commits after it change documents alone.

=============================================================  ==========================================
run                                                            verdict
=============================================================  ==========================================
record run, ``signoff/fpn_merge.toml``                         ``SIGNOFF PASS fpn_merge: 29 passed``
record run, ``signoff/fpn_merge_eco1.toml``                    ``SIGNOFF PASS fpn_merge_eco1: 30 passed``
own checks on both layouts (``make own-checks``)               passed: scan shift, xprop, power ratio,
                                                               stage, clock and instance reports
``signoff run signoff/fpn_merge.toml --release -j 12``         ``SIGNOFF PASS fpn_merge: 30 passed``,
on that build                                                  record 22 of 22, faults 2 of 2, 53 min
``signoff run signoff/fpn_merge_eco1.toml --release -j 12``    ``SIGNOFF PASS fpn_merge_eco1: 31 passed``,
on that build                                                  record 22 of 22, faults 5 of 5, 41 min
=============================================================  ==========================================

Both release runs ran at the same time on the 15-core machine. CI (``env -u HOME CI=true bash
.ci/run``), which runs the new fault tests in ``make check-tests`` and ``make
eco-fault-tests``, passed on ``5e16619`` in a clean clone in 1,022 s.

Gate-level runs
~~~~~~~~~~~~~~~

CPU time of the changed runs on the final netlist, from the first of the four starts
(``seed1``), against the bound of about 400 s that release 1.0.1 set:

==========================================  ============  ============  ============
run                                          before (s)    record (s)    release (s)
==========================================  ============  ============  ============
``done_race``, release 1.0                   232           375           375
``done_race +flags=cut_2ns``, ECO 1          380           94            115
``odd_height +flags=cut_6ns``, ECO 1         132           93            123
``two_channels +flags=cut_last_word``,       139           72            83
ECO 1
``formats +flags=sequence``, ECO 1           352           85            92
==========================================  ============  ============  ============

The figures before are those of the record run of release 1.1 for release 1.0's
``done_race``, ``odd_height`` and ``two_channels``, and of the release run of 1.1.1 for
the two ECO runs that carried flag runs then. The slowest final-netlist run of any start
in the release runs took 375 s (``done_race``, release 1.0) and 131 s (``odd_height`` with
its cut, ECO 1).

In both runs of this release the ECO's final netlist ran about four times faster per
simulated microsecond than in release 1.1.1 and than the base configuration's, although
its views hash equal to release 1.1's and the simulator was built with the same options;
the cause was not found. At the base configuration's rate of 0.84 s per microsecond, the
longest ECO run (``done_race``, 448 us) would take the 375 s of the base ``done_race``,
inside the bound.
Coverage and mutants
--------------------

=====================  =========================  =========================
figure                 before (1.1.1)             after (record run)
=====================  =========================  =========================
lines, release 1.0     100%                       100% (939 of 939)
branches, release 1.0  99.6%                      99.6% (478 of 480)
lines, ECO 1           100%                       100% (953 of 953)
branches, ECO 1        99.8%                      99.8% (485 of 486)
mutants, both          27 of 30, 18 of 20         27 of 30, 18 of 20
survivors, both        4, 5, 24, 96, 107          4, 5, 24, 96, 107
=====================  =========================  =========================

The draw is the same in both configurations, and no new mutant survives.

Views
-----

The views of the build were compared with the SHA-256 tables of ``release-1.0.rst``
(``build/fpn_merge/views/``) and ``release-1.1.rst`` (``build/fpn_merge_eco1/views/``). The
LEF, both Liberty files, the netlist, the SPEF, the chain file and both SDC files are equal
in both. Each GDS differs only by its date: with the date fields of its BGNLIB and BGNSTR
records set to zero, it hashes equal to the GDS of the release 1.1 build, a check run once
by a short script that is not part of the project.

Open items
----------

- The frozen check counts no fill cells, so the 118 fill and decap cells that the ECO took
  out are listed by its stage (``eco1_removed_fill.txt``) and not under ``except``.
- ``done_race`` writes DONE two edges before the setting edge only where its first level
  leaves that edge on the odd candidate, which this design and case do not.
- Every cut lies half a cycle from the nearest ``cfg_clk`` edge and at one phase of ``clk``
  to ``cfg_clk``; none approaches the edge that opens the last cycle before DONE.
- The ECO's final-netlist runs took about a quarter of the CPU time per simulated
  microsecond that they took in release 1.1.1, for a reason not found (above).
- The items of release 1.1 remain: five mutant survivors, the weaknesses of
  ``doc/verification.rst``, the DRC windows that no draw reached, hold endpoints left to
  buffers, and SRAM figures that rest on typical-only views.
