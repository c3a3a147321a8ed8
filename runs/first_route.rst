First route to GDS
==================

The first runs from the placed database through global and detailed routing, fill, the ECO
stage and the GDS merge (``make gds``) stopped four times. Each stop and its cause:

=========================  ==============================================  ===========================================
stop                       report                                          cause and fix
=========================  ==============================================  ===========================================
detailed route, at start   DRT-0073, 1,794 macro pins without access       ``place_macro -exact`` left every macro 12
                                                                           to 44 nm off the M4 tracks. The floorplan
                                                                           lets ``place_macro`` put the pins on the
                                                                           tracks and takes the macro one track pitch
                                                                           down where that left the core.
fill                       DPL-0050, no filler for RVTN                    A filler must match the implant of the cell
                                                                           beside it, so the fill list holds the LVT,
                                                                           RVT and SLVT fillers and decaps.
sign-off netlist           yosys: a cell and a net both named              The scan stage names each lockup latch and
                           ``scan_lockup_0``                               its output net alike. The final stage gives
                                                                           any net that shares a cell's name a suffix.
router check after route   6,218 markers: 5,520 V8 cut spacing,            The M8 straps sat 40 nm off the middle
                           690 M8 spacing, all on the supply grid          between two rails (the offset counts to the
                                                                           strap's centre line), 35 nm from the via
                                                                           stack pads. Centred, a region of 60 x 60 um
                                                                           of the grid checks clean (1,089 markers
                                                                           before).
=========================  ==============================================  ===========================================

With the grid centred the router check left 448 markers, all metal spacing on M1 to M4
between the macros that stand back to back (``u_skip`` and ``u_mbank0``, ``u_mbank1`` and
``u_mbank2``): their edges were 14 nm apart, below the 18 to 24 nm spacing, and 440 of
the markers are the supply pins of one macro against the other's obstruction. One site more
between the columns (68 nm) left 2 markers on M4, where a shape of 25 nm and more needs
72 nm, so the floorplan now leaves two sites more (122 nm).

Sign-off of run 3 also found 16 input ports that met logic with no buffer (``cfg_addr``
among them), so the clock tree stage now buffers every input port that switches before it
places the root gates (298 buffers).

Timing on the first routed database, extracted, both modes, with the memories' typical
views derated by 10% (estimates for every path through a memory):

============  ============  ============  ============  ============
              func SS       func FF       shift SS      shift FF
============  ============  ============  ============  ============
setup         +7.7 ps       +252.6 ps     +4,777.6 ps   +4,877.5 ps
hold          +20.3 ps      +4.6 ps       +20.3 ps      +4.6 ps
============  ============  ============  ============  ============

The global route met setup by 11.4 ps at SS, so detailed routing cost 3.7 ps. The ECO
stage found no setup, hold, slew or capacitance miss and changed nothing.
