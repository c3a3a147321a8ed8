Release 1.4.1
=============

Release 1.4.1 of fpn_merge is release 1.4's layout with six delay cells at five memory clock
pins, commit ``21fde90``, with the flow of ``a9d652d``. Its RTL, synthesis, floorplan, spare modules, placement,
clock tree and routing are those of release 1.4 (run 36): built at
``a9d652d`` without the delay cells, the layout's netlist and SPEF have the SHA-256 of release
1.4's views. From the ECO stage on it is run 39. Its configuration is still
``signoff/fpn_merge_spare.toml``, and ``build/fpn_merge_spare`` now holds release 1.4.1's
layout. No limit and no check changed, and the layouts of releases 1.0 to 1.3 and 1.5 are as
they were built.

Release 1.4 met the sign-off but missed one target of its own: four memory clock pins led the
mean register by 115.7 to 130.9 ps, outside the 100 +- 15 ps that the own clock report holds
them to, so ``make spare-own-checks``, and with it ``make signoff``, failed. Release 1.4.1
meets it: its leads are 89.6 to 108.9 ps.

The delay cells
---------------

The tree stage chooses each memory's feed by its estimated arrival, and in release 1.4's
placement four pins got feeds 45 to 50 ps before their aim, two of them high in the tree
(``clknet_0_clk`` for ``u_smooth_psum1``, ``clknet_1_0__f_clk`` for ``u_mbank1``). The ECO
stage's routed trim weakens the buffer at an early pin, but at its weakest buffer, ``BUFx3``,
those pins stayed early, and no stage moves a feed down the tree.

In release 1.4's build the ECO stage now puts delay cells between that buffer and each pin whose
lead the trim leaves more than 7.5 ps over 100 ps (``flow/memory_delay.tcl``): one cell at a
time, up to three, each the buffer of ``MEMORY_CLOCK_DELAY_CELLS`` (``BUFx2`` to ``BUFx12f``,
LVT) whose lead, timed on the routed parasitics of the other nets, comes nearest 100 ps. The feed, the tree and every
register's clock stay as they were. The cells are placed beside the pin's buffer, with every
unchanged cell held where it stands, and only the nets whose pins changed are routed again.
The settings are in ``flow/memory_delay.mk``, which only release 1.4's build includes
(``spare/spare.mk``); release 1.5, whose leads meet the target with the trim alone, keeps the
flow it was built with.

From the ECO stage's log (``build/fpn_merge_spare/logs/eco.log``), leads at SS on the mean
``clk`` register:

===============================  ===========  ==========  ====================  =========  ========
memory clock pin                 routed, 1.4  after trim  delay cells           estimated  routed
===============================  ===========  ==========  ====================  =========  ========
``u_lat_psum1.u_macro/rclk``     110.1 ps     108.3 ps    ``BUFx4``             93.2 ps    92.9 ps
``u_mbank1.u_macro/clk``         115.7 ps     115.7 ps    ``BUFx4``             100.2 ps   100.2 ps
``u_skip.u_macro/clk``           119.2 ps     119.2 ps    ``BUFx3``             101.7 ps   101.6 ps
``u_smooth_psum1.u_macro/wclk``  130.9 ps     130.9 ps    ``BUFx2``             89.7 ps    89.6 ps
``u_smooth_psum1.u_macro/rclk``  128.2 ps     128.2 ps    ``BUFx3``, ``BUFx4``  95.5 ps    94.3 ps
===============================  ===========  ==========  ====================  =========  ========

The buffer at each of the five pins was a ``BUFx3``. ``u_lat_psum1``'s read clock lay within the check's 15 ps
but 0.8 ps past the stage's 7.5 ps aim, and it got a cell as well. For ``u_smooth_psum1``'s
write clock a ``BUFx2`` comes nearest and leaves its lead 10.3 ps short of 100 ps. The other nine pins are
unchanged; ``u_smooth_psum0``'s write clock stays at 108.9 ps, as in release 1.4. The routed
leads lie within 1.2 ps of the estimates. The setup and hold of the flow's timer after the ECO
are those of release 1.4, +18.8 ps at SS and +9.2 ps at FF, with no router markers.

Verdicts
--------

``make signoff SIGNOFF_FLAGS="--record"`` from a clean clone of ``a9d652d``, in an empty build
folder with the lock beside it, built the six layouts one after the other and then ran the six
sign-offs and the own checks on the six layouts in three streams of 5 cores side by side. It
exited 0:

.. code-block:: text

   SIGNOFF PASS fpn_merge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS fpn_merge_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS fpn_merge_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fpn_merge_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fpn_merge_spare: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fpn_merge_eco2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   sign-offs and own checks: 10395 s, 3 streams of 5 cores
   fpn_merge: signoff pass, own checks pass
   fpn_merge_eco1: signoff pass, own checks pass
   fpn_merge_1250: signoff pass, own checks pass
   fpn_merge_lp: signoff pass, own checks pass
   fpn_merge_spare: signoff pass, own checks pass
   fpn_merge_eco2: signoff pass, own checks pass

The run took 190 minutes, 16 of them for the six layouts and their views. In ``signoff.csv``
only release 1.4's rows changed: the standard cells' power over the locked window from 15.645 to
15.659 mW (15.70 allowed), the total with the SRAMs from 97.791 to 97.806 mW, the cell area from
9,498.7 to 9,499.25 um2 and the wire length from 349,045 to 349,050 um. Setup, hold and every
other figure of release 1.4 are unchanged, and the other five configurations wrote their
recorded figures again.

The release run, ``signoff run signoff/fpn_merge_spare.toml --release -j 8`` on that build
checked out at ``21fde90``, gave ``SIGNOFF PASS fpn_merge_spare: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults`` in 39 minutes, with the record compared (24 items).
CI (``bash .ci/run`` with an empty ``HOME``) passed in a clean clone of ``21fde90`` in 1,417 s
beside it.

Release 1.4.1's own checks on the record build: scan shift (12 chains, 1,243 cycles), x-propagation on
the RTL and the netlist, the power check, the stage report, the clock report (leads 89.6 to
108.9 ps, target 100 +- 15 ps), the lane check, the instance report and the spare check (reach
18.47 um over 56,309 cells) passed.

The views of releases 1.0 to 1.3 in that build have the SHA-256 of their release records for
every file but the GDS. Release 1.5's sign-off figures equal its record rows, and its models
give the insertion and output delays of its record (``doc/integration.rst``). A build of
release 1.4's flow at ``a9d652d`` without ``flow/memory_delay.mk`` gave release 1.4's netlist
and SPEF, byte for byte.

Figures
-------

Setup, hold, IR drop and the power over the locked window are the sign-off's; the rest are the
own checks' on the record build.

=====================================  ==========================  ==========================
figure                                 release 1.4 (run 36)        release 1.4.1 (run 39)
=====================================  ==========================  ==========================
setup at SS, sign-off                  +25.6 ps                    +25.6 ps
hold at FF, sign-off                   +9.5 ps                     +9.5 ps
port skew at SS, ``clk``               17.1 ps (44.5 allowed)      17.1 ps (44.5 allowed)
clock slew at TT                       33.6 ps (60 allowed)        33.6 ps (60 allowed)
standard cells, locked window          15.645 mW                   15.659 mW (<= 15.70)
static IR drop, VDD / VSS              1.98% / 1.88%               1.98% / 1.88%
cell area, sign-off                    9,498.7 um2                 9,499.25 um2
wire length, sign-off                  349,045 um                  349,050 um
full load, own power check             15.961 mW                   15.975 mW (<= 18.25)
idle, own power check                  1.166 mW                    1.180 mW (<= 1.421)
idle / full load                       7.3%                        7.4%
memory clock leads, SS                 92.8 to 130.9 ps, missed    89.6 to 108.9 ps
``clk`` at the registers, SS           264.5 to 307.2 ps           264.5 to 307.3 ps
register skew at SS                    42.8 ps                     42.8 ps
hold buffers                           3,586                       3,586 (<= 4,046)
cells placed, spares aside             56,303                      56,309
utilization after routing              58.9%                       58.9%
=====================================  ==========================  ==========================

The six cells and their nets add 0.014 mW at full load and at idle alike: they are on the
memories' clock, which the root gates do not stop. ``power_spare.rst`` and ``fixed_latency_spare.rst`` are the
reports of the record build (``make spare-reports``).

An early memory clock eases the memories' input hold and gives their read paths time, and the
later clock takes some of both back; the sign-off's worst setup and hold slacks are those of
release 1.4.

Views
-----

``make spare-views`` in the record run wrote the set into ``build/fpn_merge_spare/views/``, and
the views check passed: the LEF's size and all 440 pins equal release 1.1's, and the LEF is the
same file.

=================================  ================================================================
file                               SHA-256
=================================  ================================================================
``fpn_merge.lef``                  ``3baa138be5fe860d57c2072e8f8ff3c149d3683234d816c358dca5fe9477913d``
``fpn_merge_ss.lib``               ``ae950167737d58244785c0a0303e33bf8517ed43755bdfaf0afc319f2f01871e``
``fpn_merge_ff.lib``               ``b2e78fe9e0a0fb97ab92cf2a52084af74199afee70970b57b02d85c5db0efc27``
``fpn_merge.v``                    ``1e809382ee005cceaa07351fcf76eb4732b26ae8ca3be4e50cf3795576c9c387``
``fpn_merge.spef``                 ``be44e175547b137a02771d88eb2a3f28e693328cfca924aff42e8896767ffb63``
``fpn_merge_scan_chains.txt``      ``9f7237de945dc0fa756e63eceb918ef00ccec623c0b40d3334cb92a0dbf649ed``
``fpn_merge_func.sdc``             ``0182eccfc6f4a421ade648da29b8602f8737767723f3d63993c6137a22be311f``
``fpn_merge_shift.sdc``            ``415df6ac460a9c5f092bc82a19e45de54677b5bb0df18c7c16a6b6c3e0abe4b0``
``fpn_merge_spare_cells.txt``      ``2eeb2f62d8fae0fe955577624d2629b84896ba5b58b1d93e5c44e4137473985f``
=================================  ================================================================

The GDS is left out, since its header carries the date of the build.

Against release 1.4 the netlist, the SPEF and both timing models are new, and the LEF, the
chain file and both SDC files are the same files. The list of spare cells holds the same 855
lines as release 1.4's but in another order, since ``scripts/spare_list.tcl`` sorts the cells
by their database handles and not by name; its SHA-256 therefore changes with any change to
the layout. The earliest ``clk`` sink of the models is 18.9 ps later at SS and 9.9 ps later at
FF, and every other insertion and output figure is release 1.4's (``doc/integration.rst``).
The routed layout with every spare cell marked is ``doc/images/layout_spare.png`` (``make
spare-marked-picture``).

Open
----

- The list of spare cells is ordered by database handle, not by name (above).
- The flow's timer finds the spare flops unclocked, and the flow's constraint check leaves out
  their clock pins; the sign-off's ``constrained`` finds them clocked.
- 3,618 standard cells along the core's edges and beside the macro row have fewer than three
  modules within 30 um, the plan's capacity.
- The SS leakage by threshold voltage was not run.
- The SRAM views are typical-only, so the memory paths, the IR drop and the power are
  estimates, and the SRAM power is the specification's.
- The locked limits were not found to misstate the requirements.
