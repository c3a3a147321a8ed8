Clock tree: root gates and memory clocks
========================================

The clock tree stage (``flow/cts.tcl``) was tried on one placed database (placed setup
+20.8 ps at SS with ideal clocks) in five forms before the first full route. Figures are
after the tree and its repair, estimated on placement, at both corners and in both modes.

========================================  ==========  =========  ============  ==========
form                                      setup SS    hold FF    hold buffers  cell area
========================================  ==========  =========  ============  ==========
memory pins on the nearest leaf net        +0.2 ps     +0.9 ps      6,509      15,647 um2
memory buffer, gates free to move         +22.3 ps    +10.0 ps      3,607      15,039 um2
root gates fixed, buffer at the pin       +15.3 ps     +0.9 ps      7,325      15,464 um2
root gates fixed, buffer below the macro   +2.3 ps    +10.0 ps      8,084      15,494 um2
root gates fixed, memory pins left on      +20.5 ps    +10.0 ps      5,628      15,214 um2
========================================  ==========  =========  ============  ==========

In the first form each memory clock pin was put on the nearest leaf net of its clock. That
net also fed the root gates, and the 14 pins of 25 fF gave it 196 fF and a slew of 140 ps at
the gates, so the clock reached the output registers at 522 ps against 146 ps at the
earliest registers. Every memory pin now gets a buffer of its own.

The tree builder moves the root gates towards their registers. The plan places them beside
the clock pin with their enable registers, because the gates are timed against the early
clock there, so they are now legalized beside the pin and fixed before the tree is built.
That costs hold buffers, because the ungated branch that feeds the inferred gates and the
memories near the north edge is then eight levels deep.

The memory pins lie on the pin edge of each macro, in the channels that the halos close to
cells, so the nearest row for a buffer is below the macro. For ``u_lat_in`` that is 84 um
from its clock pin, and the pin sees a slew of 172 ps at SS (hold at its inputs -119 ps
before repair). A choice of the feeding net by its arrival, aimed 80 ps ahead of the mean
register latency of 295 ps, did not help (8,130 hold buffers, setup +10.6 ps), because the
wire to the pin, not the feeding net, sets the memory's latency.

Leaving the memory pins on the tree gave the fewest hold buffers with fixed gates, but a
slew of 116 ps at the memory pins and no control over where the memories sit in the tree.
The stage keeps the plan's form: fixed root gates and a buffer for each memory pin, fed from
the earliest tree net within 40 um of the buffer. Its slew at ``u_lat_in`` is open (see
``signoff.rst``).

On the routed layout of run 10, ``make clock-report`` read the memory clock pins at 289 to
357 ps at SS (340 ps on average) against 291 to 339 ps (301 ps on average) at the registers.
The memories are therefore not clocked ahead of the registers as the stage means them to
be: the nets within 40 um that feed their buffers lie about as deep in the tree as the
registers' leaves. Timing met with this, and the arrival was not tuned further.

Run 13 made the stage's intent hold: the macros are mirrored so that their clock pins lie
next to the rows, and the memories are clocked about 100 ps ahead of the registers
(``closure.rst``).
