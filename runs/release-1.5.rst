Release 1.5
===========

Release 1.5 of fpn_merge is the repair of six engine faults, commit ``c3572f1``, with the
flow of ``47d07e9``. It is release 1.1's RTL with ECO 2 (``eco/eco2_rtl.patch`` after ECO 1's
patch), built with release 1.4's settings and spare modules (``flow/spare.mk``) in release
1.1's outline and with its pins, macros and supply pins, and its LEF is release 1.1's file. Its
functional constraints are ``constraints/func_eco2.sdc``, and its configuration is
``signoff/fpn_merge_eco2.toml``: release 1.3's locked limits, release 1.4's bound of 15.70 mW
and a fault entry for each mended fault. Its layout is run 38 (``eco2.rst``). Releases 1.0 to
1.4 keep the six faults, and their layouts, constraints and views are as they were built.

Verdicts
--------

The bench's figure of cycles a smoothed pixel is now measured from the first word of the first
smoothed row to the first word of the last. ``make signoff SIGNOFF_FLAGS="--record"`` from a
clean clone of ``04b8775``, in an empty build folder with the lock beside it, built releases
1.0 to 1.4 again and ran their sign-offs and own checks in three streams of 5 cores:

.. code-block:: text

   SIGNOFF PASS fpn_merge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS fpn_merge_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS fpn_merge_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fpn_merge_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fpn_merge_spare: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fpn_merge: signoff pass, own checks pass
   fpn_merge_eco1: signoff pass, own checks pass
   fpn_merge_1250: signoff pass, own checks pass
   fpn_merge_lp: signoff pass, own checks pass
   fpn_merge_spare: signoff pass, own checks fail

It took 146 minutes, 11 of them for the layouts. Every configuration's goal
``pixel_cycles_at_4_lanes`` read 1,101 against at most 1,120, where the records held 1,095. The
views of the five layouts have the SHA-256 given in their release records for every file but the
GDS, and ``runs/signoff.csv`` changed in the two pixel figures of each configuration alone.
Release 1.4's own checks failed on its memory clock leads, as recorded.

Release 1.5 was built and signed off from a clone of ``47d07e9``, whose layout stages had run at
``5847cc7`` with the same inputs: ``make eco2-views``, then ``make signoff-fpn_merge_eco2
SIGNOFF_FLAGS="--record"``, which runs the sign-off on 5 cores and then the own checks:

.. code-block:: text

   SIGNOFF PASS fpn_merge_eco2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   figures: ... synth_cells=49206 ... setup_slack_ns=0.023005 hold_slack_ns=0.007402 ...
            pixel_cycles_at_4_lanes=1101 standard_cell_power_mw=15.57

The sign-off took about 50 minutes on 5 cores beside other runs. Its fault check planted all seven
entries, each of which failed the bench or the register block's test, and its mutants check
passed on the repaired RTL. ``runs/signoff.csv`` gained release 1.5's 22 figures at
``c3572f1``. Three earlier attempts in that clone stopped short. At ``5847cc7`` the views check
failed on run 37's arcs from the reset pins to the gated outputs, which the integration notes
did not list. At ``4143eec`` the sign-off failed ``crossings`` on run 37 (``eco2.rst``) and was
stopped. At ``6521e21``, with run 38, the views check failed because the notes listed those
arcs, which run 38's models no longer have.

The release run, ``signoff run signoff/fpn_merge_eco2.toml --release -j 8`` on that build
checked out at ``c3572f1``, gave ``SIGNOFF PASS fpn_merge_eco2: 30 passed; not applicable:
frozen, antenna, rebuilt, levels`` in 41 minutes, with the record compared (24 items). The own
checks of the record target passed on the record build as well. CI passed in a clean clone of
``c3572f1`` in 1,375 s, beside the release run.

Figures
-------

Setup, hold, IR drop, port skew, clock slew and the power over the locked window are the
sign-off's; the rest are the own checks'. The own checks ran on the working build, whose
final DEF and netlist have the SHA-256 of the record build's.

======================================  ==========================  ==========================
figure                                  release 1.4 (run 36)        release 1.5 (run 38)
======================================  ==========================  ==========================
setup at SS, sign-off                   +25.6 ps                    +23.0 ps
hold at FF, sign-off                    +9.5 ps                     +7.4 ps
port skew at SS, ``clk``                17.1 ps                     18.8 ps
clock slew at TT                        33.6 ps                     32.8 ps
standard cells, locked window           15.645 mW                   15.570 mW (<= 15.70)
full load, own power check              15.961 mW                   15.884 mW (<= 18.25)
idle, own power check                   1.166 mW                    1.129 mW (<= 1.421)
hold buffers                            3,586                       3,033 (<= 4,046)
synthesized / placed, spares aside      49,544 / 56,303             49,206 / 55,260
memory clock leads                      92.8 to 130.9 ps, missed    98.2 to 110.5 ps
register skew at SS                     42.8 ps                     55.2 ps (< 88.9)
static IR drop, VDD / VSS               1.98% / 1.88%               1.98% / 1.88%
cycles a smoothed pixel                 1,101                       1,101
======================================  ==========================  ==========================

Own checks of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco2-own-checks`` passed: scan shift (12 chains, 1,243 cycles), x-propagation on the RTL
and the netlist, the power check, the stage report (every judged stage at 79.3% of the period
or more, at most 20 loads), the clock report, the lane check, the instance report and the
spare check (reach 18.47 um; 3,205 cells have fewer than three modules within 30 um).
``make eco2-reports`` wrote ``fixed_latency_eco2.rst`` and ``power_eco2.rst``.

Views
-----

``make eco2-views`` wrote the set into ``build/fpn_merge_eco2/views/`` with the list of spare
cells, and the views check passed: the LEF's size and all 440 pins equal release 1.1's, and the
LEF is the same file. The gated outputs carry their clock's arc alone
(``doc/integration.rst``). The routed layout is ``doc/images/layout_eco2.png`` (``make
eco2-routed-picture``).

Open
----

- The late busy synchronizer is reached only in the register block's own test, and that test and
  the surplus-strip run run on the RTL alone; HEIGHT 4095, STRIPS 255 and WIDTH 100 with STRIPS
  150 are not simulated (``doc/verification.rst``).
- The SRAM views are typical-only, so the memory paths, the IR drop and the power are estimates.
- The flow's timer still finds the spare flops unclocked, as in release 1.4.
