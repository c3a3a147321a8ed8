Release 1.1
===========

Release 1.1 of fpn_merge is commit ``f99c8ab``: release 1.0 (run 13) with ECO 1, the
STATUS saturation flags (``runs/eco1.rst``). Its layouts were built by ``make signoff
SIGNOFF_FLAGS="--record -j 12"`` from a clean clone of commit ``e01f6f2`` in an empty build
folder, which rebuilt release 1.0 from the locked RTL, made the ECO on its routed database
and ran both sign-off configurations and the own checks on both layouts. The commits from
``e01f6f2`` to ``f99c8ab`` change the ECO configuration's crossing entry and fault names,
two make targets (``eco-picture``, ``eco-crossing-test``), the picture script, the crossing
test's settings and records; no input of a layout stage changed, so the release run judged
the same build. The commits after ``f99c8ab`` change documents and one report line of the
ECO's final stage.

Sign-off
--------

=============================================================  ==========================================
run                                                            verdict
=============================================================  ==========================================
``make signoff SIGNOFF_FLAGS="--record -j 12"`` on             ``SIGNOFF PASS fpn_merge: 28 passed``
``e01f6f2``, base configuration
the same run, ECO configuration                                ``SIGNOFF FAIL fpn_merge_eco1: 29 passed;
                                                               failed: faults`` (unnamed entries)
``signoff run signoff/fpn_merge_eco1.toml --only faults``      3 of 3 passed
on the same build, after the entries were named
``signoff run signoff/fpn_merge_eco1.toml --release -j 12``    ``SIGNOFF PASS fpn_merge_eco1: 31 passed``
on the same build, checked out at ``f99c8ab``
=============================================================  ==========================================

The release run applied the release bars with nothing open, compared the project with the
lock (the released RTL and the limits), and found all 22 recorded figures within 2% of
``runs/signoff.csv``. It took 48 minutes at ``-j 12``, the first half beside CI::

  PASS  lock         1 of 1 items passed
  PASS  crossings    8 of 8 items passed
  PASS  frozen       7 of 7 items passed
  PASS  slack        45 of 45 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  goals        8 of 8 items passed
  PASS  faults       3 of 3 items passed
  PASS  record       22 of 22 items passed
  SIGNOFF PASS fpn_merge_eco1: 31 passed; not applicable: antenna, rebuilt, levels

The longest gate-level run on the final netlist was ``formats`` with the flag sequence, at
597 s of CPU, half of the 20-minute time-out. That is above the third that release 1.0.1
set for every run (its longest took 251 s), and is listed below.

===============================  ====================  ====================
figure                           release 1.0           release 1.1
===============================  ====================  ====================
setup, worst at SS               +42.4 ps              +42.3 ps
hold, worst (FF)                 +9.5 ps               +9.6 ps
static IR drop, VDD and VSS      1.98%, 1.88%          1.98%, 1.88%
cell area                        9,809 um2             9,818 um2
die area                         26,944 um2            26,944 um2
power of the sign-off workload   100.22 mW             100.23 mW
synthesized cells                49,902                50,030
placed instances                 57,607                57,684
coverage, lines and branches     100%, 99.6%           100%, 99.8%
mutants caught, all and control  27 of 30, 18 of 20    27 of 30, 18 of 20
===============================  ====================  ====================

The release-1.0 column is from the base configuration of the same build (release 1.0.1's
bench, so power is that of its workload).

Own checks
----------

The same run passed the own checks on both layouts. On release 1.1 (``make own-checks
BUILD=build/fpn_merge_eco1 CHECK_SOURCE=build/eco1/source``): scan shift of the 12 chains
(986 to 989 flops), no unknown control output after reset on the patched RTL and its
synthesized netlist, idle power 6.6% of full load (1.421 of 21.476 mW), least judged stage
83.6% (merge stage 7, now ended by the new flag) and 19 loads at most, the clock report
(register skew 41.6 ps, insertion at most 330.0 ps), the lanes check and the instance report
(57,684 instances). On release 1.0 the same checks passed with the figures of release 1.0.1
(``gatesim_timeout.rst``).

Hand-off views
--------------

``make views`` built the views of release 1.1 into ``build/fpn_merge_eco1/views/`` in the same
build, and the views check passed on them. ``make base-views`` built those of release 1.0 into
``build/fpn_merge/views/``, and their SHA-256 equal ``release-1.0.rst`` for every file but the
GDS, whose header records carry the date of the build. The LEF and both SDC files of 1.1 are
those of 1.0.

====================================================================  ==============================
SHA-256, release 1.1                                                  file
====================================================================  ==============================
``3baa138be5fe860d57c2072e8f8ff3c149d3683234d816c358dca5fe9477913d``  ``fpn_merge.lef``
``2aee03d2cbac98b85f4eaa9edc771fff485e7afc7b7ac86908a875f532cb5ffe``  ``fpn_merge_ss.lib``
``a9ab89bd31f04efcb2b6334a8c0d4495e515b554b48ee4debf8142b574fcb47a``  ``fpn_merge_ff.lib``
``bac0ea74dcdb330ba679406516a2ed781e2ea268d375cb08c51832768abb2370``  ``fpn_merge.v``
``6df04d89ecc869b18302fe0bb6c0c20ec057a32217c9dce21d2436566b3d5817``  ``fpn_merge_scan_chains.txt``
``ea24ec716c8e8e68457f5379f48d9b7a77a54af35a2793d926c514c8c98757ee``  ``fpn_merge.spef``
``0182eccfc6f4a421ade648da29b8602f8737767723f3d63993c6137a22be311f``  ``fpn_merge_func.sdc``
``415df6ac460a9c5f092bc82a19e45de54677b5bb0df18c7c16a6b6c3e0abe4b0``  ``fpn_merge_shift.sdc``
``2e1a8147793601e0f239d5a6d7e7ca0f242ae6dbdcff706342a4f99408aa7946``  ``fpn_merge.gds``
====================================================================  ==============================

A second build of the ECO in another folder gave the same SHA-256 for every view but the GDS.

Open items
----------

- ``signoff/pending`` is empty.
- The ``formats`` run with ``+flags=sequence`` simulates 663 us and took 597 s of CPU on the
  final netlist in the release run, against the bound of about 400 s (a third of the
  time-out) that release 1.0.1 keeps for every run. Release 1.1.1 closes it (below).
- The frozen check counts no fill cells, so the 118 fill and decap cells that the ECO took
  out are listed by the stage (``eco1_removed_fill.txt``) and not under the configuration's
  ``except``, which refuses them.
- DRC judged 59 of the die's 294 windows in each run; windows that no draw reached were not
  checked on either layout.
- Five mutant survivors, each argued in ``doc/verification.rst``, the same on both releases.
- The weaknesses of ``doc/verification.rst``: among them the 2-lane runs and the flag
  sequence at 2 lanes are outside the sign-off's bench, ``done_race`` no longer writes DONE
  after the setting edge, and the flags' outcome for ``rst_n`` between the last output word
  and the setting of DONE is accepted either way.
- The ECO's netlist patch rests on random and built patterns for finding the changed
  registers; the equivalence check then proves the result against the patched synthesis.
- Hold endpoints at the input ports and after the weight registers are repaired with
  buffers; the SRAM views are typical-only and SRAM power is the specification's, so SRAM
  paths, IR drop and full-load current are estimates.
- ``make crossing-test`` and ``make eco-crossing-test`` need a routed layout and are not in
  CI; ``make eco-check-tests`` needs both netlists and is not in CI either.

Release 1.1.1
-------------

Release 1.1.1 is commit ``71f3dfe``. It changes ``eco/eco1_tb.patch`` and ``eco/eco1.mk``
alone: the three ``rst_n`` cuts of the flag sequence became a task of their own, and the
sign-off's bench runs two of them in ``done_race`` (``+flags=cuts``), at the edge that sets
DONE and the last output word that its polled levels find, while the 2-lane run keeps all
three (``+flag_cuts``). ``formats`` with the sequence now simulates 392 us (663 before) and
``done_race`` with the cuts 448 us (270). The layout and views are those of release 1.1.

``signoff run signoff/fpn_merge_eco1.toml --release -j 12`` on the same clean build, checked
out at ``71f3dfe`` after ``make eco-source``, gave ``SIGNOFF PASS fpn_merge_eco1: 31 passed``
in 38 minutes, record 22 of 22 and faults 3 of 3 (E3 now fails ``done_race``). The slowest
final-netlist runs took 380 s (``done_race`` with the cuts) and 352 s (``formats`` with the
sequence) of CPU, about a third of the 20-minute time-out. Coverage and mutants are those of
1.1. ``make eco-bench``, ``make eco-fault-tests`` and ``make eco-bench-two-lanes`` passed
on the same commit.

