Release 1.2
===========

Release 1.2 of fpn_merge is the 1.25 GHz speed grade of release 1.1, commit ``82cb1e6``. It is
release 1.1's RTL, the locked sources with ``eco/eco1_rtl.patch``, synthesized, placed and
routed again at an 800 ps ``clk`` in release 1.1's outline, with its pins, macros and supply
pins. No RTL change was made for it. Its configuration is ``signoff/fpn_merge_1250.toml``
with the locked ``signoff/fpn_merge_1250.limits.toml``, and its layout is run 16
(``grade_1250.rst``). Releases 1.0 and 1.1 are built and signed off as before, and their
views keep their SHA-256.

Verdicts
--------

``make signoff SIGNOFF_FLAGS="--record -j 8"`` from a clean clone of ``0d56468``, in an
empty build folder with the lock beside it, built releases 1.0, 1.1 and the grade and ran the
three sign-offs and the own checks on the three layouts:

.. code-block:: text

   SIGNOFF PASS fpn_merge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS fpn_merge_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS fpn_merge_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed on the three layouts, and ``runs/signoff.csv`` gained the grade's 20
figures, the other rows unchanged. The grade's figures equal those of its first sign-off on
run 16 in the working build (setup +19.861 ps, hold +8.968 ps, 111.65 mW).

The release run, ``signoff run signoff/fpn_merge_1250.toml --release -j 6`` on that build
checked out at ``82cb1e6``, gave ``SIGNOFF PASS fpn_merge_1250: 29 passed`` with record 22 of
22 in 43 minutes, beside a release run of ``fpn_merge_eco1`` on the same build, which gave ``SIGNOFF PASS fpn_merge_eco1: 31 passed``. Its longest final-netlist run
took 136 s of CPU. CI (``env -u HOME CI=true bash .ci/run``) passed on ``0d56468`` in a clean
clone in 1,218 s, beside the record run, with the grade's checks in it.

Against release 1.1
-------------------

Release 1.1's figures are those of the record run of release 1.1.2. Setup, hold, IR drop and
the workload's power are the sign-off's; the rest are the own checks and the flow's logs.

=====================================  =======================  =======================
figure                                 release 1.1, 889 ps      grade, 800 ps
=====================================  =======================  =======================
setup at SS, worst over modes          +42.3 ps                 +19.9 ps
hold at SS / FF                        +25.8 / +9.6 ps          +29.8 / +9.0 ps
static IR drop, VDD / VSS              1.98% / 1.88%            2.19% / 2.08%
sign-off workload power, TT            100.2 mW                 111.7 mW
idle / full load, standard cells, TT   6.6% (1.421 / 21.476)    7.0% (1.706 / 24.452)
SLVT share                             10.2% (5,905 of 57,684)  12.9% (7,725 of 60,018)
cells, synthesized / placed            50,030 / 57,684          51,446 / 60,018
utilization after routing              60.0%                    61.0%
``clk`` at the registers, SS           288.4 to 330.0 ps        283.3 to 337.0 ps
register skew, SS                      41.6 ps                  53.8 ps
memory leads on the mean register      91.0 to 133.9 ps         89.7 to 106.7 ps
least judged stage, fixed latency      83.6%, 743 ps            76.6%, 613 ps
longest final-netlist run, CPU         131 s (375 s in 1.0)     139 s
=====================================  =======================  =======================

The grade's port registers lie within 31.6 ps of their mean at SS (40 ps allowed), and its
largest register fanout on the fixed-latency paths is 19 loads. The starting utilization was
53.6% against the 53% that fixed the outline. The memory leads of release 1.1 were measured
again with ``make clock-report`` on its record build, since its records give only the memory
clock arrivals.

Views
-----

``make grade-views`` wrote the set into ``build/fpn_merge_1250/views/``, and the views check
passed. It compared the LEF with release 1.1's and found the size and all 440 pins equal.

The grade's LEF is the same file as release 1.1's, with the same SHA-256. The views of the
record build, ``build/fpn_merge_1250/views/``, equal those of run 16 in the working build for
every file but the GDS, whose header carries the date:

=============================  ================================================================
file                           SHA-256
=============================  ================================================================
``fpn_merge.lef``              ``3baa138be5fe860d57c2072e8f8ff3c149d3683234d816c358dca5fe9477913d``
``fpn_merge_ss.lib``           ``97547eac73d2cd5837efd3f7aee59a5f1fcb4c3d2663f8d46e39851641adb7ef``
``fpn_merge_ff.lib``           ``228d7f02bd53213f1fcb4a95cbb91009241a9b82e7e06876707934b1f937e3b3``
``fpn_merge.v``                ``768a895b61f218f467531153bd1245bb345e7492723eba9fef0895beab7fc524``
``fpn_merge.spef``             ``9c6f44e9d12750e9f64ca474b873e9d155b8d81262462c709646e4d77dad9df5``
``fpn_merge_scan_chains.txt``  ``91741d60df5998371e03c1e8d00bcdcfa3e0139dc1baf9e08d52369c03856701``
``fpn_merge_func.sdc``         ``40856997efbe4ba81a88c2d33ffc86ce8c7af26c2f88fcdc6ab4b4fc886658bd``
``fpn_merge_shift.sdc``        ``415df6ac460a9c5f092bc82a19e45de54677b5bb0df18c7c16a6b6c3e0abe4b0``
``fpn_merge.gds``              ``4227e17fbe222cb97ea44549e7d2abe39998e6abf934c0d50842b27dea6915a8``
=============================  ================================================================

The views of releases 1.0 and 1.1 in the record build have the SHA-256 of release 1.1.2's record
build for every file but the GDS.

Gate-level speed
----------------

The open item of release 1.1.2, that ECO 1's final netlist simulated several times faster
than the base's, is a difference of simulator speed. In the sign-off's folders of the 1.1.2
record run each configuration builds its own flattened final netlist with the same simulator
command. The ECO's compiled model is the smaller, 75 MB of C++ in 137 files against 82 MB in
154, and its ``done_race`` ran at 4.8 us/s against 1.2 us/s. What is simulated is the ECO's
own netlist, so the check has no gap, and the item is closed without tracing it further. The
grade's model (76 MB in 139 files) ran at about 3.0 us/s. At the base's 1.2 us/s, its longest run (``done_race`` with the cut, 400 us) would
take about 333 s, within the bound of release 1.0.1 (about 400 s).

Open items
----------

- The SRAM views are typical-only, so the memory paths, the IR drop and the power are
  estimates, at the grade's scaled memory powers.
- The items of release 1.1 remain (``README.rst``).
- The locked limits were not found to misstate the requirements.
