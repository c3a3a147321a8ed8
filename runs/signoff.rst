Sign-off of the routed block
============================

Whole runs of ``signoff run signoff/fpn_merge.toml`` were made on the routed layouts of runs 3, 7, 8, 9, 10 and 12.

Run 3 (first route)
-------------------

The run was stopped after the timing, layout and LVS groups, because its netlist checks
could not run and its DRC markers were already known from the router's own check
(``first_route.rst``, ``supply_grid.rst``):

- structure, crossings, rtl, equiv, power and ir: error, the netlist that sign-off writes
  from the DEF held a cell and a net both named ``scan_lockup_0``.
- parasitics: the same net had no parasitics at any corner.
- electrical: 16 input ports met logic with no buffer (``cfg_addr[0]`` to ``[7]`` among them).
- slack (45 items), placement, grid and LVS passed.

Run 7 (RTL with lane copies)
----------------------------

The flow's own extracted timing read setup +20.6 ps at SS and hold +2.5 ps at FF. Sign-off
extracts afresh and read more slack:

=====  ==========  ==========  ==========  ==========
mode   setup SS    hold SS     setup FF    hold FF
=====  ==========  ==========  ==========  ==========
func   +78.9 ps    +35.5 ps    +251.5 ps   +9.0 ps
shift  +5,537 ps   +80.1 ps    +5,753 ps   +34.3 ps
=====  ==========  ==========  ==========  ==========

Paths through the memories are estimates, since their views are typical only. The groups:

===========  ======  =======================================================================
group        result  items that failed, with their figures
===========  ======  =======================================================================
structure    FAIL    unread_input: 19 inputs never read (``cfg_wdata[13]`` to ``[31]``
                     among them) and not listed under ``[[allow]]``
crossings    FAIL    unlisted/func: 4 crossings from ``clk`` to ``cfg_clk`` with no
                     ``[[crossing]]`` entry (``u_feat_in.framing_error``,
                     ``u_skip_in.framing_error``, ``u_wgt_in.framing_error`` and
                     ``u_seq.running`` into the synchronizers of ``u_cfg``)
slack        PASS    45 items: setup and hold in both modes at SS and FF
clocks       PASS    16 items: a built tree, clock-pin slew, port skew
electrical   PASS    13 items, port buffers included
sdc          PASS
constrained  PASS
exceptions   PASS
parasitics   PASS
placement    PASS
grid         PASS
routing      PASS    no router marker, open or short
lvs          PASS    memories as black boxes from their LEF pins
equiv        PASS
rtl          PASS
bench        PASS
coverage     PASS
power        PASS
macros       PASS
===========  ======  =======================================================================

Two more groups reported last:

===========  ======  =======================================================================
ir           PASS    static drop within 3% on VDD and VSS, fed over the M9 pins
drc          FAIL    rule/M5.W.3: 5,453 markers, the stack pads under the 0.6 um M9 straps
                     (``supply_grid.rst``); rule/V6.S.1-2-3: 240 markers around (49.8, 75.7),
                     the stacks of the grid over ``u_lat_psum1``, whose connection has no
                     ``-cut_pitch``
===========  ======  =======================================================================

The layout with 0.62 um straps (``--only drc,grid,ir,routing``) passed grid and routing,
and the first 27 of its DRC windows held no M5.W.3 marker. Its V6.S.1-2-3 markers stay
until the macro grid's connection gets the same cut pitch as the core's. The gatesim and
mutants groups had not reported when this record was written.

Of the failures, structure and crossings lie in the sign-off configuration and the RTL: the unread
register bits need an ``[[allow]]`` entry with the register map's reason, and the four error
and busy flags need ``[[crossing]]`` entries (sign-off's draft names them
``synchroniser``).

Run 8 (grid cut pitch, listed crossings)
----------------------------------------

The configuration listed the unread register bits and the four flag crossings, and the macro
grid's connection took the core's cut pitch. The run (``--record``, 57 minutes at ``-j 8``)
read setup +24.6 ps and hold +5.6 ps and passed 27 groups, DRC among them. One failed::

  FAIL  crossings
        chain 0 ran from u_cfg.g_error_sync[1].u_error_sync.stage1 into scan_lockup_0

The scan stage had ordered the flops by place alone, so a synchronizer's first stage could
end a chain's ``cfg_clk`` part, ahead of the lockup latch. ``flow/scan_stitch.tcl`` now
keeps the two stages of every ``sync_2ff`` together in one chain, first then second.

Run 9 (chains restitched)
-------------------------

The layout was rebuilt from RTL with the new stitching. ``crossings`` failed only because
``signoff/pending`` still listed it, and a new item failed::

  FAIL  electrical   12 of 13 items passed
        fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[9]

Each ``scan_out`` port sits on the net of its chain's last flop, which also feeds logic. On
the other chains and on the functional outputs, timing repair had put a buffer in front of
the port, by chance. The clock tree stage now runs ``buffer_ports`` on outputs as well as
inputs. The flow's hold at FF was +0.4 ps after routing, and run 8 had shown sign-off 0.7 ps
below the flow at FF, so the ECO stage now repairs hold up to 3 ps (``ECO_HOLD_MARGIN``).
The run was stopped after these results.

Run 10 (output buffers, ECO hold)
---------------------------------

=================  ==============  ==============
figure             run 8           run 10
=================  ==============  ==============
setup, worst       +24.6 ps        +23.6 ps
hold, worst        +5.6 ps         +9.3 ps
cell area          10,118 um2      10,171 um2
total power        100.42 mW       100.29 mW
=================  ==============  ==============

Every group passed but ``crossings``, whose only failing item was the pending row itself::

  FAIL  crossings    7 of 8 items passed
        fail pending/*: nothing fails under the pending row fpn_merge:crossings: remove the row
  SIGNOFF FAIL fpn_merge (not signed off): 27 passed; failed: crossings

The row was removed and ``--only crossings`` passed 7 of 7 items.

Run 10, second sign-off
-----------------------

With ``signoff/pending`` empty, the same database passed every group::

  PASS  slack        45 of 45 items passed
  PASS  clocks       16 of 16 items passed
  PASS  electrical   13 of 13 items passed
  PASS  crossings    7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS fpn_merge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====  ==========  ==========  ==========  ==========  ==========  ==========
mode   setup SS    hold SS     setup TT    hold TT     setup FF    hold FF
=====  ==========  ==========  ==========  ==========  ==========  ==========
func   +23.6 ps    +26.7 ps    +195.8 ps   +16.5 ps    +244.9 ps   +9.3 ps
shift  +4,802 ps   +26.7 ps    +4,856 ps   +16.5 ps    +4,886 ps   +9.3 ps
=====  ==========  ==========  ==========  ==========  ==========  ==========

The worst setup path at SS runs from a smoothing window slot to a product register
(``u_smooth.window_slot[102]`` to ``u_smooth.products[558]``), and the worst hold path at FF
between two entries of the lateral weight queue, a scan path in capture mode. Port skew was
at most 8.9 ps against 44.5 ps at the ``clk`` port registers, and clock-pin slew 40 ps at TT
against 60 ps. The static drop was 2.97% on VDD and 2.60% on VSS against 3%, both worst at
``u_smooth_psum0``; this is the smallest margin of the run, and it rests on the SRAM powers
of the specification. Coverage read 100% of lines and 99.6% of branches, and the mutants
check caught 27 of 30 (18 of 20 in control logic) with the five survivors of
``doc/verification.rst``. DRC judged 59 of the die's 294 windows, as the command does by
default.

A later draw of DRC windows (``--seed 3``) found 16 M5.W.3 markers on this layout, at the
west end of ``u_mbank3``'s supply rails, outside the windows of the run above
(``macro_supply.rst``).

Run 12 (register files centred, rail ends clear of straps)
----------------------------------------------------------

The floorplan change of ``macro_supply.rst`` gave a new layout, which passed every group::

  PASS  slack        45 of 45 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS fpn_merge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====  ==========  ==========  ==========  ==========  ==========  ==========
mode   setup SS    hold SS     setup TT    hold TT     setup FF    hold FF
=====  ==========  ==========  ==========  ==========  ==========  ==========
func   +26.5 ps    +14.7 ps    +196.2 ps   +9.3 ps     +252.3 ps   +6.0 ps
shift  +4,785 ps   +14.7 ps    +4,853 ps   +9.3 ps     +4,883 ps   +6.0 ps
=====  ==========  ==========  ==========  ==========  ==========  ==========

=================  ==============  ==============
figure             run 10          run 12
=================  ==============  ==============
setup, worst       +23.6 ps        +26.5 ps
hold, worst        +9.3 ps         +6.0 ps
IR drop VDD, VSS   2.97%, 2.60%    1.98%, 1.88%
cell area          10,171 um2      10,140 um2
total power        100.29 mW       100.80 mW
=================  ==============  ==============

The worst setup path at SS runs from the merge's sum register into a requantizer product
(``u_merge.sum[140]`` to ``u_merge.g_lane[2].u_requant.product_low[38]``). The worst hold, at
FF, is from ``scan_in[2]`` into the scan input of ``u_merge.sum[133]``. Port skew was at most
9.4 ps at the ``clk`` port registers against 44.5 ps, and clock-pin slew 33 ps at TT. Coverage
read 100% of lines and 99.6% of branches, and the mutants check caught 27 of 30 (18 of 20 in
control logic) with the five survivors of ``doc/verification.rst``.

DRC judges 59 of the die's 294 windows in a run. Six more draws on this layout
(``signoff run --only drc --seed N`` for N = 2 to 7, each in a folder of its own) passed as
well. The draws may overlap, so part of the die was not checked by any of them.

The own checks passed on run 12: scan shift of 12 chains, four-state outputs, idle power
5.3% of full load (1.193 of 22.606 mW), least judged stage 75.9% with 19 loads at most, and
the clock report. The clock report read a ``clk`` register skew of 86.5 ps against its
budget of 88.9 ps (47.9 ps on run 10), the smallest margin of the own checks. The late end
is 12 sequencer registers (``u_seq.smooth_row_bank``, ``u_seq.drain_group`` and a
``u_seq.smooth_channel`` bit) at 368 to 369 ps, against 340 ps or less at every other
register; they sit behind two of the inferred clock gates, whose gated branches the builder
balanced only coarsely against the rest. Timing met with it, and the tree was not changed.

Run 13 (memory clocks ahead, shift links ordered, crossing list named)
----------------------------------------------------------------------

The layout of ``closure.rst`` was built from a clean clone of commit ``da44784`` with
``make signoff SIGNOFF_FLAGS="--record -j 8"``, in an empty build folder, and passed every
group::

  PASS  slack        45 of 45 items passed
  PASS  clocks       16 of 16 items passed
  PASS  crossings    7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  goals        3 of 3 items passed
  SIGNOFF PASS fpn_merge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====  ==========  ==========  ==========  ==========  ==========  ==========
mode   setup SS    hold SS     setup TT    hold TT     setup FF    hold FF
=====  ==========  ==========  ==========  ==========  ==========  ==========
func   +42.4 ps    +25.4 ps    +200.3 ps   +16.1 ps    +246.7 ps   +9.5 ps
shift  +4,824 ps   +25.4 ps    +4,871 ps   +16.1 ps    +4,897 ps   +9.5 ps
=====  ==========  ==========  ==========  ==========  ==========  ==========

=================  ==============  ==============
figure             run 12          run 13
=================  ==============  ==============
setup, worst       +26.5 ps        +42.4 ps
hold, worst        +6.0 ps         +9.5 ps
IR drop VDD, VSS   1.98%, 1.88%    1.98%, 1.88%
cell area          10,140 um2      9,809 um2
wire length        not kept        344,975 um
total power        100.80 mW       100.27 mW
die area           26,944 um2      26,944 um2
=================  ==============  ==============

The worst setup path at SS runs from a smoothing product register into the adder tree
(``u_smooth.products[17]`` to ``u_smooth.tree_sum[18]``), and the worst hold, at FF, from a
lateral header weight register into ``u_lat.bias[52]``, one of the weight-register
transfers that ``closure.rst`` leaves to the repair. Port skew at the ``clk`` port
registers was at most 21.1 ps at SS against 44.5 ps, and clock-pin slew 33.5 ps at TT. The
die-area goal read 26,944 um2 within its bounds of 26,943 to 26,944 um2. Coverage read 100%
of lines and 99.6% of branches, and the mutants check caught 27 of 30 (18 of 20 in control
logic), with the survivors of ``doc/verification.rst``. The run took 62 minutes beside
other jobs, and ``runs/signoff.csv`` now holds its figures.

DRC judged 59 of the 294 windows. Six more draws on the same layout, ``signoff run
signoff/fpn_merge.toml --only drc --seed N`` for N = 2 to 7, each in a folder of its own,
passed. The draws may overlap, so part of the die was not checked by any of them.

The crossing list names the six launch register groups (``crossings.rst``); ``crossings``
passed with it on this layout.

Release 1.0.1 (bench shortened, layout of run 13)
-------------------------------------------------

The whole sign-off of commit ``a064d0e`` from a clean clone in an empty build folder, with
``--record -j 12``, gave ``SIGNOFF PASS fpn_merge: 27 passed``, with every layout figure of
run 13 and ``gatesim`` 24 of 24 in 1,653 s. ``gatesim_timeout.rst`` has the failure that
led to it, the cause and the run times before and after; ``runs/signoff.csv`` holds its
figures.

Release 1.1 (ECO 1 on run 13)
-----------------------------

``make signoff SIGNOFF_FLAGS="--record -j 12"`` on a clean clone of ``e01f6f2`` ran both
configurations on one build. The base gave ``SIGNOFF PASS fpn_merge: 28 passed`` with run
13's figures, and the ECO configuration passed 29 checks and failed ``faults``, whose entries
had no name::

  PASS  frozen       7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        45 of 45 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  goals        8 of 8 items passed
  ERROR faults       0 of 1 items passed
        error run: each [[fault]] needs a name, or a patch, of its own
  SIGNOFF FAIL fpn_merge_eco1 (not signed off): 29 passed; failed: faults

With the entries named, ``--only faults`` passed 3 of 3 on the same build, and the release
run judged every check again (``release-1.1.rst``). ``eco1.rst`` has the figures before and
after the ECO.

