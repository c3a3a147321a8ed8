Macro supply: register-file drop and strap edges
================================================

Run 10 passed the whole sign-off with a static drop of 2.97% on VDD, against the
specification's 3%. The sign-off's node voltages (``ir/VDD.voltage.csv``) put the whole of
it in the register files, and a draw of other DRC windows on the same layout found a rule
that the default draw had missed. Runs 11 and 12 moved macros in the floorplan to cure both.

Register files
--------------

The worst drop of each macro, in mV at the 0.7 V supply, from sign-off's ``ir`` group:

==================  =============  =============  =============  =============
macro               run 10 VDD     run 10 VSS     run 12 VDD     run 12 VSS
==================  =============  =============  =============  =============
``u_lat_psum0/1``   13.4           13.1           13.4           13.1
``u_smooth_psum0``  20.8           18.2           13.8           12.6
``u_skip``, banks   3.4 at most    3.4 at most    3.4 at most    3.4 at most
standard cells      3.6            5.1            6.2            3.7
==================  =============  =============  =============  =============

A register file is 8.36 um wide and its supply stripes are horizontal M4 rails, so only one
or two straps of each net cross it. Over ``u_lat_psum0/1`` a VSS strap crossed the middle
and two VDD straps crossed near both ends, by chance. Over ``u_smooth_psum0/1`` one strap of
each net crossed off centre, 2.1 and 1.5 um from its middle, so each rail was fed from one
point near one end. The floorplan now moves every column narrower than two strap pitches
east until its centre lies on a strap, which put a VDD strap over the middle of
``u_smooth_psum0/1`` (2.1 um east) and left ``u_lat_psum0/1`` in place. The worst drop fell
to 13.8 mV (1.97%), and the standard cells' own drop stays below 1%.

Strap edges
-----------

``signoff run --only drc --seed 3`` on run 10's GDS checked 59 other windows and failed::

  fail rule/M5.W.3: 16 of 'M5 horizontal width may not be an even integer multiple of its
  minimum width' at (136.10, 88.97) in fpn_merge, (136.10, 89.02) in fpn_merge, ...

A VDD strap at x = 136.08 um covered the west end of ``u_mbank3``'s M4 rails by 0.58 um, and
the grid cut each via stack at the rail's end to the overlap, whose M5 pad broke the rule.
No other macro had a strap across a rail end. The floorplan now also moves each column east
by sites until the ends of its rails lie at least 0.1 um from a strap's edge, which moved
``u_mbank1`` to ``u_mbank3`` by 0.81 um. The draw with the same seed passed on run 12. Run 10's ``SIGNOFF
PASS`` therefore stood on a layout with 16 markers outside the windows that its DRC drew.

Runs
----

=====  ==========================  ==========  ==========  ==========  ========  ======
run    floorplan                   setup SS    hold FF     worst IR    overflow  area
=====  ==========================  ==========  ==========  ==========  ========  ======
10     as packed                   +16.8 ps    +9.7 ps     2.97%       98        16,107
11     register files centred      +17.0 ps    +6.0 ps     not run     not kept  16,208
12     and rail ends clear         +20.2 ps    +4.6 ps     1.97%       83        16,076
=====  ==========================  ==========  ==========  ==========  ========  ======

Setup and hold are the flow's own extracted figures. Run 11's sign-off was stopped once the
strap-edge marker was understood, since its ``u_mbank3`` stood where run 10's did.
