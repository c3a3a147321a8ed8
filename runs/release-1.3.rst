Release 1.3
===========

Release 1.3 of fpn_merge is the power recovery of release 1.1 at the same 889 ps ``clk``,
commit ``f0c3433``. It is release 1.1's RTL, the locked sources with ``eco/eco1_rtl.patch``,
synthesized, placed and routed again in release 1.1's outline, with its pins, macros and
supply pins, and with release 1.1's constraints. No RTL change was made for it. Its
configuration is ``signoff/fpn_merge_lp.toml`` with the locked
``signoff/fpn_merge_lp.limits.toml``, its settings ``flow/lp.mk``, and its layout is run 27
(``power_recovery.rst``). Releases 1.0, 1.1 and 1.2 are built and signed off as before, and
their views keep their SHA-256.

Verdicts
--------

``make signoff SIGNOFF_FLAGS="--record"`` from a clean clone of ``151123a``, in an empty build
folder with the lock beside it, built releases 1.0, 1.1, 1.2 and 1.3 one after the other and
then ran the four sign-offs and the own checks on the four layouts in two streams of 7 cores
side by side:

.. code-block:: text

   SIGNOFF PASS fpn_merge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS fpn_merge_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS fpn_merge_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fpn_merge_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 101 minutes: about 11 for the four layouts and their views, one after the other,
and 5,490 s for the sign-offs and own checks in their two streams. ``runs/signoff.csv`` gained
release 1.3's 21 figures, the other rows unchanged, and the release commit ``f0c3433`` holds
them. Release 1.3's figures equal those of its sign-off on run 27 in the working build
(setup +30.825 ps, hold +9.388 ps, 15.539 mW of standard cells).

The own checks of that run did not all run. The own-check targets of ``make signoff`` were
named from ``ECO``, ``GRADE_NAME`` and ``LP_NAME`` before the files that define them were
included, so the streams of releases 1.1, 1.2 and 1.3 ran make's default target (the base's
placement and picture, already built) and reported their own checks as passed. Only release
1.0's own checks ran. Commit ``7161ce5`` sets the names after the includes and fails a
configuration without own checks. The own checks of releases 1.1, 1.2 and 1.3 were then run
on the record build, checked out at ``f0c3433``, with ``make own-checks
BUILD=build/fpn_merge_eco1 CHECK_SOURCE=build/eco1/source``, ``make grade-own-checks`` and
``make lp-own-checks``: all passed, in about 20 minutes each, side by
side. Their figures equal those of the working builds: release 1.3's power check read
15.853 mW at full load and 1.125 mW idle (7.1%), and its clock report leads of 96.8 to
107.0 ps; release 1.1's read 21.476 and 1.421 mW, and the grade's 24.452 and 1.706 mW.

The release run, ``signoff run signoff/fpn_merge_lp.toml --release -j 8`` on that build checked
out at ``f0c3433``, gave ``SIGNOFF PASS fpn_merge_lp: 29 passed`` with record 23 of 23 in 32
minutes, beside the own checks above. Its longest final-netlist run took 94 s of CPU.

The layout of the record build is run 27 of the working build: the final DEF is the same file,
and so is every view but the GDS. The working build's own sign-off of run 27 (29 minutes at
``-j 8``) passed every check but ``record``, which a first run of a configuration fails until
``--record`` writes its row.

Against release 1.1
-------------------

Release 1.1's figures are those of the record run of release 1.1.2 and of its layout in this
build. Setup, hold, IR drop and the sign-off's power are the sign-off's; the rest are the own
checks and the flow's logs.

=====================================  =========================  =========================
figure                                 release 1.1                release 1.3
=====================================  =========================  =========================
standard cells, sign-off window        21.144 mW                  15.539 mW (goal 17.97)
standard cells, own check, full load   21.476 mW                  15.853 mW (bound 18.25)
standard cells, own check, idle        1.421 mW                   1.125 mW (bound 1.421)
idle / full load                       6.6%                       7.1%
sign-off workload power, TT            103.28 mW                  97.69 mW
sign-off clock network power           11.36 mW                   5.95 mW
setup at SS, worst over modes          +42.3 ps                   +30.8 ps
hold at SS / FF                        +25.8 / +9.6 ps            +23.4 / +9.4 ps
static IR drop, VDD / VSS              1.98% / 1.88%              1.98% / 1.88%
SLVT share                             10.2% (5,905 of 57,684)    3.5% (1,967 of 55,733)
cells, synthesized / placed            50,030 / 57,684            49,544 / 55,733
utilization after routing              60.0%                      58.2%
``clk`` at the registers, SS           288.4 to 330.0 ps          261.3 to 315.9 ps
register skew, SS                      41.6 ps                    54.7 ps
memory leads on the mean register      91.0 to 133.9 ps           96.8 to 107.0 ps
port registers' skew, SS               not recorded               23.4 ps (44.5 allowed)
clock slew at the registers, TT        not recorded               34.1 ps (60 allowed)
least judged stage, fixed latency      83.6%, 743 ps              80.8%, 718 ps
longest final-netlist run, CPU         131 s                      94 s
=====================================  =========================  =========================

The sign-off power of release 1.1 with release 1.3's window was taken on release 1.1's layout
in this build's working copy (``signoff run signoff/fpn_merge_lp.toml -D
build=build/fpn_merge_eco1 --only power``, 103.28 mW in all, 82.14 mW of it the macros), as
the locked limits state. Release 1.3's insertion stays under half the period (444.5 ps) and its
register skew under a tenth (88.9 ps).

Power by group
~~~~~~~~~~~~~~

The project's power check on each layout, split by ``make lp-power-groups`` (for release 1.1
with ``POWER_GROUPS_BUILD=build/fpn_merge_eco1``), at TT:

=======================  ==================  ==================  ==================  ==================
group                    1.1 full load       1.3 full load       1.1 idle            1.3 idle
=======================  ==================  ==================  ==================  ==================
clock buffers            1,139, 9.108 mW     573, 4.057 mW       0.503 mW            0.306 mW
memory clock buffers     28, 0.508 mW        28, 0.479 mW        0.508 mW            0.479 mW
inferred clock gates     1,883, 1.774 mW     996, 1.436 mW       0.040 mW            0.029 mW
root clock gates         9, 0.025 mW         9, 0.023 mW         0.004 mW            0.003 mW
flops                    11,851, 4.976 mW    11,851, 4.962 mW    0.265 mW            0.263 mW
logic                    36,558, 4.716 mW    37,055, 4.484 mW    0.094 mW            0.038 mW
repair buffers           1,757, 0.278 mW     1,735, 0.334 mW     0.001 mW            0.000 mW
hold buffers             4,046, 0.083 mW     3,073, 0.069 mW     0.000 mW            0.000 mW
port buffers             413, 0.009 mW       413, 0.010 mW       0.000 mW            0.000 mW
total                    21.476 mW           15.853 mW           1.414 mW            1.119 mW
=======================  ==================  ==================  ==================  ==================

The idle totals by cell (1.414 and 1.119 mW) differ from the check's judged figures (1.421 and
1.125 mW) by the nets that no cell's power holds. The clock buffers gave 5.05 mW of the 5.62 mW
cut: 1,139 buffers, 507 of them ``BUFx12f`` and 319 ``BUFx16f``, became 573, of which 299 are
``BUFx6f`` and 54 ``BUFx12f`` at the root levels. The gates gave 0.34 mW: 996 gates of
``ICGx2`` to ``ICGx4`` in banks of up to 12 flops in place of 1,883 ``ICGx1`` in banks of five
or six, and 38 of them drive buffers against 354. The plan's budget expected 2.7 to 3.4 mW from
these two means and the shorter leaf wires together (``doc/plan.rst``). The RTL was not changed.

Hold buffers by class
~~~~~~~~~~~~~~~~~~~~~

``make instance-report``, by what each hold buffer protects:

=====================================  ===========  ===========
class                                  release 1.1  release 1.3
=====================================  ===========  ===========
register from input port               1,220        971
register from register                 1,312        1,014
scan link                              1,310        939
logic gate                             101          109
logic gate and register from input     19           16
port
logic gate and scan link               84           24
total                                  4,046        3,073
=====================================  ===========  ===========

SLVT leakage at SS
~~~~~~~~~~~~~~~~~~

``make slvt-leakage`` on each final layout, with the flow's SS libraries, over all cells (fill
and decap among them):

=============  ========================  ========================
threshold      release 1.1               release 1.3
=============  ========================  ========================
LVT            35,704 cells, 0.206 mW    39,770 cells, 0.175 mW
RVT            75,721 cells, 0.074 mW    77,577 cells, 0.072 mW
SLVT           10,081 cells, 0.455 mW    3,692 cells, 0.235 mW
total          0.734 mW                  0.482 mW
=============  ========================  ========================

Views
-----

``make lp-views`` wrote the set into ``build/fpn_merge_lp/views/``, and the views check passed.
It compared the LEF with release 1.1's and found the size and all 440 pins equal; the LEF is
the same file as release 1.1's. ``doc/integration.rst`` says what the NPU changes to use it.

=============================  ================================================================
file                           SHA-256
=============================  ================================================================
``fpn_merge.lef``              ``3baa138be5fe860d57c2072e8f8ff3c149d3683234d816c358dca5fe9477913d``
``fpn_merge_ss.lib``           ``61a7f38ec2383c099932f9e8d9dc14da4f70198163bb589e1377584c229b1d17``
``fpn_merge_ff.lib``           ``a9aeb7d09040d10688ad3c2d5123439feb197fbf8b7172e0ecacd017bbbf6a31``
``fpn_merge.v``                ``bb300b6006f2e58f4b93de6bb0ca2a0ef09d23cf1ecd0c984fc2e52b1e4eb12e``
``fpn_merge.spef``             ``aad5ca0a1a1bf736d74de9117b1ac252e93a7bcfeac6604c430a2dea46d8a755``
``fpn_merge_scan_chains.txt``  ``509729ffb0f89952ff2ce0b8da0a5494d949b3149e4cdc33a81def44c9c28a36``
``fpn_merge_func.sdc``         ``0182eccfc6f4a421ade648da29b8602f8737767723f3d63993c6137a22be311f``
``fpn_merge_shift.sdc``        ``415df6ac460a9c5f092bc82a19e45de54677b5bb0df18c7c16a6b6c3e0abe4b0``
=============================  ================================================================

The GDS is left out, since its header carries the date of the build. The views of releases 1.0,
1.1 and 1.2 in the record build have the SHA-256 of their release records for every file but
the GDS (``release-1.0.rst``, ``release-1.1.rst``, ``release-1.2.rst``), though the flow's clock
tree and ECO stages gained the settings of release 1.3.

The power and fixed-latency reports of release 1.3 are ``power_lp.rst`` and
``fixed_latency_lp.rst``, and its routed layout is ``doc/images/layout_lp.png``.

CI
--

CI (``bash .ci/run`` with an empty ``HOME``) passed on ``8f51c7c`` in a clean clone in 621 s,
run alone on the machine, within the 20-minute aim, and again on ``0e3e4c8``, the commit of
these records, in 665 s. It now runs four streams side by side once
the ECO's patched copy and the base floorplan are built, and it includes release 1.3's lock and
design checks, its flow through placement with the early sign-off, and its floorplan check.

Open items
----------

- Banks of 16 bits under ``ICGx2``, and of 32 under ``ICGx4``, read 0.55 and 1.09 mW less than
  12 bits on the same tree at the clock tree stage (runs 20 and 21), but were not routed, so
  their clock slew, hold count and routed power are not known.
- The split by group is a report: its classes follow the names that each stage gives its cells.
- The SRAM views are typical-only, so the memory paths, the IR drop and the power are
  estimates, and the SRAM power is the specification's.
- The items of release 1.1 remain (``README.rst``).
- The locked limits were not found to misstate the requirements.
