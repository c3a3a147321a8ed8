Releases
========

Each release of fpn_merge is a commit that the release run of the sign-off passed on a clean build.

=======  ==========================  ===============================================  ====================================================
release  commit                      change                                           verdicts
=======  ==========================  ===============================================  ====================================================
1.0      ``3bf3895``, layout built   first release, the layout of run 13              ``fpn_merge``: 29 passed in the release run, 28
         from ``da44784``, records                                                    passed in the record run of ``da44784``
         ``c9c8d6d``
1.0.1    ``d25e150``, README         bench runs shortened to fit the gate-level       ``fpn_merge``: 27 passed in the record run of
         ``5ca5269``                 time-out, layout and views of 1.0                ``a064d0e``, 29 passed in the release run
1.1      ``f99c8ab``, documents      ECO 1, the STATUS saturation flags, on the       record run of ``e01f6f2``: ``fpn_merge`` 28 passed,
         ``bb2c1b8``                 routed database of run 13                        ``fpn_merge_eco1`` 29 passed with ``faults``
                                                                                      failed; release run: ``fpn_merge_eco1`` 31 passed
1.1.1    ``71f3dfe``, records        ECO testbench patch, two ``rst_n`` cuts of the   ``fpn_merge_eco1``: 31 passed in the release run on
         ``08009c1``                 flag sequence moved into ``done_race``           the build of ``e01f6f2``
1.1.2    ``d0dc9a9``                 the bench cases dropped in 1.0.1 and 1.1.1       record run of ``d0dc9a9``: ``fpn_merge`` 29 passed,
                                     back in the sign-off's runs                      ``fpn_merge_eco1`` 30 passed; release runs:
                                     (``runs/release-1.1.2.rst``)                     ``fpn_merge`` 30 and ``fpn_merge_eco1`` 31 passed
1.2      ``82cb1e6``                 the 1.25 GHz grade of release 1.1, run 16,       record run of ``0d56468``: ``fpn_merge_1250`` 28
                                     in the same outline (``runs/release-1.2.rst``)   passed; release run: 29 passed
1.3      ``f0c3433``                 the power recovery of release 1.1 at 889 ps,     record run of ``151123a``: ``fpn_merge_lp`` 28
                                     run 27, in the same outline                      passed; release run: 29 passed
                                     (``runs/release-1.3.rst``)
1.4      ``674c11e``                 the spare-cell base of release 1.3, run 36, in   record run of ``b77c8ed``: ``fpn_merge_spare`` 28
                                     the same outline (``runs/release-1.4.rst``)      passed, its own checks failed on the memory clock
                                                                                      leads; release run: 29 passed
1.5      ``c3572f1``                 ECO 2, the repair of six engine faults, run 38   record run of ``47d07e9``: ``fpn_merge_eco2`` 29
                                     with release 1.4's settings                      passed, own checks passed; release run: 30 passed
                                     (``runs/release-1.5.rst``)
1.4.1    ``21fde90``                 release 1.4 with delay cells at five memory      record run of ``a9d652d``: ``fpn_merge_spare`` 28
                                     clock pins, run 39 (``runs/release-1.4.1.rst``)  passed, own checks passed; release run: 29
                                                                                      passed
=======  ==========================  ===============================================  ====================================================

The record run is ``make signoff`` with ``--record`` in ``SIGNOFF_FLAGS``, from a clean clone in an empty build folder. It builds the layouts, runs the whole sign-off and writes ``signoff.csv``. The release run is ``signoff run`` with ``--release`` on that build, checked out at the release commit, and compares the figures with the record.

Release 1.0
-----------

Release 1.0 is commit ``3bf3895``. Its layout is run 13, built by ``make signoff SIGNOFF_FLAGS="--record -j 8"`` from a clean clone of ``da44784``. The commits between the two change records and documents only, so the release run judged the same build. The record run judged both modes at SS, TT and FF (``signoff.rst``). The release run, ``signoff run signoff/fpn_merge.toml --release``, found the 22 recorded figures within 2% and took 60 minutes at ``-j 8`` beside other jobs. The own checks passed on the same layout (``release-1.0.rst``).

The RTL is that of the freeze, commit ``2f6792a``, from whose synthesized area ``doc/plan.rst`` derives the outline. Later RTL changes need a reason from a report, a review finding or a failing test.

The release closed hold repair and the clock tree at their causes (``closure.rst``) and named the registers of the crossing list (``crossings.rst``). It added a 2-lane bench run in CI, a run for the STATUS write against the setting of DONE, and the reports on the fixed-latency paths and on power (``fixed_latency.rst``, ``power.rst``). Left open were five mutant survivors, the weaknesses of ``doc/verification.rst``, the hold endpoints left to buffers and the DRC windows that no draw reached (the default draw and seeds 2 to 7 passed).

Release 1.0.1
-------------

Release 1.0.1 is commit ``d25e150``, and the README took it at ``5ca5269``. It keeps the layout and views of release 1.0 and shortens the bench runs so that the gate-level runs on the final netlist fit their 20-minute time-out, which ``bank_rotation`` had overrun in a rebuild of release 1.0 at ``-j 12`` (``gatesim_timeout.rst``).

The record run from a clean clone of ``a064d0e`` passed ``gatesim`` 24 of 24 in 1,653 s. The release run, ``signoff run signoff/fpn_merge.toml --release -j 12`` on that build checked out at ``d25e150``, found the 22 recorded figures within 2%, and its longest gate-level run on the final netlist took 251 s of CPU. The views of that build have the SHA-256 of release 1.0 for every file but the GDS, whose header carries the date. ``done_race`` lost its writes of DONE one and two edges after the setting edge, which ``doc/verification.rst`` lists as a weakness.

Release 1.1
-----------

Release 1.1 is commit ``f99c8ab``, with its documents at ``bb2c1b8``. It is release 1.0 with ECO 1, which adds the read-only STATUS bits 5 and 6, MERGE_SAT and SMOOTH_SAT, so that the NPU software can tell whether a level clamped a value inside the image (``doc/interface.rst``, ``eco1.rst``). The base design and its scripts stay as released, and ``make`` still rebuilds release 1.0 from the locked RTL. The RTL and testbench changes are patches in ``eco/`` applied to a copy. ``flow/eco1.tcl`` makes the change on the routed database of release 1.0 (81 cells added, 4 removed, none moved or resized, 336 nets rerouted), and the pins, their order and the outline stay as they were. ``signoff/fpn_merge_eco1.toml`` includes the base limits and adds a frozen table and goals on those figures.

The record run from a clean clone of ``e01f6f2`` built both layouts. The ECO configuration failed ``faults`` alone, because its entries had no name. With the entries named, the release run, ``signoff run signoff/fpn_merge_eco1.toml --release -j 12`` on that build checked out at ``f99c8ab``, passed in 48 minutes, and the own checks passed on both layouts (``release-1.1.rst``).

The release closed the saturation flags. They are specified with their outcomes where requests meet, checked in every STATUS read of every run and by a flag sequence, and each finding of the ECO's review (E1 to E3, ``doc/design_review.rst``) is put back as a fault that fails the bench. A crossing entry names the flags' copies, and crossings refuses a bad layout against it. CI runs the ECO configuration's lock, design, bench, coverage and mutants as well, with the ECO's 2-lane runs and fault tests, and passed in 824 s in a clean clone of ``bb2c1b8`` with an empty ``HOME``, inside the 20-minute aim. Left open were the ``formats`` run with the flag sequence, which took 597 s of CPU on the final netlist in the release run, and the fill cells that the frozen check does not count.

Release 1.1.1
-------------

Release 1.1.1 is commit ``71f3dfe``, with its records at ``08009c1``. It changes ``eco/eco1_tb.patch`` and ``eco/eco1.mk`` alone, and the layout and views are those of release 1.1. The flag sequence's three ``rst_n`` cuts became a task of their own, two of which run in ``done_race`` (``+flags=cuts``), while the 2-lane run keeps all three.

The release run on the build of ``e01f6f2``, checked out at ``71f3dfe``, passed in 38 minutes. Its longest final-netlist runs took 380 s (``done_race`` with the cuts) and 352 s (``formats`` with the sequence) of CPU, about a third of the time-out, which closed the open item of release 1.1. Coverage (100% of lines, 99.8% of branches) and mutants (27 of 30, 18 of 20 in control logic) are those of the release run of 1.1.

Release 1.1.2
-------------

Release 1.1.2 is commit ``d0dc9a9``. It changes the bench of release 1.0, the ECO's bench patch, the fault tests and the documents, and the layouts and views are those of release 1.1. ``done_race`` writes DONE one and two edges after the setting edge again, and the ECO's three ``rst_n`` cuts run in the sign-off's bench (``done_race``, ``odd_height`` and ``two_channels``), each with the outcome that the interface fixes. The record run from a clean clone of ``d0dc9a9`` took 76 minutes, and both release runs passed on that build. The longest final-netlist run took 375 s of CPU (``release-1.1.2.rst``). CI passed on ``5e16619`` in a clean clone in 1,022 s.

Release 1.2
-----------

Release 1.2 is commit ``82cb1e6``, the speed grade for the NPU's faster bin. It is release 1.1's RTL built again at an 800 ps ``clk`` (``signoff/fpn_merge_1250.toml``, ``build/fpn_merge_1250``), in release 1.1's outline and with its pins, macros and supply pins, and its LEF equals release 1.1's in size and pins. It closed on release 1.1's RTL with no change, at the second run of the layout (``grade_1250.rst``). The record run from a clean clone of ``0d56468`` took 165 minutes for the three configurations and passed each, and the grade's release run on that build passed in 43 minutes.

Release 1.3
-----------

Release 1.3 is commit ``f0c3433``, the power recovery for the NPU's eight copies. It is release 1.1's RTL built again at the same 889 ps ``clk`` (``signoff/fpn_merge_lp.toml``, ``build/fpn_merge_lp``), in release 1.1's outline and with its pins, macros and supply pins, and its LEF is release 1.1's file. Clock gates of twice the drive in banks of up to 12 bits and a clock tree of smaller buffers cut the standard cells' power over the sign-off's full-load window from 21.144 to 15.539 mW, against a goal of 17.97 mW, on release 1.1's RTL with no change (``power_recovery.rst``). The record run from a clean clone of ``151123a`` took 101 minutes for the four configurations, with their sign-offs in two streams side by side, and passed each; its own checks ran only on release 1.0's layout, by a fault of ``make signoff`` that ``7161ce5`` mends, and passed on the other three layouts when run on that build afterwards. The release run on that build passed in 32 minutes.

Release 1.4
-----------

Release 1.4 is commit ``674c11e``, the spare-cell base of release 1.3 for a later fix in metal alone. It is release 1.3 built again (``signoff/fpn_merge_spare.toml``, ``build/fpn_merge_spare``) with 57 spare modules, 855 cells, fixed in its base layers on a grid of at most 20 um, in release 1.1's outline and with its pins, macros and supply pins, and its LEF is release 1.1's file (``spare_base.rst``). The record run from a clean clone of ``b77c8ed`` took 146 minutes for the five configurations, in three streams side by side, and each passed the sign-off; the own checks passed on releases 1.0 to 1.3 and failed on release 1.4's memory clock leads (four pins at 115.7 to 130.9 ps against 100 +- 15 ps). The release run on that build passed in 30 minutes. Release 1.4 stands open on the memory leads (``release-1.4.rst``).


Release 1.5
-----------

Release 1.5 is commit ``c3572f1``, the repair of six engine faults found at the ports and in the constraints. It is release 1.1's RTL with ECO 2 (``eco/eco2_rtl.patch``), laid out once as run 38 with release 1.4's settings and spare modules (``signoff/fpn_merge_eco2.toml``, ``build/fpn_merge_eco2``), with its own functional constraints (``constraints/func_eco2.sdc``), in release 1.1's outline and with its pins, macros and supply pins, and its LEF is release 1.1's file (``eco2.rst``). Releases 1.0 to 1.4 keep the six faults. The bench now measures cycles a smoothed pixel over whole row slots, and the record run of releases 1.0 to 1.4 from a clean clone of ``04b8775`` took 146 minutes, passed each sign-off with 1,101 cycles a pixel and left their views as recorded. Release 1.5's record run of ``47d07e9`` passed the sign-off with 29 checks and its own checks, and the release run on that build passed 30 checks in 41 minutes (``release-1.5.rst``).


Release 1.4.1
-------------

Release 1.4.1 is commit ``21fde90``, release 1.4's layout with six delay cells at five memory clock pins, which the ECO stage places and routes where its trim leaves a pin early (``flow/memory_delay.tcl``, set for release 1.4's build alone in ``flow/memory_delay.mk``). Up to the ECO stage it is run 36, and from there run 39. Its leads on the mean register are 89.6 to 108.9 ps, within 100 +- 15 ps, where release 1.4's were 92.8 to 130.9 ps, so its own checks pass. The record run from a clean clone of ``a9d652d`` built the six layouts and ran the six sign-offs and their own checks in 190 minutes; each configuration passed the sign-off and its own checks, and ``make signoff`` exited 0. Against the earlier records only release 1.4's rows of ``signoff.csv`` changed: 15.659 mW over the locked window against 15.645 mW, 0.55 um2 more cell area and 5 um more wire. The release run on that build checked out at ``21fde90`` gave ``SIGNOFF PASS fpn_merge_spare: 29 passed`` in 39 minutes, with the record compared (24 items). CI passed in a clean clone of ``21fde90`` in 1,417 s beside it. Releases 1.0 to 1.3 and 1.5 are as they were built (``release-1.4.1.rst``).

