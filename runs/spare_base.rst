Spare-cell base: the runs of release 1.4
========================================

Release 1.4 is release 1.3 built again with spare modules in its base layers
(``flow/spare.mk`` over ``flow/lp.mk``, ``doc/plan.rst``). Its runs are rows 28 to 36 of
``runs/README.rst``, in ``build/fpn_merge_spare`` and trial folders beside it, all at the flow's
8 threads. Timing is from each run's stage logs (the final stage's extraction over both modes for
routed runs, estimated wires at the clock tree stage, marked CT); power is the project's power
check (``scripts/power_ratio.tcl``) on the workload's activity from the simulator on each run's
own netlist, at TT, and by group from ``make lp-power-groups POWER_GROUPS_BUILD=<build>``.
Release 1.3 (run 27) is the reference: 535 clock buffers for ``clk`` at the tree stage,
15.853 mW by the power check and 15.539 mW by the sign-off over the locked window.

Runs
----

===  =====================================================  ==========  ================  ===============
run  change                                                 reached     clock buffers     full load
===  =====================================================  ==========  ================  ===============
28   77 modules: every grid point, those in halos moved     global      not built         not run
     beside the halo; gate clocks joined at the spare       placement
     stage
29   grid points in halos dropped, modules added for the    GDS         630               not run
     reach: 57 modules
30   run 29 with the ties and the gates dont_touch          GDS         630               16.431 mW
31   run 30 with the spare gates off the tree while it is   clock tree  634               not run
     built, joined to the nearest leaf of their branch
32   release 1.3 with placement seed 2 (``PLACE_SEED``)     GDS         541               15.946 mW
33   run 30 with placement seed 2                           clock tree  648               not run
34   run 30 with every spare cell removed before the tree   clock tree  631               not run
35   run 30 with the gates' clock pins open through global  GDS         521               16.074 mW
     placement, joined after it
36   run 35 with the spare gates off the tree while it is   GDS         489               15.961 mW
     built, joined to the nearest leaf of their branch
===  =====================================================  ==========  ================  ===============

Clock buffers are those that the tree builder created for ``clk`` (its log, ``CTS-0018``).

Run 28 stopped at the flow's constraint check before global placement: the timer reported the
154 spare flops' clock pins as unclocked. Each module's gate had its enable and test enable tied
low, and this timer carries the constant through the gate to its output, so the gated clock that
the plan gave the flops (finding S1 of ``doc/design_review.rst``) does not reach them in the
flow's own analysis. The sign-off's timer differs: its early run on the placement of run 30
(``signoff run signoff/fpn_merge_spare.toml --early``) passed ``constrained`` with "0 register
clock pins have no clock" in both modes. The flow's check (``flow/checks.tcl``) therefore leaves
out exactly the pins named ``spare_<module>_dff<n>/CLK`` under unclocked register pins and fails
on any other item. Run 28 also kept a module for every grid point that falls in a macro or its
halo, 23 of the 77, moved next to the halo's edge; from run 29 on those points are dropped, and
the reach loop adds modules only where a row site lies beyond 20 um of every module: three
beside the halos, 57 modules in all.

Run 29 routed clean, but repair at placement had given 1,898 tied pins tie cells of their own
(``RSZ-9912``), named after the spare cells, so that the spare check found 2,964 faults. From
run 30 on the tie nets and every spare cell but the gate and the flops are ``dont_touch``; the
gate and the flops stay free, since the tree builder connects their clock pins (a
``dont_touch`` flop stops it).

Run 30 passed the spare check (reach 18.47 um) and every check of a sign-off on the working
build but ``record``, which asks for the record run, but read 16.431 mW by the power check and 16.116 mW by the sign-off, 0.58 mW over release
1.3. By group the clock buffers took 0.43 mW of it: the tree builder created 630 buffers for
``clk`` in place of 535, and logged that it built the tree in its deep form (``CTS-0995``,
buffers joining far-apart cells in twos to fours), which release 1.3's tree stage did not log. Of the extra buffers, about 70 were in the branch
of ``u_cg_wgt_regs``, which the builder made of 121 buffers with four loads or fewer against
release 1.3's 32.

Runs 31 to 34 looked for the cause at the tree stage. Taking the spare gates off the tree while
it is built (run 31) left 634 buffers, and removing every spare cell
before the tree (run 34, a temporary edit of ``flow/cts.tcl`` that was not kept) 631: the cause lay
in the placement, not in the spare cells on the tree. A second placement seed gave 541 buffers
for release 1.3 (run 32) and 648 for run 30's flow (run 33), so the difference held across
draws. Run 32 was routed too: release 1.3's flow on its second draw read 15.946 mW, 0.6% over
the first draw's 15.853 mW, which is the scale of the release's 1% bound. In runs 28 to 34 every gate's clock pin was joined at the spare stage to the first root
gate's clock, so that global placement saw one clock net reaching all 57 modules across the die.
Run 35 leaves the pins open through global placement and joins each in the scan stitch stage, as
the plan asks, to the root gate that clocks the nearest register (``flow/spare_clock.tcl``): the
builder created 521 buffers and logged no deep form. Run 36 logged the deep form again with
489 buffers, so that form alone does not set the count.

Runs 35 and 36
--------------

Run 35 (flow of commit ``ef92fbe``) routed with setup at SS of +24.8 ps and hold of +22.9 ps at
SS and +6.7 ps at FF, 131 global-route edges over capacity before detailed routing, no router
marker and 15,428 um2 of cells, taps and macros. Its memory clock leads after the ECO stage's
trim were 96.1 to 106.4 ps, and its own checks, run on the working build, all passed. It read
16.074 mW, 0.221 mW over release 1.3; by the sign-off's ratio to the power check on runs 27 and
30 (0.98), about 15.76 mW over the locked window, over the release's 15.70 mW.

Run 36 (commit ``b77c8ed``, ``SPARE_CLOCK_AFTER_TREE`` in ``flow/spare.mk``) takes run 31's
step onto run 35: the tree stage takes the spare gates' clock pins off their root gates' nets
while the tree is built and joins each to the nearest leaf net of the same branch afterwards, so
the builder balances no spare sink. It created 489 buffers for ``clk``. Routed, it met setup at
SS by +18.8 ps and hold by +21.2 ps at SS and +9.2 ps at FF, with 135 edges over capacity, no
marker and 15,435 um2, and read 15.961 mW. Run 36 is release 1.4; the record run rebuilt it
from a clean clone (``release-1.4.rst``).

By the power check, against release 1.3:

=====================  ======================  ======================  ======================
group                  release 1.3 (run 27)    run 35                  run 36
=====================  ======================  ======================  ======================
flops                  11,851, 4.962 mW        11,851, 4.983 mW        11,851, 4.965 mW
logic                  37,055, 4.484 mW        37,004, 4.480 mW        37,131, 4.503 mW
clock buffers          573, 4.057 mW           541, 4.148 mW           509, 4.038 mW
inferred gates         996, 1.436 mW           996, 1.529 mW           996, 1.536 mW
memory clock buffers   28, 0.479 mW            28, 0.492 mW            28, 0.453 mW
repair buffers         1,735, 0.334 mW         1,773, 0.313 mW         1,780, 0.318 mW
hold buffers           3,073, 0.069 mW         3,704, 0.069 mW         3,586, 0.089 mW
spare cells            none                    855, 0.027 mW           855, 0.028 mW
root gates and ports   422, 0.033 mW           422, 0.032 mW           422, 0.033 mW
full load              15.853 mW               16.074 mW               15.961 mW
idle                   1.125 mW                1.267 mW                1.166 mW
=====================  ======================  ======================  ======================

The spare cells take 0.028 mW, nearly all of it the clock pins of their gates, and 0.001 mW of
leakage. The ungated ``clk`` branch, from the port to the root gates, the sequencer, ``u_cfg``
and the memory feeds, took 65 buffers and 0.744 mW in release 1.3, 115 and 0.893 mW in run 35
and 87 and 0.792 mW in run 36, in both windows: the builder adds buffers of one load there (13,
48 in run 35) to bring the ungated registers to the gated branches' insertion, and that sets
most of the difference in idle. The registers of ``u_seq`` and ``u_cfg`` lie where they lay in
release 1.3, so the difference is in how the builder balanced that branch against the rest. The
inferred gates read about 0.1 mW more in both runs, with more of them sized to ``ICGx3`` in
SLVT (444 against 316 in run 35).

The clock tree's skew
---------------------

The tree builder works to ``-max_skew 30`` (``flow/config.mk``) and meets it on its own
measure. On run 35, the first tree of the spare flow that release 1.4 keeps, it reports a skew
of 16.9 ps for the tree of ``clk`` and a further 31.8 ps that routing may add (``CTS-0912``),
and it keeps 60 ps back for what cells, legalizing and routing add, which takes up the whole
limit, so the tree is built balanced, with no skew on purpose (``CTS-0911``). The timer then
finds the registers 59.9 ps apart over all ways and edges with the derates (``CTS-0928``), and
the routed clock report reads 48.7 ps (release 1.3: 54.7 ps) between the earliest and latest
register at SS. Run 36 gives 15.0 ps, 30.6 ps and 61.1 ps for the same three. The builder therefore ends above 30 ps only
by the other measures: its 30 ps is the tree's own skew before routing, which it meets, while
the reports add routing, the derates and the gated banks, whose gates the clock reaches 249 ps
before the last register (``CTS-0927``). The target is the one the tree works to, so it stays at
30 ps, which the hold budget set for release 1.1 (4,046 hold buffers); runs 35 and 36 need
3,704 and 3,586.
