Closure at the frozen outline: hold repair, register skew and memory clocks
===========================================================================

Run 12 passed sign-off, but 49,902 synthesized cells became 62,079 placed instances, its
register skew of 86.5 ps used most of the plan's 88.9 ps, and its memories were clocked
later than its registers, against the plan. Run 13 (commit ``85c993a``, with the RTL of
``2f6792a`` and the same outline) changes the floorplan and the clock tree stage for all
three. Run 12's figures below are from a rebuild of its commit ``a012442`` in a fresh
build folder, which gave the same 62,079 instances.

Instances and hold repair
-------------------------

``make instance-report`` (``scripts/instance_report.tcl``) classes every instance of the
routed layout by its cell and by the name that the stage that added it gives it, and
follows each hold buffer through the buffers and inverters after it to the pins that it
protects.

======================  ===========  ============  ===========  ============
class                   run 12       um2           run 13       um2
======================  ===========  ============  ===========  ============
logic                   36,706       4,146.0       36,485       4,145.2
repair buffers          1,782        147.9         1,757        160.6
flops                   11,846       4,326.2       11,846       4,349.4
lockup latches          1            0.2           1            0.2
clock gates             1,892        496.5         1,892        496.5
clock buffers           1,107        278.8         1,139        277.9
hold buffers            8,320        710.5         4,046        335.0
port buffers            411          30.2          413          36.5
memory clock buffers    14           3.7           28           7.3
taps                    2,890        84.3          2,890        84.3
placed, without taps    62,079                     57,607
======================  ===========  ============  ===========  ============

=====================================  ==========  ==========
hold buffers by what they protect      run 12      run 13
=====================================  ==========  ==========
memory inputs                          3,367       0
shift links                            2,702       1,310
registers fed from an input port       852         1,220
registers fed from a register          917         1,312
logic gates, and mixed                 482         204
=====================================  ==========  ==========

``make hold-classes`` (``scripts/hold_classes.tcl``) reads the clock tree stage's database,
takes its hold buffers out and times it again at both corners in both modes, as the
stage's repair found it, and lists every endpoint within the repair margin of 10 ps by
path and mode.

==============================  =============  ==================  ==================
endpoints within 10 ps          modes          run 12 (worst)      run 13 (worst)
==============================  =============  ==================  ==================
memory input                    func, shift    696 (-80.7 ps)      0
shift link                      func, shift    1,582 (-46.2 ps)    632 (-59.1 ps)
register from input port        func, shift    268 (-72.5 ps)      269 (-139.6 ps)
register from register          func, shift    95 (+1.8 ps)        363 (-4.4 ps)
register, ``cfg_clk`` to clk    shift          50 (-87.0 ps)       49 (-128.9 ps)
reset pins from ports           shift          6 (-192.5 ps)       6 (-247.9 ps)
==============================  =============  ==================  ==================

The memory inputs were the largest class. The memories ask for 50 ps of hold at every
input, and their clock pins came 264 to 400 ps after the clock port against 283 to 369 ps
at the registers, so every write path needed buffers. The cause and fix are under Memory
clocks below. No memory input needs a hold buffer now.

Shift links were next. The chains are stitched along bands of the core before the tree
exists, so a link joins neighbouring flops on different leaves, and a link into a flop
whose clock comes later than its own needs buffers, since a shift link has no logic. The
clock tree stage now puts each run of 32 neighbouring flops of a chain in order of falling
clock arrival, once the tree is built. Within a run a link never captures later than it
launches, and only the 370 links between runs can. A run of 16 left 4,286 hold buffers
and a route overflow of 140, against 4,046 and 127 with 32, so 32 was kept. The scan-shift
check passes on the new order.

Registers fed from an input port stay. The port budgets put input data at the mean clock
arrival with a minimum delay of 0, and the capture registers at the west and south edges
were clocked 30 to 60 ps after the median register at the clock tree stage. Clocking them
earlier would move the buffers inward, because the paths after them keep only 11 to 13 ps
of hold at FF after repair. The endpoints are the same 269 in both runs. The worst is a
shift-mode path from ``cfg_rst_n`` to the ``u_cfg`` request registers, which
``test_mode`` takes past the reset synchronizers. Why run 13 needed 1,220 buffers for
them against 852 was not analysed.

Registers fed from a register are almost all transfers from the weight registers
(``u_wgt_regs.*.entries``) into ``u_smooth.taps``, ``u_smooth.bias`` and ``u_lat.bias``,
with no logic between them. In run 13 the worst is -4.4 ps before repair, and the rest lie
within the 10 ps margin that the clock tree stage keeps for routing. They were left to the
repair.

Register skew
-------------

On run 12 the late end of the ``clk`` registers was 12 sequencer registers behind two
inferred clock gates on leaf net ``clknet_leaf_12_clk``, at 368 to 369 ps. The builder had
balanced that leaf with the rest, but the memory clock stage then hung six of the 14
memory clock buffers on it (``u_mbank2``, ``u_mbank3`` and both pins of both smoothing
register files), with their wires to rows below the macros, and the extra load made the
leaf and everything behind it late. The same database with the new clock tree stage, which
puts a buffer beside each feeding net and feeds at most two memories from one net, had
these registers at 292 ps after the tree, level with the rest.

Memory clocks
-------------

The macros were placed with their clock pins at the north end of their pin edges, in the
channels that the halos close to cells, so the buffer of each pin stood in the first row
below the macro, up to 87 um from the pin (``u_lat_in``), and the pins saw a slew of up to
172 ps. Every macro is now mirrored about the horizontal axis (``MX``, or ``R180`` for the
macros with their pins east), which brings the clock pin to the south end, next to the
rows. Each pin gets a buffer in the first row below it and a second beside the tree net
that feeds it, and that net is chosen by its arrival for 100 ps ahead of the mean register
arrival at SS.

``make clock-report`` on the routed layouts at SS:

===============================  ====================  ====================
figure                           run 12                run 13
===============================  ====================  ====================
``clk`` registers                283 to 369 ps         288 to 330 ps
``clk`` register skew            86.5 ps               41.6 ps
memory clock pins                264 to 400 ps         169 to 212 ps
register-file read setup         25 to 63 ps           104 to 119 ps
memory write setup, least        225 ps                296 ps
memory input hold at SS, least   110 ps                123 ps
===============================  ====================  ====================

Run 12's read and write slacks were taken with the same report paths in a session on its
routed database, before the clock report printed them.

Before and after
----------------

===============================  ===================  ===================
figure                           run 12               run 13
===============================  ===================  ===================
placed instances                 62,079               57,607
hold buffers                     8,320                4,046
cell area (sign-off)             10,140 um2           9,809 um2
setup at SS (sign-off)           +26.5 ps             +42.4 ps
hold, worst at FF (sign-off)     +6.0 ps              +9.5 ps
full-load power, cells, TT       22.606 mW            21.765 mW
idle power, cells, TT            1.193 mW (5.3%)      1.419 mW (6.5%)
SLVT share                       4.4%                 10.2%
global-route overflow            83                   127
===============================  ===================  ===================

Sign-off figures of run 13 are from ``signoff run signoff/fpn_merge.toml --only
logic,layout,decks,timing,goals`` on its layout; the whole run is in ``signoff.rst``. Power
is from ``make power-ratio``. Idle power rose by 0.23 mW. The 28 memory clock buffers sit
on the ungated clock, as the 14 of run 12 did, and drive the long wires to the pins, and
the clock network at idle went from 0.881 to 1.054 mW. Combinational leakage at idle went
from 0.046 to 0.097 mW with the larger SLVT share, which the setup repair after the new
tree chose. Both stay well inside the 15% limit.

Not done: the input-port class and the weight-register transfers were left to hold
buffers for the reasons above, and the scan reordering was judged on two run lengths only.
