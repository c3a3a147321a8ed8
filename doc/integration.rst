Integration notes
=================

fpn_merge is delivered as one hard macro that the NPU places eight times, once per camera stream. This document gives what the NPU level needs to place, connect, time, power and test the copies. The ports and the register map are in ``doc/interface.rst``. Figures are from the routed layout of release 1.1, which is ECO 1 on run 13 (``runs/eco1.rst``), unless named otherwise. Those marked *views check* are printed by ``scripts/views_check.py`` at the end of ``make views`` and are refreshed from a later run by running it again.

Views
-----

``make views`` writes the hand-off set of release 1.1 into ``build/fpn_merge_eco1/views/`` from the ECO's database and then runs the views check on it. ``make base-views`` writes the set of release 1.0 into ``build/fpn_merge/views/``.

Changes in release 1.1
~~~~~~~~~~~~~~~~~~~~~~

For the NPU, release 1.1 changes the register map alone: STATUS gains the read-only bits 5 (MERGE_SAT) and 6 (SMOOTH_SAT), which release 1.0 reads as 0 (``doc/interface.rst``). Software that masks STATUS to bits 0 to 4 works unchanged. The pins, their order and layers, the outline, the obstructions and the supply straps are those of release 1.0, and the LEF is the same file (equal SHA-256). The timing models, netlist, SPEF, chain file and GDS are new. The insertion delays and clock-to-output figures below are from the 1.1 models and differ from those of 1.0 by 0.2 ps at most, and chains 0 and 4 are two flops longer.

==============================  ==================================================  ==================================================
file                            content                                             made by
==============================  ==================================================  ==================================================
``fpn_merge.gds``               layout, merged with the kit's standard cells        ``flow/gds.py`` (KLayout) in ``make gds``, copied
``fpn_merge.lef``               abstract: outline, signal pins on their edges,      ``write_abstract_lef -bloat_occupied_layers`` in
                                VDD and VSS on M9, obstructions on M1 to M9         the SS session of ``flow/views.tcl``
``fpn_merge_ss.lib``            timing model at SS, 0.63 V, 100 C                   ``write_timing_model`` in ``flow/views.tcl``, in a
                                                                                    session with the SS libraries alone
``fpn_merge_ff.lib``            timing model at FF                                  ``write_timing_model`` in ``flow/views.tcl``, in a
                                                                                    session with the FF libraries alone
``fpn_merge.v``                 final netlist, scan inserted and stitched, with     ``write_verilog`` in ``flow/final.tcl``, copied
                                fill and tap cells
``fpn_merge_scan_chains.txt``   the 12 chains (format under Test)                   ``flow/chain_view.py``, from the stitched chains
                                                                                    and the final netlist
``fpn_merge.spef``              parasitics of the routed layout                     ``extract_parasitics`` and ``write_spef`` in
                                                                                    ``flow/final.tcl``, copied
``fpn_merge_func.sdc``,         constraints of both modes as signed off             copies of ``constraints/func.sdc`` and
``fpn_merge_shift.sdc``                                                             ``constraints/shift.sdc``
==============================  ==================================================  ==================================================

The GDS does not contain the SRAMs and register files. The kit has no layout for ``fakeram_256x128``, ``fakeram_256x64`` and ``fakeregfile_64x64``, so the GDS holds each of them as an empty cell of that name, placed where the macro stands, and the chip-level merge must supply their layout. The views check lists the empty cells of the GDS and fails on any that is not a cell of the netlist.

The timing models are written from ``constraints/func.sdc`` without its ``set_driving_cell`` lines, so the driver of a port is not counted into its arcs and the NPU's own drivers take its place. Each corner is written in a session of its own, so that no other corner's delays reach a model. The models are of the functional mode. Shift mode is timed by the sign-off run (``runs/signoff.rst``) and is given by its SDC.

Placement
---------

The outline is 207.036 x 130.14 um and was fixed at RTL freeze (``README.rst``). A copy may be placed as ``R0`` or mirrored about the vertical axis as ``MY``. In ``MY`` the west and east pins change edges, so a row of copies in alternating orientation has the output streams of two neighbours facing each other across one channel and the input streams across the next. Other orientations are not allowed: they would move the south pins off the south edge, away from the NPU's weight and register fabric, and a rotation would turn every pin across the direction of its layer.

========================================  =================================
placement                                 value
========================================  =================================
orientations                              ``R0``, ``MY``
keep-out on every side                    3.24 um
channel east of an ``R0`` copy            20.736 um
channel east of an ``MY`` copy            20.952 um
origin of an ``R0`` copy, x               0 um modulo 0.432 um
origin of an ``MY`` copy, x               0.108 um modulo 0.432 um
origin of every copy, y                   0 um modulo 2.16 um
========================================  =================================

The origin is the lower left corner of the placed outline, counted from the NPU die's origin. The keep-out is a placement halo of 12 rows and 60 sites, which keeps the NPU's cells and their supply stacks clear of the pin ends and of the macro's edge. A channel is the space between two outlines. Both channels leave more than 14 um of rows between the keep-outs, since rows narrower than that beside a macro get no tap cells, and room for the wires of the facing pin edges (136 output stream pins in one channel, 396 input stream pins in the other).

The origins follow from the track grid, which the NPU must take from the platform's ``openRoad/make_tracks.tcl`` as the block did. Every signal pin centre of the abstract lies on a track: M4 tracks run every 0.048 um from 0.012 um in y, and M5 tracks every 0.048 um from 0.012 um in x. The outline is 4313.25 M5 pitches wide, so a mirrored copy has its south pins 0.012 um off the grid of an ``R0`` copy and needs an origin 0.012 um further on. The step of 0.432 um is also a multiple of the 0.054 um site, and 2.16 um is a multiple of the 0.27 um row and the M4 pitch. ``place_macro`` moves a copy that is off this grid onto it. The channels alternate, because with one channel width the ``R0`` and ``MY`` copies cannot both stand on the grid.

The views check places eight copies from these figures, alternating ``R0`` and ``MY`` from an ``R0`` copy at the west end, and fails if a pin of a copy is off its track or if two outlines with their keep-outs overlap. On release 1.1 (*views check*) the copies stand at 0, 227.772, 455.76, 683.532, 911.52, 1,139.292, 1,367.28 and 1,595.052 um from the first, and the row is 1,802.088 um wide, 1,808.568 um with its keep-out.

Pins
----

The abstract has every signal pin on the edge and layer below. The ``timing`` column gives what the models time each pin against: a clock's name means setup and hold to that clock for an input and a clock-to-output arc for an output, ``clock`` a clock pin with its insertion delay, ``reset`` an asynchronous reset whose release is checked for setup only, ``static`` a pin held by case analysis in the functional mode, and ``unread`` a pin that no logic reads (the write data bits above the widest register field), the last two with no arc. The views check compares the LEF, both models, the netlist and the SPEF with this table.

=====  =====  =========  ====================================================================  ===========  =====
edge   layer  direction  ports                                                                 timing       count
=====  =====  =========  ====================================================================  ===========  =====
west   M4     input      ``feat_tdata[127:0]`` ``feat_tvalid`` ``feat_tlast``                  ``clk``      130
west   M4     output     ``feat_tready``                                                       ``clk``      1
west   M4     input      ``skip_tdata[63:0]`` ``skip_tvalid`` ``skip_tlast``                   ``clk``      66
west   M4     output     ``skip_tready``                                                       ``clk``      1
east   M4     output     ``out_tdata[63:0]`` ``out_tvalid`` ``out_tlast`` ``out_tdest``        ``clk``      67
east   M4     input      ``out_tready``                                                        ``clk``      1
south  M5     input      ``wgt_tdata[63:0]`` ``wgt_tvalid`` ``wgt_tlast``                      ``clk``      66
south  M5     output     ``wgt_tready``                                                        ``clk``      1
south  M5     input      ``cfg_req`` ``cfg_we`` ``cfg_addr[7:0]`` ``cfg_wdata[12:0]``          ``cfg_clk``  23
south  M5     input      ``cfg_wdata[31:13]``                                                  unread       19
south  M5     output     ``cfg_ack`` ``cfg_rdata[31:0]``                                       ``cfg_clk``  33
south  M5     input      ``clk`` ``cfg_clk``                                                   clock        2
south  M5     input      ``rst_n`` ``cfg_rst_n``                                               reset        2
south  M5     input      ``test_mode`` ``scan_en``                                             static       2
south  M5     input      ``scan_in[0]``                                                        ``cfg_clk``  1
south  M5     input      ``scan_in[11:1]``                                                     ``clk``      11
south  M5     output     ``scan_out[11:0]``                                                    ``clk``      12
area   M9     supply     ``VDD`` ``VSS``                                                       none         2
=====  =====  =========  ====================================================================  ===========  =====

On release 1.1 (*views check*) the west pins span y 25.02 to 129.036 um, the east pins y 19.74 to 70.428 um, and the south pins x 0.732 to 206.124 um, all counted on the ``R0`` outline. Each pin is 0.024 um wide and reaches 0.084 um into the outline from its edge.

The abstract obstructs M1 to M9 over the whole outline, and the NPU routes no signal over the macro. M1 to M7 carry the block's signals, M8 its inner straps and via pads, which are no pins, and M9 the supply straps, which are the VDD and VSS pins. The pins lie under the obstruction of their own layer, as OpenROAD writes an abstract and as its router and grid generator read one.

Supply
------

VDD and VSS are pins on M9: vertical straps of 0.62 um that end about 1.04 um inside the north and south edges, every 3.6 um, alternating between the nets, so each net repeats every 7.2 um. On release 1.1 (*views check*) there are 57 straps. In ``R0`` the first from the west edge is VSS at 2.88 um and the next VDD at 6.48 um, and in ``MY`` the first is VSS at 2.556 um and the next VDD at 6.156 um (strap centres). VSS also has two short pieces, the top pads of via stacks, of 0.31 x 1.669 um at x 156.441 um and 0.076 x 1.669 um at x 93.758 um, both from y 83.66 um. The M8 straps under the M9 straps run east to west, 0.08 um wide, alternating every 3.51 um, and are covered by the M8 obstruction.

With the placement above, the straps of the copies do not share one phase of a 7.2 um grid, so no global M9 grid of the NPU can continue them. The NPU joins each copy from its Pad layer: horizontal Pad straps cross the copy, and V9 vias land wherever they cross the copy's M9 straps, which needs no alignment in x. In OpenROAD this is an instance grid of the copies with a connection from M9 to Pad (``define_pdn_grid -macro -instances``, ``add_pdn_connect -layers {M9 Pad}``). The NPU's own M8 and M9 straps stop at the macro's obstruction.

=====================================================  ==========================================  ============
figure                                                 value                                       source
=====================================================  ==========================================  ============
static IR drop inside the macro, VDD                   1.98%                                       sign-off ``ir``, 1.1
static IR drop inside the macro, VSS                   1.88%                                       sign-off ``ir``, 1.1
share of the 3% budget left to the NPU, VDD            1.02%                                       3% less the macro's drop
share of the 3% budget left to the NPU, VSS            1.12%                                       3% less the macro's drop
full-load power, standard cells, TT                    21.476 mW                                   ``make power-ratio``, 1.1
idle power, standard cells, TT                         1.421 mW                                    ``make power-ratio``, 1.1
full-load power, SRAMs, as specified                   38 mW                                       ``doc/plan.rst``
current per copy at full load, 0.7 V                   85.0 mA (59.476 mW / 0.7 V)
current of eight copies                                680 mA
power of the sign-off workload                         100.2 mW, 143 mA at 0.7 V                   sign-off ``power``, 1.1
=====================================================  ==========================================  ============

The block's drop was taken with its M9 straps held at the supply, so the NPU's grid, bumps and vias down to the straps must stay within the share left to it. The NPU grid should be sized for the larger of the two power figures. At idle, with clocks running and no valid input, every unit's root clock gate is closed. ``runs/power.rst`` splits both figures into clock network, registers, logic and memories, and gives what each root gate clocks.

Clocks and timing
-----------------

``clk`` (889 ps) and ``cfg_clk`` (4.0 ns) are independent. The macro's clock tree starts at the pins, and the NPU must balance its own tree against the insertion delay that the models give, so that the stream ports see the budgets below. The models carry it as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on each clock pin.

===========  ====================  ====================  ====================  ====================
clock        insertion, SS         insertion, FF         to outputs, SS        to outputs, FF
===========  ====================  ====================  ====================  ====================
``clk``      145.9 to 286.2 ps     85.1 to 163.7 ps      386.4 to 509.4 ps     211.2 to 277.2 ps
``cfg_clk``  83.1 to 95.8 ps       50.0 to 57.1 ps       209.7 to 272.6 ps     113.5 to 138.5 ps
===========  ====================  ====================  ====================  ====================

The insertion delays are the earliest and latest rising arrival at the block's sinks, and the output figures the range of the clock-to-output arcs into 10 fF, both for a transition of 20 ps at the clock pin (*views check*, release 1.1). The earliest sinks are the memory clock pins, which the block clocks about 100 ps ahead of its registers. The clock report of the routed layout at SS reads ``clk`` at its registers from 288 to 330 ps (303 ps on average) and at the memory clock pins from 169 to 212 ps, and ``cfg_clk`` at its registers from 115 to 118 ps (``make clock-report``, release 1.1).

Port budgets are counted from the mean clock arrival at the port registers (``constraints/func.sdc``):

==================================================  =============  =============
ports                                               input delay    output delay
==================================================  =============  =============
feature and skip streams, ``out_tready``            400 ps
weight stream                                       490 ps
TREADYs of the input streams, output stream                        445 ps
register port                                       1.6 ns         1.6 ns
==================================================  =============  =============

The block met setup at SS by +42.3 ps and hold by +25.8 ps at SS and +9.6 ps at FF, over both modes (sign-off of release 1.1, ``runs/release-1.1.rst``). Flat timing of a copy inside the NPU, with both netlists and the block's SPEF, can read hold a few ps worse than the abstract, so the NPU should not spend the block's hold margin.

Resets
------

``rst_n`` and ``cfg_rst_n`` are asynchronous and active low, and may be asserted and released independently and in either order. Each is released into its own clock through a two-stage synchronizer. While a synchronized reset is asserted, its ports take nothing: every TREADY and ``out_tvalid`` is 0 under ``rst_n``, and no request is taken and ``cfg_ack`` is 0 under ``cfg_rst_n``. The synchronized reset is asserted at the fall of the pin, and these outputs are gated with it, so they fall with the pin. The full rules are in ``doc/interface.rst``.

After ``cfg_rst_n`` rises, the register port takes its first request at the fourth edge of ``cfg_clk``. After ``rst_n`` is released no level is running, and the stream ports take nothing until a START has launched one. A START written while ``rst_n`` is asserted, or in the first two ``cfg_clk`` cycles after its rise, is ignored, so after power-up the first START is written at least three ``cfg_clk`` cycles after both resets are released. A reset of ``clk`` alone abandons the level in flight, and every stream must start again at the beginning of a level. A reset of ``cfg_clk`` alone returns the registers to their reset values and lets a running level finish.

Test
----

``test_mode`` is static: 0 in functional use and 1 for test. With ``test_mode`` at 1 every clock gate is open and the reset synchronizers are bypassed, so ``rst_n`` and ``cfg_rst_n`` act directly. Each copy has 12 chains, and scan shift runs both clocks in phase at up to 100 MHz with ``scan_en`` at 1.

The chain file has one header line for each chain and then one line for each cell in shift order, from the scan input, with the fields separated by spaces::

  chain 0 scan_in[0] scan_out[0] 987 inverted
    u_cfg.cfg_rdata[22]$_DFF_P_ SDFHx2_ASAP7_75t_L cfg_clk inverting

===========  ======================================================================================
line         fields
===========  ======================================================================================
header       ``chain``, chain number, scan input, scan output, flops (the shift cycles), polarity
cell         instance name as in the netlist, cell, clock, kind (``inverting`` or ``lockup``)
===========  ======================================================================================

ASAP7's scan flops have only QN, so each flop inverts (kind ``inverting``), and a chain is ``inverted`` when ``scan_out`` gives the complement of the bit shifted in after as many cycles as the chain has flops, ``true`` otherwise. Chain 0 starts with the ``cfg_clk`` flops and passes to ``clk`` through the lockup latch ``scan_lockup_0`` (kind ``lockup``), which is open while ``cfg_clk`` is low and adds no shift cycle. The other chains are on ``clk`` alone. The views check traces every chain through the netlist's buffers and inverters and compares its cells, clocks, length and polarity with the file. On release 1.1 (*views check*) chains 0 and 4 have 989 flops, chains 1 to 3 and 5 have 987, and these six are inverted; chains 6 to 11 have 986 and are true. Chain 0 holds the 138 ``cfg_clk`` flops and 851 on ``clk``. Release 1.0 has 987 flops in chains 0 and 4 and 136 ``cfg_clk`` flops.

Speed grade at 1.25 GHz
-----------------------

Release 1.2 is the engine for the NPU's faster bin, release 1.1's function built again for a ``clk`` of 800 ps. It drops into the same slot. The cell name, the outline, the pins (names, directions, layers, shapes and positions), the supply straps and the macro set are those of release 1.1, so the placement, keep-outs, channels, origins and supply connection above hold unchanged, and so do the pin table, the resets, the register map and the chain file's format. The views check of the grade compares its LEF with release 1.1's and fails on any difference in size, pins or supply pins (*views check*: "size and 440 pins equal").

``make grade-views`` writes the grade's hand-off set into ``build/fpn_merge_1250/views/``, with the same files as above. The functional SDC is a copy of ``constraints/func_1250.sdc``, which differs from release 1.1's only in the ``clk`` period and the three bounds that follow it. The timing models, netlist, SPEF, chain file and GDS are new.

To use the grade, the NPU takes the grade's Liberty at SS and FF in place of release 1.1's, runs ``clk`` at 800 ps, and balances its tree against the grade's insertion delays:

===========  ====================  ====================  ====================  ====================
clock        insertion, SS         insertion, FF         to outputs, SS        to outputs, FF
===========  ====================  ====================  ====================  ====================
``clk``      173.2 to 315.8 ps     110.6 to 188.1 ps     422.3 to 466.2 ps     235.3 to 268.4 ps
``cfg_clk``  86.8 to 103.5 ps      55.7 to 63.4 ps       255.5 to 292.3 ps     133.1 to 149.0 ps
===========  ====================  ====================  ====================  ====================

The figures are those of the grade's models, for a transition of 20 ps at the clock pin and 10 fF on the outputs (*views check*, run 16). The port budgets keep their values in ps, counted from the mean clock arrival at the port registers, because the fabric and the wires outside the block do not shrink with the clock. At 800 ps a feature or skip input therefore leaves the block 373 ps, a weight input 283 ps and an output 328 ps, after the 27 ps of uncertainty.

The grade's chains have 987 flops (chains 0 to 9) and 986 (chains 10 and 11), and chain 0 holds the 138 ``cfg_clk`` flops. The block met setup at SS by +19.9 ps and hold by +9.0 ps at FF, and its static IR drop is 2.19% on VDD and 2.08% on VSS, so the NPU keeps 0.81% and 0.92% of the 3% budget over a copy (sign-off of run 16, ``runs/release-1.2.rst``). At TT with the workload at 1.25 GHz the standard cells take 24.452 mW at full load and 1.706 mW at idle (``runs/power_1250.rst``), and the SRAMs are specified at 42.2 mW, scaled with the clock.

Power recovery at 1.125 GHz (release 1.3)
-----------------------------------------

Release 1.3 is release 1.1's function built again at the same 889 ps ``clk`` with less standard-cell power, for the NPU's eight copies. It drops into the same slot: the cell name, the outline, the pins (names, directions, layers, shapes and positions), the supply straps and the macro set are release 1.1's, and its LEF is release 1.1's file byte for byte, so the placement, keep-outs, channels, origins, supply connection, pin table, resets, register map and chain file format above hold unchanged. The views check of release 1.3 compares its LEF with release 1.1's (*views check*: "size and 440 pins equal").

``make lp-views`` writes the hand-off set into ``build/fpn_merge_lp/views/``, with the same files as above. Both SDC files are release 1.1's. The timing models, netlist, SPEF, chain file and GDS are new, because the clock tree, the clock gates and the cells are new.

To use release 1.3, the NPU takes its Liberty at SS and FF in place of release 1.1's and balances its tree against these insertion delays; the clocks, the port budgets and the constraints stay as for release 1.1:

===========  ====================  ====================  ====================  ====================
clock        insertion, SS         insertion, FF         to outputs, SS        to outputs, FF
===========  ====================  ====================  ====================  ====================
``clk``      154.3 to 295.8 ps     93.6 to 170.4 ps      399.4 to 479.7 ps     218.2 to 271.2 ps
``cfg_clk``  110.5 to 126.2 ps     66.7 to 75.3 ps       264.7 to 303.6 ps     139.3 to 157.1 ps
===========  ====================  ====================  ====================  ====================

The figures are those of release 1.3's models, for a transition of 20 ps at the clock pin and 10 fF on the outputs (*views check*, run 27). Against release 1.1 the latest ``clk`` sink is 12.6 ps earlier at SS and the clock-to-output range is 7.6 to 31.1 ps shorter, so a tree balanced to release 1.1 sees release 1.3's registers early by up to about 13 ps; the NPU re-balances to these figures. The memories stay clocked about 100 ps ahead of the registers: their lead on the mean register is held to 100 +- 15 ps on the routed tree (96.8 to 107.0 ps, ``make clock-report``).

Release 1.3 met setup at SS by +30.8 ps and hold at FF by +9.4 ps, with a port-register skew of 23.4 ps at SS against 44.5 ps, and its static IR drop is 1.98% on VDD and 1.88% on VSS, as release 1.1's, since the SRAMs' specified power sets it (sign-off of run 27, ``runs/release-1.3.rst``). The supply figures change as follows:

=====================================================  ==================  ==================  ==================================
figure                                                 release 1.1         release 1.3         source
=====================================================  ==================  ==================  ==================================
full-load power, standard cells, TT                    21.476 mW           15.853 mW           ``make lp-own-checks``
idle power, standard cells, TT                         1.421 mW            1.125 mW            ``make lp-own-checks``
standard cells over the full-load window               21.144 mW           15.539 mW           sign-off ``power`` (goal)
full-load power, SRAMs, as specified                   38 mW               38 mW               ``doc/plan.rst``
current per copy at full load, 0.7 V                   85.0 mA             76.9 mA             (standard cells + SRAMs) / 0.7 V
current of eight copies                                680 mA              615 mA
=====================================================  ==================  ==================  ==================================

The NPU may keep its grid sized for release 1.1: release 1.3 draws less in every figure.

Spare-cell base (release 1.4.1)
-------------------------------

Release 1.4 is release 1.3 built again with spare cells in its base layers, so that a later fix of a few gates and flops can be made in metal and vias alone. Its function, clocks, port budgets and constraints are release 1.1's, as in release 1.3, and it drops into the same slot: the cell name, the outline, the pins (names, directions, layers, shapes and positions), the supply straps and the macro set are release 1.1's, and its LEF is release 1.1's file byte for byte, so the placement, keep-outs, channels, origins, supply connection, pin table, resets and register map above hold unchanged. The views check of release 1.4 compares its LEF with release 1.1's (*views check*: "size and 440 pins equal").

``make spare-views`` writes the hand-off set into ``build/fpn_merge_spare/views/``, with the files above and one more, ``fpn_merge_spare_cells.txt``: every spare cell with its module, cell, place, orientation and the net on each pin, for the team that will make a metal fix (``doc/plan.rst`` says what such a fix may and may not do). Both SDC files are release 1.1's. The timing models, netlist, SPEF and GDS are new, and so is the chain file: the chains keep release 1.3's count and lengths (12 chains of 986 and 987 flops, ``scan_lockup_0`` in chain 0), but the order in each chain follows the new placement, so test patterns must be made from release 1.4's own chain file.

Release 1.4.1 is the layout of release 1.4 with six delay cells at five memory clock pins, placed and routed by the ECO stage; its netlist, SPEF and timing models replace release 1.4's, its LEF, constraints and chain file are release 1.4's files, and its list of spare cells has release 1.4's lines in another order. To use release 1.4.1, the NPU takes its Liberty at SS and FF in place of release 1.3's or 1.4's and balances its tree against these insertion delays:

===========  ====================  ====================  ====================  ====================
clock        insertion, SS         insertion, FF         to outputs, SS        to outputs, FF
===========  ====================  ====================  ====================  ====================
``clk``      156.2 to 286.9 ps     91.6 to 166.7 ps      396.3 to 501.3 ps     218.9 to 274.0 ps
``cfg_clk``  80.1 to 95.3 ps       48.1 to 57.2 ps       224.1 to 268.6 ps     115.6 to 136.6 ps
===========  ====================  ====================  ====================  ====================

The figures are those of release 1.4.1's models, for a transition of 20 ps at the clock pin and 10 fF on the outputs (*views check* in the record run of release 1.4.1, ``runs/release-1.4.1.rst``). Against release 1.3 the latest ``clk`` sink is 8.9 ps earlier at SS and 3.7 ps earlier at FF, the earliest 1.9 ps later at SS, the latest ``clk`` output 21.6 ps later at SS and 2.8 ps later at FF, and ``cfg_clk`` is clocked about 30 ps earlier at SS; the NPU re-balances to these figures, and its port budgets stay release 1.1's. Against release 1.4 only the earliest ``clk`` sink moved, 18.9 ps later at SS and 9.9 ps at FF, since the earliest sinks were the memories that now have delay cells. Every memory clock pin leads the mean register by 89.6 to 108.9 ps at SS, within the 100 +- 15 ps that the project holds them to.

Release 1.4.1 met setup at SS by +25.6 ps and hold at FF by +9.5 ps, as release 1.4, with a port-register skew of 17.1 ps at SS against 44.5 ps, and its static IR drop is 1.98% on VDD and 1.88% on VSS, as release 1.3's (sign-off of the record run, ``runs/release-1.4.1.rst``). Its standard cells draw 15.659 mW over the sign-off's full-load window against release 1.3's 15.539 mW, and by the project's power check 15.975 mW at full load and 1.180 mW idle against 15.853 and 1.125 mW; the current per copy at full load is 77.1 mA at 0.7 V against 76.9 mA. The NPU may keep its grid as sized for release 1.1.

Engine repair (release 1.5)
---------------------------

Release 1.5 is release 1.1's function with ECO 2, which mends six faults at the ports and in the constraints (``runs/eco2.rst``), built again with release 1.4's settings and spare modules. It drops into the same slot: the cell name, the outline, the pins (names, directions, layers, shapes and positions), the supply straps and the macro set are release 1.1's, and its LEF is release 1.1's file byte for byte (*views check*: "size and 440 pins equal"). Releases 1.0 to 1.4 keep the six faults.

For the NPU the repair changes the following. The resets and the register port behave as ``doc/interface.rst`` now states.

- The four stream handshake outputs and ``cfg_ack`` are the AND of their flop and the inverted output of their domain's reset synchronizer, taken ahead of its test bypass. They fall as soon as the synchronizer is cleared at the fall of the pin. Their models carry the clock-to-output arc alone, because the path from the pin through the synchronizer's asynchronous clear is not timed, as for every other reset. The gates follow the synchronizers in test mode too, so after a reset pulse with ``test_mode`` at 1 these outputs stay 0 until the second edge of their clock after the rise.
- After ``cfg_rst_n`` rises, the register port takes its first request at the fourth ``cfg_clk`` edge, one edge later than releases 1.0 to 1.4.
- ``rst_n`` asserted more than one ``clk`` period before the edge that would set DONE leaves DONE and both flags unchanged, where releases 1.1 to 1.4 set DONE when ``rst_n`` came in the last ``cfg_clk`` cycle before that edge.
- Its functional constraints are ``constraints/func_eco2.sdc``: the paths from ``cfg_rst_n`` into ``clk`` are bounded by the ``clk`` period, and every other line is release 1.1's. The views carry that file as ``fpn_merge_func.sdc``.

``make eco2-views`` writes the hand-off set into ``build/fpn_merge_eco2/views/``, with release 1.4's files and the list of spare cells. The views check holds these outputs to their clock's arc, as every other output. The timing models, netlist, SPEF, chain file and GDS are new, and test patterns must be made from release 1.5's own chain file (12 chains of 987 flops). The NPU takes its Liberty at SS and FF in place of release 1.4's and balances its tree against these insertion delays:

===========  ====================  ====================  ====================  ====================
clock        insertion, SS         insertion, FF         to outputs, SS        to outputs, FF
===========  ====================  ====================  ====================  ====================
``clk``      145.9 to 286.2 ps     85.1 to 163.7 ps      386.4 to 509.4 ps     211.2 to 277.2 ps
``cfg_clk``  83.1 to 95.8 ps       50.0 to 57.1 ps       209.7 to 272.6 ps     113.5 to 138.5 ps
===========  ====================  ====================  ====================  ====================

The figures are those of release 1.5's models, for a transition of 20 ps at the clock pin and 10 fF on the outputs (*views check* of the record build of release 1.5, run 38).

Estimates
---------

The kit's SRAM and register file views are typical-only. Every path through them is derated by 10% in both directions, and their timing in the models is an estimate. Their power is taken at the specified 4 mW for each 256x64, 6 mW for the 256x128 and 3 mW for each 64x64, 38 mW together, so the IR drop and the full-load current rest on that figure.
