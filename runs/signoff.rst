Sign-off of the routed block
============================

Two whole runs of ``signoff run signoff/fpn_merge.toml`` were made on routed layouts.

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
