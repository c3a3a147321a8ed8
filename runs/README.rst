Runs
====

Each row is one run of the layout from the placed database, with the RTL and synthesis of
``runs/lanes.rst``, but for run 14, which starts from the routed database of run 13, runs
15 and 16, the 1.25 GHz grade, which start from release 1.1's RTL synthesized at 800 ps, and
runs 17 to 27, the power recovery of release 1.3, which start from release 1.1's RTL
synthesized at 889 ps with larger clock-gate banks, runs 28 to 36, the spare-cell base of
release 1.4, which start from release 1.3's synthesis, runs 37 and 38, release 1.5, which
start from the synthesis of the RTL with ECO 2, and run 39, release 1.4.1, which is run 36 with
delay cells at five memory clock pins from its ECO stage on. Setup is
the worst slack at SS and hold the worst at SS and FF, over both modes, on extracted wires from
detailed routing on (on global routes and placement before). Overflow is the count of
global-route edges over their capacity less the 25% adjustment; every such edge still had free
tracks. Markers are those of the router's own check of the final database. Area is the design
area of the standard cells with taps and of the macros, without fill.

===  ==============================  =============  ===  ========  ========  ==========  ==========  ========  ======================
run  stage reached                   setup SS       TNS  hold SS   hold FF   overflow    markers     area      record
===  ==============================  =============  ===  ========  ========  ==========  ==========  ========  ======================
1    clock tree, global route        +27.5 ps (GR)  0    +24.4 ps  +10.2 ps  129         not routed  15,039    ``memory_clocks.rst``
2    detailed route                  +11.4 ps (GR)  0    +30.2 ps  +10.0 ps  169         stopped     15,664    ``first_route.rst``
3    GDS                             +7.7 ps        0    +20.3 ps  +4.6 ps   154         6,658       15,498    ``first_route.rst``
4    GDS, grid centred               +7.8 ps        0    +20.3 ps  +4.6 ps   154         448         15,498    ``first_route.rst``
5    GDS, macros one site apart      +17.3 ps       0    +27.0 ps  +9.7 ps   176         2           15,661    ``first_route.rst``
6    GDS, two sites, port buffers    +22.3 ps       0    +16.8 ps  +7.2 ps   123         0           15,608    ``first_route.rst``
7    GDS, RTL with lane copies       +20.6 ps       0    +15.3 ps  +2.5 ps   93          0           16,063    ``signoff.rst``
8    GDS, grid cut pitch             +18.4 ps       0    not kept  +6.3 ps   not kept    0           not kept  ``signoff.rst``
9    GDS, chains restitched          +26.3 ps       0    +17.3 ps  +8.4 ps   not kept    0           16,203    ``signoff.rst``
10   GDS, output buffers, ECO hold   +16.8 ps       0    +26.1 ps  +9.7 ps   98          0           16,107    ``signoff.rst``
11   GDS, register files centred     +17.0 ps       0    +17.3 ps  +6.0 ps   not kept    0           16,208    ``macro_supply.rst``
12   GDS, rail ends clear of straps  +20.2 ps       0    +11.4 ps  +4.6 ps   83          0           16,076    ``macro_supply.rst``
13   GDS, memory clocks, chains      +35.7 ps       0    +16.6 ps  +4.8 ps   127         0           15,745    ``closure.rst``
14   GDS, ECO 1 on run 13            +35.7 ps       0    +16.8 ps  +4.9 ps   not run     0           15,755    ``eco1.rst``
15   GDS, grade at 800 ps            +29.0 ps       0    +29.9 ps  +10.3 ps  157         0           16,015    ``grade_1250.rst``
16   GDS, grade, memory lead target  +24.9 ps       0    +30.8 ps  +9.7 ps   158         0           15,997    ``grade_1250.rst``
17   clock tree, ICGx2 banks         +17.0 ps (CT)  0    +30.1 ps  +10.0 ps  not routed  not routed  15,216    ``power_recovery.rst``
18   clock tree, small buffers       +20.4 ps (CT)  0    +26.3 ps  +10.0 ps  not routed  not routed  15,171    ``power_recovery.rst``
19   GDS, leaves at 55 ps            +16.4 ps       0    +18.7 ps  +8.3 ps   154         0           15,253    ``power_recovery.rst``
20   clock tree, 16-bit banks        +21.5 ps (CT)  0    +29.2 ps  +10.1 ps  not routed  not routed  15,107    ``power_recovery.rst``
21   clock tree, ICGx4 banks         +21.6 ps (CT)  0    +22.7 ps  +10.1 ps  not routed  not routed  15,163    ``power_recovery.rst``
22   clock tree, leaves at 70 ps     +19.7 ps (CT)  0    +24.7 ps  +10.0 ps  not routed  not routed  15,171    ``power_recovery.rst``
23   clock tree, run 20 at 70 ps     +22.7 ps (CT)  0    +18.7 ps  +10.2 ps  not routed  not routed  15,143    ``power_recovery.rst``
24   GDS, lead tolerance             +21.7 ps       0    +23.6 ps  +9.2 ps   151         0           15,266    ``power_recovery.rst``
25   GDS, routed lead trim           +23.8 ps       0    +20.5 ps  +8.1 ps   157         0           15,262    ``power_recovery.rst``
26   GDS, late feeds moved up        +21.6 ps       0    +13.2 ps  +4.9 ps   143         0           15,264    ``power_recovery.rst``
27   GDS, overshoot taken back       +25.6 ps       0    +20.7 ps  +9.9 ps   155         0           15,261    ``power_recovery.rst``
28   global placement, 77 modules    not reached    -    -         -         not run     not run     not run   ``spare_base.rst``
29   GDS, 57 modules, ties split     +14.0 ps       0    +27.3 ps  +9.1 ps   not kept    0           15,486    ``spare_base.rst``
30   GDS, spare cells dont_touch     +20.6 ps       0    +26.1 ps  +5.5 ps   142         0           15,407    ``spare_base.rst``
31   clock tree, gates off the tree  +24.6 ps (CT)  0    +26.5 ps  +10.0 ps  not routed  not routed  15,293    ``spare_base.rst``
32   GDS, run 27, seed 2             +20.6 ps       0    +26.2 ps  +10.0 ps  139         0           15,251    ``spare_base.rst``
33   clock tree, run 30, seed 2      +14.7 ps (CT)  0    +28.9 ps  +10.0 ps  not routed  not routed  15,309    ``spare_base.rst``
34   clock tree, spares removed      +22.4 ps (CT)  0    +25.6 ps  +10.1 ps  not routed  not routed  15,190    ``spare_base.rst``
35   GDS, gate clocks after placing  +24.8 ps       0    +22.9 ps  +6.7 ps   131         0           15,428    ``spare_base.rst``
36   GDS, gates off the tree         +18.8 ps       0    +21.2 ps  +9.2 ps   135         0           15,435    ``spare_base.rst``
37   GDS, ECO 2, first form          +16.3 ps       0    +30.1 ps  +9.6 ps   171         0           15,462    ``eco2.rst``
38   GDS, ECO 2 (release 1.5)        +17.8 ps       0    +19.2 ps  +5.5 ps   135         0           15,344    ``eco2.rst``
39   GDS, memory delay cells         +18.8 ps       0    +21.2 ps  +9.2 ps   135         0           15,435    ``release-1.4.1.rst``
===  ==============================  =============  ===  ========  ========  ==========  ==========  ========  ======================

Runs 3, 7, 8, 9, 10, 12, 13 and 14 went through the whole sign-off (``signoff.rst``, and
``release-1.1.rst`` for run 14). Release 1.0.1 changes the bench alone and rebuilt run 13
exactly (``gatesim_timeout.rst``). The releases are listed in ``releases.rst``. Run 7 is the
first on the RTL that copies the high-fanout registers of both fixed-latency paths (49,912
synthesized cells against 46,917), so its outline is larger.

Run 14 is ECO 1 of release 1.1, made by ``flow/eco1.tcl`` on the routed database of run 13 in
the record run of release 1.1, from a clean clone of ``e01f6f2`` (``eco1.rst``). The records
hold only its sign-off figures, so its timing, router markers and area are taken from that
build's final stage log (``build/fpn_merge_eco1/logs/final.log``), where the base build's log
gives the same columns of run 13. On the same layout, sign-off extracts afresh and read setup
+42.3 ps and hold +25.8 ps at SS and +9.6 ps at FF (``release-1.1.rst``). The sign-off's cell
area of 9,818 um2 counts neither taps nor macros, and with the macros' 5,852 um2
(``doc/plan.rst``) and the taps' 84.3 um2 (``make instance-report`` on run 13, ``closure.rst``)
it makes the row's 15,755 um2. The ECO routed only the nets whose pins changed, by incremental
global and detailed routing, and that global route reports no overflow count, so the column
reads not run.

Run 8 is run 7's flow with the macro grid's cut pitch and the listed crossings and unread
inputs (commit ``17bc372``). Its sign-off failed only ``crossings``, where chain 0 ran from
the first stage of a synchronizer into the lockup latch. Run 9 has the chains restitched
(``1fb307d``) and was rebuilt from RTL in a fresh build folder. Its sign-off passed
``crossings`` and failed ``electrical`` on ``scan_out[9]``, which met its last flop's net
with no buffer, and was stopped there. Run 10 buffers every output port in the clock tree
stage and repairs hold to 3 ps in the ECO stage (``d9c102a``). The flow's figures of runs 8
and 9 are from their stage logs; the logs of run 8's global route and area were not kept.

Run 10's database went through sign-off twice: once with the crossing still in
``signoff/pending`` (every check passed, and ``crossings`` failed because nothing failed
under the row) and once with the row removed, which gave ``SIGNOFF PASS`` (57 minutes at
``-j 8``). A later draw of DRC windows found 16 markers on it at a macro edge, and runs 11
and 12 moved macros to clear them and to cut the register files' supply drop from 2.97% to
1.98% (``macro_supply.rst``). Run 12 gave ``SIGNOFF PASS``, and ``signoff.csv`` holds its
figures.

A rebuild of run 10's commit ``c5a1daf`` with ``make gds views`` from a clean clone and an empty build
folder gave the same final DEF, netlist, SPEF and chain file byte for byte as the signed-off
build. The GDS differed only in the dates of its library and cell header records.
The same held for run 12 (commit ``976846c``), rebuilt after a clean-clone run of
``.ci/run``, which passed.

Run 13 (flow of commit ``85c993a``) mirrors the macros so that their clock pins face the
rows, clocks the memories ahead of the registers and orders the shift links by clock
arrival after the tree (``closure.rst``). It halved the hold buffers and the register skew.
The crossing list was narrowed on run 12's layout (``crossings.rst``).

Runs 15 and 16 are the speed grade of release 1.2, ``build/fpn_merge_1250``, timed at an
800 ps ``clk`` with the grade's constraints (``grade_1250.rst``). They share synthesis and
placement, and run 16 holds the memory clocks' lead to 100 +- 15 ps in the clock tree stage
(commit ``8991a6c``). Their figures are from the final stage logs.

Runs 17 to 27 are the power recovery of release 1.3, ``build/fpn_merge_lp`` and trial folders
beside it, at release 1.1's 889 ps (``power_recovery.rst``). Runs 17, 18 and 20 to 23 stopped
at the clock tree, whose columns are marked CT and read on wires estimated from placement; the
rest went to GDS and their figures are from the final stage logs. Run 27 is release 1.3; its
own sign-off run on the working build (29 minutes at ``-j 8``) passed every check but
``record``, which asks for the record run, and read setup +30.8 ps and hold +9.4 ps at FF.

Runs 28 to 36 are the spare-cell base of release 1.4, ``build/fpn_merge_spare`` and trial
folders beside it, with release 1.3's settings and the spare stage's (``spare_base.rst``). Runs
31, 33 and 34 stopped at the clock tree, whose columns are marked CT; run 32 is release 1.3's
flow with a second placement seed, and run 34 a temporary edit of the tree stage that was not
kept. The others' figures are from their final stage logs; run 29's global-route log was
overwritten by run 30's. Run 36 is release 1.4; the sign-off of its record run is in
``release-1.4.rst``.
