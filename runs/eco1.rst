ECO 1: saturation flags (release 1.1)
=====================================

ECO 1 adds STATUS bits 5 and 6, MERGE_SAT and SMOOTH_SAT (``doc/interface.rst``), to the
routed database of release 1.0 (run 13). The RTL change is ``eco/eco1_rtl.patch``:
a clamp output on each requantizer lane, a sticky flag in ``u_merge`` and in ``u_out_rq``
cleared by ``level_start``, their ``cfg_clk`` copies in ``u_cfg`` loaded as DONE is set, and
the two read data bits. ``make eco-synth`` synthesizes the patched copy, and that netlist is
the configuration's ``files.synth``, against which ``equiv`` proves the ECO's final netlist.

The change
----------

``flow/eco1_patch.py`` reads the routed netlist of release 1.0 and the patched netlist and
simulates both on the same 20,792 patterns, with every register, latch, clock gate and
macro output and every input port free. 8,192 patterns are random at several biases, and
12,600 are built to set each of 525 nets that the random ones hardly moved. It finds four new
registers and two registers whose next state differs (``u_cfg.cfg_rdata[5]`` and ``[6]``),
and stops on any other difference. It then copies the input cones of those six registers from
the patched netlist, going back from each data pin until it meets a routed net of the same
function or its complement: 212 routed nets were reused in this way. The routed netlist keeps
no ``above`` or ``below`` net of a lane, so the masked compare of each of the eight lanes is
copied (58 of the 77 gates). The four gates that gave bits 5 and 6 their constant 0 lose
their loads and are removed.

``flow/eco1.tcl`` makes the change on ``build/fpn_merge/layout/final.odb``:

- The new gates and flops are created and connected, the flops as ``SDFHx1`` scan flops as
  the scan stage swaps them.
- Each new cell starts at the centre of the pins that it joins. Fill and decap cells in the
  way are taken out (118, listed in ``eco1_removed_fill.txt``), every existing cell is locked
  and only the new cells are legalized, and the gaps are filled again (147 fill cells).
- Each flop's clock pin joins the clock leaf net of its nearest neighbour behind the same
  root gate: ``clknet_leaf_103__012552_`` (``u_cg_merge``), ``clknet_leaf_80__012553_``
  (``u_cg_out_rq``) and ``clknet_leaf_6_cfg_clk`` for both ``u_cfg`` flags.
- Each flop enters the chain after a flop of its own clock leaf net: the ``u_cfg`` flags in
  chain 0, the ``clk`` flags in chain 4, each of which grows from 987 to 989 flops and stays
  inverted. ``scan_chains_cts.txt`` is written again.
- The wires of the 311 nets whose pins changed are destroyed and routed again by incremental
  global routing and detailed routing, and the release's final and GDS stages write the
  database, netlist, SPEF and GDS.

The stage runs in about 35 s at 8 threads. ``make eco-picture`` marks the new cells on the
routed layout (``doc/images/eco1.png``): the compares sit beside their lanes in the merge unit
(orange) and the output requantizer (red), the flags and read data gates at ``u_cfg``.

.. image:: ../doc/images/eco1.png
   :width: 480
   :alt: routed layout of release 1.1 with the cells of ECO 1 marked in black

Figures
-------

The ECO's figures are from ``make signoff SIGNOFF_FLAGS="--record -j 12"`` on a clean clone
of ``e01f6f2`` in an empty build folder, which built release 1.0 (run 13) and the ECO on it
and ran both configurations. The frozen check compares the ECO's final layout with the
release's DEF:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
         note: placement: frozen.except allows 4 changes
         note: clock_tree: frozen.except allows 4 changes
   PASS  equiv        6 of 6 items passed
   PASS  goals        8 of 8 items passed

======================  =========  ==================================================
frozen figure           ECO 1      goal
======================  =========  ==================================================
cells added             81         at most 100
cells removed           4          at most 6
cells resized           0          0
cells moved             0          0
nets rerouted           336        at most 400
======================  =========  ==================================================

Fill is not counted by the check: 118 fill and decap cells were taken out and 147 put back.

=================================  ====================  ====================
figure (sign-off unless named)     release 1.0 (run 13)  release 1.1 (ECO 1)
=================================  ====================  ====================
setup, worst at SS                 +42.355 ps            +42.347 ps
hold, worst at SS                  +25.4 ps              +25.8 ps
hold, worst at FF                  +9.521 ps             +9.565 ps
static IR drop, VDD and VSS        1.98%, 1.88%          1.98%, 1.88%
power of the sign-off workload     100.224 mW            100.234 mW
cell area                          9,808.67 um2          9,818.42 um2
wire length                        344,975 um            346,911 um
synthesized cells                  49,902                50,030
placed instances                   57,607                57,684
timed endpoints                    52,723                52,739
idle power, share of full load     6.6%                  6.6%
=================================  ====================  ====================

Both worst paths are those of the release: setup from ``u_smooth.products[17]`` into the
adder tree and hold at FF from a lateral header weight register into ``u_lat.bias[52]``.
On the new paths, the flow's report gave +604 ps (``u_cfg.merge_sat``) and +554 ps
(``u_cfg.smooth_sat``) against the 889 ps maximum delay of the crossing, +98 ps and +71 ps
of setup at SS into the two ``clk`` flags, and at least +54 ps of hold. The new ``clk`` flag
of the merge unit ends the longest path of merge stage 7, which reads 743 ps (83.6% of the
period, +98.4 ps) against 675 ps (75.9%, +170.0 ps) on release 1.0; the stage keeps its
register fanout of 17, and no register of either fixed-latency path drives more than 19
loads. The idle-power figures of both columns come from the release 1.0.1 workload (1.420 of
21.464 mW on release 1.0, 1.421 of 21.476 mW on release 1.1, at TT).

The own checks passed on the ECO's layout in the same run (``make own-checks
BUILD=build/fpn_merge_eco1 CHECK_SOURCE=build/eco1/source``): scan shift through the 12 chains
with the new flops (1,245 cycles), xprop on the patched RTL and its synthesized netlist, idle
power, the stage report, the clock report (``clk`` registers 288.4 to 330.0 ps, skew 41.6 ps;
``cfg_clk`` registers 114.6 to 117.5 ps), the lanes check and the instance report (57,684
instances, 77 of them the ECO's gates, and 4,046 hold buffers as on release 1.0).

The configuration's crossing list names the ``clk`` flags as a qualified crossing into
their two copies. ``make eco-crossing-test`` moves one input of the read data gate of
STATUS bit 5 from ``u_cfg.merge_sat`` to ``u_merge.saturated`` in a copy of the layout, and
crossings refuses it::

  fail unlisted/func: 1 crossings with no [[crossing]] entry: u_merge.saturated (clk) to u_cfg.cfg_rdata[5] (cfg_clk)

With the entry first written without its ``to``, the same bad layout passed, so the entry
now names the copies.

What failed on the way
----------------------

- A STATUS read with a flag at 1 comes in about one random pattern of 8,192, and with the
  random patterns alone ``cfg_rdata[5]`` and ``[6]`` looked unchanged. The patch script now
  builds patterns for every net that the random ones hardly move, and refuses a patch that
  misses a named change or finds one that is not named (``make eco-check-tests`` shows both).
- The first scan stitch put each new flop after the nearest flop of its clock, and one shift
  link missed hold at FF in ``shift`` by 14.5 ps, because that neighbour hung on another
  leaf net. Each flop now follows a flop of its own leaf net.
- The frozen check cannot read the layout tool's database (a schema revision that it does
  not know), so its start is the release's DEF. It counts no fill cell and refuses fill names
  under ``except``, so the 118 fill cells that were taken out are listed by the stage in
  ``eco1_removed_fill.txt`` and not in the configuration.
- The release bench expects bits 5 and 6 to read 0, so ``power`` and ``ir``, which take the
  workload's activity, failed until the configuration ran the patched bench.
- The instance report had no class for the ECO's gates and failed on them; it counts them
  as ``eco gates`` now.
- The whole sign-off run of the ECO configuration failed ``faults`` alone, because its three
  ``[[fault]]`` entries had no name. They were named, ``signoff run
  signoff/fpn_merge_eco1.toml --only faults`` passed 3 of 3 on the same build, and the
  release run judged them again.

The patched bench's ``formats`` run with the flag sequence took 597 s of CPU on the final
netlist in the release run of 1.1, above the bound of about 400 s that release 1.0.1 keeps
for every run. Release 1.1.1 moves two of its ``rst_n`` cuts to ``done_race``, whose longest
final-netlist run then took 380 s (``release-1.1.rst``).

Not checked: the fill cells by the frozen check (see above); the DRC windows that no draw
reached; the ECO's gates are not proved by a second, independent patch.
