Power recovery at 1.125 GHz: the runs of release 1.3
====================================================

Release 1.3 is release 1.1's RTL (the patched copy of ECO 1) built again at release 1.1's
889 ps ``clk`` in release 1.1's outline, with ``flow/lp.mk`` over the release's settings. Its
runs are rows 17 to 27 of ``runs/README.rst``. The goal is the standard cells' power over the
workload's full-load window: at most 17.97 mW by the sign-off's power check and 18.25 mW by the
project's, 85% of release 1.1's 21.144 and 21.476 mW (``doc/plan.rst``).

Power figures below are the project's power check (``scripts/power_ratio.tcl``) on the
workload's activity from the simulator on each run's own netlist, at TT. On a clock tree
stage database the parasitics are estimated from placement; the same check on release 1.0's
own tree stage (the tree that release 1.1 kept) gives 20.100 mW against 21.476 mW routed, so
figures of that stage read about 6% under their routed values. Runs 17 to 23 were run with
``THREADS=4``, the rest at the flow's 8.

Release 1.1 before the first run
--------------------------------

``make lp-power-groups POWER_GROUPS_BUILD=build/fpn_merge_eco1`` on release 1.1's own power check
split its 21.476 mW by group (``doc/plan.rst``). The clock buffers took 9.108 mW, 507
``BUFx12f`` of them 6.532 mW, and the 1,883 inferred ``ICGx1`` gates 1.774 mW, in banks of five
or six flops; 354 of the gates drove buffers of the tree rather than flops. From the Liberty
tables an ``ICGx2`` reaches the 60 ps clock slew at TT at about 21 flops with their wire.

Runs at the clock tree stage
----------------------------

Each run changes one lever of the one before, or of the run named, on release 1.1's RTL:

===  ==============================================================  ======  ======  ======  =========
run  change                                                          gates   clock   hold    full load
===  ==============================================================  ======  ======  ======  =========
--   release 1.0's tree stage (release 1.1's tree), for reference    1,892   1,139   2,950   20.100 mW
17   ``ICGx2`` in synthesis, at most 12 bits a gate                  1,005   455     2,276   15.672 mW
18   run 17 with ``BUFx4``, ``BUFx6f`` and ``BUFx8`` in the tree,    1,005   566     2,131   15.160 mW
     a ``BUFx12f`` root
19   run 18 with leaves aimed at 55 ps of slew at SS                 1,005   573     1,958   14.999 mW
20   run 18's tree, at most 16 bits a gate                           783     623     1,981   14.609 mW
21   run 18's tree, ``ICGx4`` in synthesis, at most 32 bits a gate   454     966     2,590   14.070 mW
22   run 18 with leaves aimed at 70 ps                               1,005   609     1,959   15.207 mW
23   run 20 with leaves aimed at 70 ps                               783     655     2,366   not run
===  ==============================================================  ======  ======  ======  =========

Gates (the nine root gates among them) and clock buffers (column clock) are counted in the
stage's netlist with those of ``cfg_clk``; hold
buffers are those of the tree stage's repair. Run 17 halved the gates and the tree's sinks with
them, and the tree builder needed 455 buffers in place of 1,139, for 4.43 mW less. Run 18
traded the ``BUFx12f`` and ``BUFx16f`` levels for more, smaller buffers and saved 0.51 mW more;
run 19's slower leaves saved 0.16 mW and 173 hold buffers. At
run 19's stage, by group:

=============================  ======================  ======================
group                          release 1.1's tree      run 19
=============================  ======================  ======================
clock buffers                  1,139, 8.106 mW         573, 3.398 mW
inferred gates                 1,883, 1.543 mW         996, 1.123 mW
memory clock buffers           28, 0.393 mW            28, 0.393 mW
flops                          11,847, 5.093 mW        11,851, 5.109 mW
logic                          36,485, 4.556 mW        37,031, 4.523 mW
repair buffers                 1,757, 0.311 mW         1,725, 0.372 mW
hold buffers                   2,950, 0.066 mW         1,958, 0.047 mW
=============================  ======================  ======================

The larger gates were sized up in layout where their banks asked for it: of run 19's 996
inferred gates, 460 are ``ICGx3`` and 186 ``ICGx4``, and 38 drive buffers of the tree.
Leaves aimed at 70 ps (run 22) took 43 more buffers than run 18's and read 0.05 mW more, so
run 19's 55 ps was kept.

Runs 19 and 24 to 27 were built on run 19's gating while the power checks of runs 20 to 22 were
still running, and the choice was made on the buffer counts. Those checks then read lower
power for the larger banks, though the builder put buffers below more of their gates:

=====  ================================  ===============  ==============  =========  ============
run    gating                            clock buffers    inferred gates  hold       full load
=====  ================================  ===============  ==============  =========  ============
18     ``ICGx2``, 12 bits                566, 3.54 mW     996, 1.14 mW    2,131      15.160 mW
20     ``ICGx2``, 16 bits                623, 3.22 mW     774, 0.97 mW    1,981      14.609 mW
21     ``ICGx4``, 32 bits                966, 2.98 mW     445, 0.51 mW    2,590      14.070 mW
=====  ================================  ===============  ==============  =========  ============

The groups are ``scripts/power_groups.py`` on each run's tree-stage tables. At run 21, 350 of the 445 gates drive buffers, and
the tree stage needed 459 more hold buffers than at run 18. Neither bank size was taken to a
routed run, so their clock slew at TT, their hold count after routing and their routed power
are not known. Release 1.3 keeps 12 bits, which met the goal with 2.1 mW to spare (below), and
the larger banks are listed as an open item of the release.

Routed runs
-----------

=====  ===========================================================  ==========  ===========  ============  ===========
run    change                                                       setup SS    hold FF      hold buffers  full load
=====  ===========================================================  ==========  ===========  ============  ===========
19     the settings above, no lead tolerance                        +16.4 ps    +8.3 ps      3,099         15.891 mW
24     run 19 with the grade's lead tolerance and trim              +21.7 ps    +9.2 ps      3,136         15.893 mW
25     feeds aimed at 105 ps, routed trim of the pin buffers        +23.8 ps    +8.1 ps      3,067         not run
26     late feeds moved up the tree in the tree stage               +21.6 ps    +4.9 ps      3,093         not run
27     a move that leaves a memory over 15 ps early taken back      +25.6 ps    +9.9 ps      3,073         15.853 mW
=====  ===========================================================  ==========  ===========  ============  ===========

Timing is the final stage's extraction over both modes; run 27's sign-off reads its own
(``runs/release-1.3.rst``). Every routed run met setup and hold without an ECO repair, kept
hold buffers under release 1.1's 4,046, and left no router marker. The idle window gave
1.162 mW on run 19, 1.143 mW on run 24 and 1.125 mW on run 27, under release 1.1's 1.421 mW.

The memory clock lead on the mean register (``make clock-report``, SS, routed) decided runs 24
to 27:

=====  ======================  ===========================================================
run    leads                   cause and next step
=====  ======================  ===========================================================
19     79.5 to 128.5 ps        no tolerance and no trim; four pins outside 100 +- 15 ps
24     80.5 to 115.1 ps        the trim weakens early memories only. Two memories fed from
                               one leaf net came out late: their feeds were chosen at 110
                               and 102 ps, placing the memory buffers moved them by 21 and
                               19 ps, and routing by 7 and 3 ps more
25     77.0 to 112.8 ps        feeds aimed at 105 ps and a routed trim in the ECO stage
                               (``flow/memory_lead.tcl``). A stronger buffer at a late pin
                               made it later still, its larger input loading the feed
26     98.2 to 124.7 ps        a late feed moves up the tree once the buffers are placed,
                               and the routed trim moves a late feed up and weakens early
                               pins. One memory moved up two levels, to the root's net,
                               and stayed 24.7 ps early with the weakest buffer
27     96.8 to 107.0 ps        a move that would leave a memory more than the tolerance
                               early is taken back; the routed trim moved one late feed up
                               and weakened six pin buffers
=====  ======================  ===========================================================

Run 27 is release 1.3's candidate: its sign-off and own checks are in ``runs/release-1.3.rst``.
