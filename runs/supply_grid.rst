Supply grid against the DRC deck
================================

The first sign-off run (run 3) stopped its DRC part early, but the windows that it had
checked held 17,000 markers of rules that stock blocks do not break. All but a few lay in
the via stacks that join every M2 rail to the M9 straps:

=============  =======  =====================================================
rule           markers  where
=============  =======  =====================================================
V6.S.1-2-3     14,292   V6 cuts of a stack 34 nm apart (45 nm needed)
M7.W.2          1,401   M7 pads of a stack as wide as the 0.8 um M9 strap
                        (640 nm at most)
V8.S.1-2        1,071   V8 cuts of a stack and of the M8 strap (57 nm needed)
M8.S.1            228   M8 pad of a stack 35 nm from the M8 strap
=============  =======  =====================================================

Each change was checked with the kit's KLayout deck on a GDS of the grid alone (taps, macros
and the grid, streamed as ``flow/gds.py`` does), clipped to the 30 x 30 um at the
south-west corner of the core, which holds rails, M8 and M9 straps and their stacks. The
deck takes about 7 minutes on that window.

==========================================================  =====================================
grid                                                        markers beyond stock rules
==========================================================  =====================================
as placed: M8 straps 40 nm off centre, default cut pitch    V6.S, V8.S, M8.S.1, M7.W.2 (run 3)
M8 straps centred, stack cut pitch 0.114 um, M9 0.8 um      M7.W.2: 432
M9 0.6 um                                                   M5.W.3: 864
M9 0.62 um                                                  none
==========================================================  =====================================

Clipping also cuts cells at the window edge, which leaves 16 markers of device layers
(ACTIVE, SDT, LIG, WELL) in every clip. These are not counted above.

At 0.6 um the M5 pads of the stacks end, on either side of the signal wires that cross
them, in stretches of an even multiple of the 24 nm minimum width, which M5.W.3 forbids.
At 0.62 um they do not. The width therefore depends on where the straps stand against the
M5 tracks, and the offset of the M9 straps must not change without a new check. Run 7 was
signed off with 0.6 um (``signoff.rst``); the 0.62 um grid has been checked on the clip
alone.
