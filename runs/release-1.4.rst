Release 1.4
===========

Release 1.4.1 (``release-1.4.1.rst``) adds delay cells at five memory clock pins of this layout
and meets the memory clock leads that release 1.4 misses; from ``a9d652d`` on,
``build/fpn_merge_spare`` holds release 1.4.1's layout. This record is that of commit
``674c11e``.

Release 1.4 of fpn_merge is the spare-cell base of release 1.3, commit ``674c11e``, with the
flow of ``b77c8ed``. It is release 1.1's RTL, the locked sources with ``eco/eco1_rtl.patch``,
built again with release 1.3's 889 ps ``clk``, clock gating, tree and power settings
(``flow/lp.mk``) and 57 spare modules in its base layers (``flow/spare.mk``, ``doc/plan.rst``),
in release 1.1's outline and with its pins, macros and supply pins. No RTL change was made for
it. Its configuration is ``signoff/fpn_merge_spare.toml`` with release 1.3's locked
``signoff/fpn_merge_lp.limits.toml`` and the release's own bound of 15.70 mW, and its layout is
run 36 (``spare_base.rst``). Releases 1.0 to 1.3 are built and signed off as before, and their
views keep their SHA-256.

Release 1.4 is signed off by the sign-off command, but one target of the release is missed:
four memory clock pins lead the mean register by 115.7 to 130.9 ps, outside the 100 +- 15 ps
that the own clock report holds them to, so ``make spare-own-checks`` fails (below).

Verdicts
--------

``make signoff SIGNOFF_FLAGS="--record"`` from a clean clone of ``b77c8ed``, in an empty build
folder with the lock beside it, built releases 1.0 to 1.4 one after the other and then ran the
five sign-offs and the own checks on the five layouts in three streams of 5 cores side by side:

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

The run took 146 minutes: 13 for the five layouts and their views, one after the other, and
7,977 s for the sign-offs and own checks in three streams. A first record run of ``9295d16``
(run 35's flow) was stopped after the layouts, when run 36 read less power. ``runs/signoff.csv``
gained release 1.4's 22 figures, the other rows unchanged, and the release commit ``674c11e``
holds them. The record build's layout of release 1.4 is run 36 of the working build
(``build/spare_t5``): the final DEF is the same file.

The release run, ``signoff run signoff/fpn_merge_spare.toml --release -j 8`` on that build
checked out at ``674c11e``, gave ``SIGNOFF PASS fpn_merge_spare: 29 passed`` in 30 minutes, with
the record compared (22 figures).

Own checks of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

On the record build, scan shift (12 chains, 1,243 cycles), x-propagation on the RTL and the
netlist, the power check, the stage report, the lane check, the instance report and the spare
check passed. The clock report failed on four memory clock pins:

.. code-block:: text

   FAULT: memory clock u_mbank1.u_macro/clk: lead 115.7 ps lies outside 100 +- 15 ps
   FAULT: memory clock u_skip.u_macro/clk: lead 119.2 ps lies outside 100 +- 15 ps
   FAULT: memory clock u_smooth_psum1.u_macro/wclk: lead 130.9 ps lies outside 100 +- 15 ps
   FAULT: memory clock u_smooth_psum1.u_macro/rclk: lead 128.1 ps lies outside 100 +- 15 ps
   clock leads of the memories 92.8 to 130.9 ps, target 100 +- 15 ps

The tree stage chose those memories' feeds from nets whose arrivals lay 45 to 50 ps before the
aim of 183 ps, two of them high in the tree (``clknet_0_clk`` for ``u_smooth_psum1``,
``clknet_1_0__f_clk`` for ``u_mbank1``); the stage moves a late feed up the tree but no early feed down, and the
ECO stage's routed trim, which weakens the buffer at an early pin, had reached ``BUFx3`` on all
four and left them early. Run 35, with the gates on the tree while it was built, held every lead
to 96.1 to 106.4 ps but read about 15.76 mW over the locked window, over the release's 15.70
mW. Neither run meets both targets. A routed trim that moves an early feed down the tree, or a
delay cell at the pin, is the next step; it was not built. An early memory has more input hold and less time on its read paths: of the four, the clock
report's read setup at SS was 134.8 ps or more and input hold 137.3 ps or more, and the
sign-off's setup and hold passed on every path.

Against release 1.3
-------------------

Setup, hold, IR drop, port skew, clock slew and the power over the locked window are the
sign-off's; the rest are the own checks and the flow's logs, all of the record runs.

=====================================  =========================  =========================
figure                                 release 1.3                release 1.4
=====================================  =========================  =========================
standard cells, sign-off window        15.539 mW                  15.645 mW (bound 15.70)
standard cells, own check, full load   15.853 mW                  15.961 mW (bound 18.25)
standard cells, own check, idle        1.125 mW                   1.166 mW (bound 1.421)
idle / full load                       7.1%                       7.3%
spare cells, full load / idle          none                       0.028 / 0.001 mW
setup at SS, worst over modes          +30.8 ps                   +25.6 ps
hold at SS / FF                        +23.4 / +9.4 ps            +22.0 / +9.5 ps
static IR drop, VDD / VSS              1.98% / 1.88%              1.98% / 1.88%
SLVT share                             3.5% (1,967 of 55,733)     3.9% (2,206 of 57,158)
cells, synthesized                     49,544                     49,544
cells placed, without spares           55,733                     56,303
spare cells                            none                       855 in 57 modules
utilization after routing              58.2%                      58.9%
``clk`` at the registers, SS           261.3 to 315.9 ps          264.5 to 307.2 ps
register skew, SS                      54.7 ps                    42.8 ps
memory leads on the mean register      96.8 to 107.0 ps           92.8 to 130.9 ps (missed)
port registers' skew, SS               23.4 ps (44.5 allowed)     17.1 ps (44.5 allowed)
clock slew at the registers, TT        34.1 ps (60 allowed)       33.6 ps (60 allowed)
hold buffers                           3,073                      3,586 (bound 4,046)
=====================================  =========================  =========================

The SLVT count and the placed count of the final netlist include the spare cells, which are LVT;
the instance report counts the placed cells without them. By group the power check's split is in
``spare_base.rst`` (run 36); the spare cells' 0.028 mW is the clock pins of their gates, which
toggle with their root gates, and their leakage. ``power_spare.rst`` and
``fixed_latency_spare.rst`` are the reports of this build.

Hold buffers by class
~~~~~~~~~~~~~~~~~~~~~

``make instance-report``, by what each hold buffer protects:

=====================================  ===========  ===========
class                                  release 1.3  release 1.4
=====================================  ===========  ===========
register from input port               971          1,182
register from register                 1,014        1,069
scan link                              939          1,190
logic gate                             109          83
logic gate and register from input     16           17
port
logic gate and scan link               24           45
total                                  3,073        3,586
=====================================  ===========  ===========

The SS leakage by threshold voltage (``make slvt-leakage``) was not run on release 1.4.

Spare cells
-----------

The spare check (``make spare-check``) on the record build:

=======================  =====
cell                     count
=======================  =====
``ICGx1_ASAP7_75t_L``    57
``SDFHx1_ASAP7_75t_L``   114
``NAND2x1_ASAP7_75t_L``  114
``NOR2x1_ASAP7_75t_L``   114
``INVx2_ASAP7_75t_L``    114
``AOI22x1_ASAP7_75t_L``  57
``OAI22x1_ASAP7_75t_L``  57
``XOR2x1_ASAP7_75t_L``   57
``BUFx4_ASAP7_75t_L``    57
``TIELOx1_ASAP7_75t_L``  57
``TIEHIx1_ASAP7_75t_L``  57
total                    855
=======================  =====

Every standard cell lies within 18.47 um (x plus y) of a module's centre, against the 20 um
bound, over 56,303 cells. Within 30 um, 117 cells have one module, 3,501 two, 4,993 three and
47,692 four or more. No spare flop is in the 11,843 chain elements, every spare input is on its
module's tie cells, and every module stands where the spare stage put it.

Views
-----

``make spare-views`` wrote the set into ``build/fpn_merge_spare/views/``, and the views check
passed: the LEF's size and all 440 pins equal release 1.1's, and the LEF is the same file.

=================================  ================================================================
file                               SHA-256
=================================  ================================================================
``fpn_merge.lef``                  ``3baa138be5fe860d57c2072e8f8ff3c149d3683234d816c358dca5fe9477913d``
``fpn_merge_ss.lib``               ``a1ee313ebfa73c61b6d0e6653c053555ee08d68f4b60e987407e3cffe0dad173``
``fpn_merge_ff.lib``               ``65dbbe9115024c60707cbf10f58d6312fbd00c37ed36388abbdd67e935523528``
``fpn_merge.v``                    ``72a07e094f2fdce1225a58771dc46bb17839a7caef4120bf17b452d6efb9cabc``
``fpn_merge.spef``                 ``011d1c496514aec884836f946623d7e191a4292f82636a0a640017709632cb59``
``fpn_merge_scan_chains.txt``      ``9f7237de945dc0fa756e63eceb918ef00ccec623c0b40d3334cb92a0dbf649ed``
``fpn_merge_func.sdc``             ``0182eccfc6f4a421ade648da29b8602f8737767723f3d63993c6137a22be311f``
``fpn_merge_shift.sdc``            ``415df6ac460a9c5f092bc82a19e45de54677b5bb0df18c7c16a6b6c3e0abe4b0``
``fpn_merge_spare_cells.txt``      ``ee2665e8b0e72b1a8a15219674e7d99d5ed03f7c2741c8bce600c50e73891271``
=================================  ================================================================

The GDS is left out, since its header carries the date of the build. The views of releases 1.0
to 1.3 in the record build are byte for byte those of release 1.3's record build for every file
but the GDS, though the scan, placement, tree and constraint-check stages gained the spare
stage's handling. The routed layout with every spare cell marked in black is
``doc/images/layout_spare.png`` (``make spare-marked-picture``).

CI
--

CI (``bash .ci/run`` with an empty ``HOME``) failed on ``c835fe4`` in a clean clone: the
floorplan and scan check (``scripts/check_layout.tcl``) took release 1.4's 114 spare flops for
scan flops in no chain. Commit ``7bdf760`` leaves ``spare_`` instances out of that check (the
spare check fails on a spare flop in a chain), and CI then passed in a clean clone of
``7bdf760`` in 697 s, run alone, within the 20-minute aim. It runs release 1.4's lock and
design checks, its flow through placement with the early sign-off and the flow's constraint
check at global placement, its floorplan check, and the spare check on its bad input. The
record run did not use that check, so its verdicts stand.

Open items
----------

- Four memory clock leads of 115.7 to 130.9 ps miss the 100 +- 15 ps target (above); the own
  clock report fails on them.
- The flow's timer finds the spare flops unclocked, and the flow's constraint check leaves out
  their clock pins; the sign-off's ``constrained`` finds them clocked.
- 3,618 standard cells along the core's edges and beside the macro row have fewer than three
  modules within 30 um, the plan's capacity.
- The SS leakage by threshold voltage was not run on release 1.4.
- The SRAM views are typical-only, so the memory paths, the IR drop and the power are
  estimates, and the SRAM power is the specification's.
- The items of releases 1.1 and 1.3 remain (``README.rst``).
- The locked limits were not found to misstate the requirements.
