Release 1.0
===========

Release 1.0 of fpn_merge is commit ``3bf3895``. Its layout is run 13, built by ``make
signoff SIGNOFF_FLAGS="--record -j 8"`` from a clean clone of commit ``da44784`` in an
empty build folder. The commits from ``da44784`` to ``3bf3895`` change records and
documents only, so the stages of the flow found their inputs unchanged and the release
sign-off judged the same build. The RTL is that of the freeze, commit ``2f6792a``.

Sign-off
--------

The release run applied the release bars, with nothing open, and its ``record`` check found
all 22 recorded figures within 2% of ``runs/signoff.csv``. It took 60 minutes at ``-j 8``
beside other jobs::

  PASS  slack        45 of 45 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  goals        3 of 3 items passed
  PASS  record       22 of 22 items passed
  SIGNOFF PASS fpn_merge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==========================================================  ==========================================
run                                                         verdict
==========================================================  ==========================================
``signoff run signoff/fpn_merge.toml --release -j 8``       ``SIGNOFF PASS fpn_merge: 29 passed``
on ``3bf3895``
``make signoff SIGNOFF_FLAGS="--record -j 8"`` on           ``SIGNOFF PASS fpn_merge: 28 passed``
``da44784``, which wrote ``runs/signoff.csv``
==========================================================  ==========================================

===============================  ==========================
figure                           run 13
===============================  ==========================
setup, worst at SS               +42.4 ps
hold, worst (FF)                 +9.5 ps
static IR drop, VDD and VSS      1.98%, 1.88%
cell area                        9,809 um2
die area                         26,944 um2
power of the sign-off workload   100.27 mW
synthesized cells                49,902
placed instances                 57,607
coverage, lines and branches     100%, 99.6%
mutants caught, all and control  27 of 30, 18 of 20
===============================  ==========================

Own checks
----------

``make own-checks`` on the same build passed: scan shift of the 12 chains (986 and 987
flops), no unknown control output after reset on the RTL and the synthesized netlist, idle
power 6.5% of full load (1.419 of 21.765 mW, ``runs/power.rst``), least judged stage 75.9%
and 19 loads at most (``runs/fixed_latency.rst``), the clock report (register skew 41.6 ps
against 88.9 ps, insertion at most 330 ps against 444.5 ps), the lane check and the instance
report. ``make views`` ended with ``VIEWS CHECK PASS``.

Hand-off views
--------------

Built by ``make views`` into ``build/fpn_merge/views/`` in the same build, and listed by
``sha256sum``:

====================================================================  ==============================
SHA-256                                                               file
====================================================================  ==============================
``58aa2460679bce651861ae5bdc71962ca7150f708b742e740d7399561f550888``  ``fpn_merge.gds``
``3baa138be5fe860d57c2072e8f8ff3c149d3683234d816c358dca5fe9477913d``  ``fpn_merge.lef``
``1caa8c8d7bc5ce9db56fc35e4dc9e2b9fe3556197462373d0359e15a862cb6f1``  ``fpn_merge_ss.lib``
``9be1ed2f5eccff58268c0085bb854b93045e0a7d6ccc13ae0ec0216790a94f71``  ``fpn_merge_ff.lib``
``13ef264dff7c437ce7d7319ddd9092553c5861253f8de6292ab6c03aa3527eb1``  ``fpn_merge.v``
``62e1df5d6a9d7bf726f7acf92461dd9a13340c189c321d4e8f14fe52a8c22169``  ``fpn_merge_scan_chains.txt``
``ed4aedad69e4f505d654acb832ee54478f02a3a67768512b1335d1adfef1f2e7``  ``fpn_merge.spef``
``0182eccfc6f4a421ade648da29b8602f8737767723f3d63993c6137a22be311f``  ``fpn_merge_func.sdc``
``415df6ac460a9c5f092bc82a19e45de54677b5bb0df18c7c16a6b6c3e0abe4b0``  ``fpn_merge_shift.sdc``
====================================================================  ==============================

The GDS holds the SRAMs and register files as empty cells, which the chip-level merge must
fill. Its header records carry the date of the build, so a rebuild gives another SHA-256
for the GDS alone. A second build of the same flow in another folder gave the same
SHA-256 for every other view.

Open items
----------

- ``signoff/pending`` is empty.
- DRC judged 59 of the die's 294 windows in each run. The default draw and six more
  (``--seed`` 2 to 7) passed on this layout; the draws may overlap, and the windows that none
  reached were not checked.
- Five mutant survivors, each argued in ``doc/verification.rst``; mutant 5 moves the skip
  stream's handshake by a cycle that the interface leaves free.
- The weaknesses listed in ``doc/verification.rst``: the 2-lane runs are outside the
  sign-off's bench, ``done_race`` meets the setting of DONE at one clock phase, the netlists
  carry no assertions, unit assertions can fire before reset from random register values,
  and the output FIFO's TDEST rests on the ``single_writer`` assertion.
- Hold endpoints at the input ports and after the weight registers are repaired with
  buffers (``runs/closure.rst``); the scan order was judged on two run lengths.
- The SRAM views are typical-only and the SRAM power is the specification's, so SRAM paths,
  IR drop and the full-load current are estimates.
- The integration notes' way of joining the copies' M9 straps from the NPU's Pad layer was
  tried only in a trial OpenROAD session, not at the NPU level.
- ``make crossing-test`` needs a routed layout and is not in CI.
