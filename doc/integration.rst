Integration notes
=================

fpn_merge is delivered as one hard macro that the NPU places eight times, once per camera stream. This document gives what the NPU level needs to place, connect, time and power the copies. The ports and the register map are in ``doc/interface.rst``.

Views
-----

``make views`` writes the hand-off set into ``build/fpn_merge/views/``.

====================================  ===============================================================
file                                  content
====================================  ===============================================================
``fpn_merge.gds``                     layout, merged with the kit's cells; the SRAMs are the kit's
                                      abstract macros and are merged at the chip level
``fpn_merge.lef``                     abstract: outline, pins, obstructions on M1 to M7
``fpn_merge_ss.lib``, ``_ff.lib``     timing models at SS (0.63 V, 100 C) and FF, written from the
                                      routed and extracted layout, one corner per session
``fpn_merge.v``                       final netlist, with scan stitched
``fpn_merge_scan_chains.txt``         the 12 chains: scan-in and scan-out ports, length, polarity
                                      and every flop in shift order
``fpn_merge.spef``                    parasitics of the routed layout
``fpn_merge_func.sdc``,               constraints of both modes as used for sign-off
``fpn_merge_shift.sdc``
====================================  ===============================================================

The timing models are written from an SDC without ``set_driving_cell``, so the clock port's driver is not counted into every arc. The SRAM views of the kit are typical-only; every path through an SRAM is derated by 10% and its timing is an estimate.

Outline and pins
----------------

The outline was fixed at RTL freeze (``README.rst``). Pins of the stream interfaces are on M4 on the west (``feat_``, ``skip_``) and east (``out_``) edges, and the weight stream, register port, clocks, resets and test ports on M5 along the south edge. The block uses M1 to M7 for signals and M8 and M9 for its supply mesh; the NPU level must keep its own signal routing off the macro on M1 to M7 and may cross it on M8 and M9 only where its grid agrees with the macro's straps.

A copy may be mirrored about the vertical axis (``MY``) to face its neighbour; the west and east pins then change edges. Mirrored copies must be placed on the M4 track grid, which ``place_macro`` does.

Supply
------

VDD and VSS are block pins on M9: vertical straps of 0.8 um at a pitch of 7.2 um over the whole macro, alternating between the nets. The NPU grid connects to every strap. The static IR drop inside the macro, at the workload's power and with the SRAMs at 4 mW for each 256x64, 6 mW for the 256x128 and 3 mW for each 64x64, is reported by the sign-off run; the NPU grid's own drop adds to it, so the chip budget must leave the macro its share.

Clocks and resets
-----------------

``clk`` (889 ps) and ``cfg_clk`` (4.0 ns) are independent. The macro's clock tree starts at the pins; the insertion delay from the Liberty models must be balanced against the NPU flops that talk to the streams. On the routed layout of run 12 at SS (``make clock-report``), ``clk`` reaches its registers 283 to 369 ps after the pin (293 ps on average) and the memory clock pins 264 to 400 ps after it, and ``cfg_clk`` reaches its registers 131 to 135 ps after the pin. Port budgets were met counted from the mean arrival at the port registers: 400 ps of input delay on the feature, skip and output-ready inputs, 490 ps on the weight inputs, 445 ps of output delay, and 1.6 ns each way on the register port.

``rst_n`` and ``cfg_rst_n`` are asynchronous and active low, and may be asserted and released independently. The outcome of each reset alone is in ``doc/interface.rst``. Every stream must start again at the beginning of a level after ``rst_n``.

Test
----

``test_mode`` is static: 0 in functional use and 1 for test. With ``test_mode`` at 1 every clock gate is open and the reset synchronizers are bypassed, so ``rst_n`` and ``cfg_rst_n`` act directly. Scan shift runs both clocks in phase at up to 100 MHz with ``scan_en`` at 1. The chains' contents are in the chain file; chains of ASAP7 scan flops invert at each flop whose output is taken from QN, and the file gives each chain's polarity.

Power
-----

At idle, with clocks running and no valid input, every unit's root clock gate is closed. The full-load and idle standard-cell power at TT, 0.7 V, 25 C from the workload's activity are in ``runs/``.
