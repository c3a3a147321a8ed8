Interface of fpn_merge
======================

fpn_merge has four AXI4-Stream ports on ``clk``, a register port on ``cfg_clk``, and the test ports. All values are listed here as they are seen at the pins. Bit 0 is the least significant bit of every field, and byte ``b`` of a word is bits ``8b+7`` to ``8b``. ``LANES`` is 4 in the delivered macro; where a format depends on it, the rule is given for both legal values (2 and 4), and ``G = 64 / LANES`` is the number of output groups.

Ports
-----

======================  =====  ======  ============  ==========================================
port                    dir    width   clock         function
======================  =====  ======  ============  ==========================================
``clk``                 in     1                     core clock, 889 ps
``rst_n``               in     1       async         core reset, active low
``cfg_clk``             in     1                     register port clock, 4.0 ns
``cfg_rst_n``           in     1       async         register port reset, active low
``feat_tdata``          in     128     ``clk``       feature row words
``feat_tvalid``         in     1       ``clk``
``feat_tready``         out    1       ``clk``
``feat_tlast``          in     1       ``clk``       last word of a feature row
``skip_tdata``          in     64      ``clk``       coarse merged row words
``skip_tvalid``         in     1       ``clk``
``skip_tready``         out    1       ``clk``
``skip_tlast``          in     1       ``clk``       last word of a coarse row
``wgt_tdata``           in     64      ``clk``       weight words
``wgt_tvalid``          in     1       ``clk``
``wgt_tready``          out    1       ``clk``
``wgt_tlast``           in     1       ``clk``       last word of a row slot
``out_tdata``           out    64      ``clk``       merged and smoothed words
``out_tvalid``          out    1       ``clk``
``out_tready``          in     1       ``clk``
``out_tlast``           out    1       ``clk``       last word of a row
``out_tdest``           out    1       ``clk``       0 merged word, 1 smoothed word
``cfg_req``             in     1       ``cfg_clk``   request
``cfg_we``              in     1       ``cfg_clk``   1 write, 0 read
``cfg_addr``            in     8       ``cfg_clk``   byte address
``cfg_wdata``           in     32      ``cfg_clk``   write data
``cfg_ack``             out    1       ``cfg_clk``   acknowledge, one cycle
``cfg_rdata``           out    32      ``cfg_clk``   read data, valid with ``cfg_ack``
``test_mode``           in     1       static        0 in functional mode
``scan_en``             in     1                     scan shift enable
``scan_in``             in     12                    scan chain inputs
``scan_out``            out    12                    scan chain outputs
======================  =====  ======  ============  ==========================================

Every stream follows AXI4-Stream: a word is transferred at a rising edge of ``clk`` at which both TVALID and TREADY are 1. The engine never makes its TREADY depend on TVALID in the same cycle, and once it raises ``out_tvalid`` it holds the word until it is taken. The receiver of the output stream may hold ``out_tready`` low for any time.

While a level runs, each input stream may take up to three words beyond the level's own, which wait in its input buffer for the next level that reads the stream. While no level runs, every TREADY is 0. A reset of ``clk`` discards the waiting words.

Levels
------

One start runs one pyramid level. A level has an image of ``WIDTH`` columns and ``HEIGHT`` rows, ``CHANNELS`` input channels, and is cut into ``STRIPS`` column strips. Strip ``k`` holds the 32 fine columns ``30k-2`` to ``30k+29`` (local columns 0 to 31) and produces smoothed output for local columns 1 to 30 (global ``30k-1`` to ``30k+28``). Software sets ``STRIPS`` to ``ceil((WIDTH + 1) / 30)``. A column is outside the image when it is below 0 or not below ``WIDTH``; a row is outside when it is below 0 or not below ``HEIGHT``. Other values of ``STRIPS`` are legal and give the output that the model gives for them.

The rows of a level are processed strip by strip, row by row, from top to bottom. Each input stream carries its data for the level in exactly this order, and the output carries its rows in the same order.

Function
--------

Every value below is exact integer arithmetic. ``wrap32`` keeps the low 32 bits as a signed number, and ``sat8`` clamps to -128 to 127. The requantizer of a 32-bit sum ``x`` with scale ``m`` (unsigned 16 bits) and shift ``s`` (0 to 31) is

``rq(x, m, s) = sat8((x * m + r) >>> s)``, with ``r = 2^(s-1)`` for ``s`` of 1 or more and ``r = 0`` for ``s = 0``,

where ``x * m`` is the full 48-bit signed product and ``>>>`` is an arithmetic shift.

For output channel ``o``, fine row ``y`` and fine column ``x`` of a strip:

- lateral sum ``L = wrap32(bias_lat[o] + sum over i < CHANNELS of w_lat[o][i] * f[y][x][i])``;
- coarse term ``C = wrap32((c[y/2][x/2][o] * cscale[o]) << CSHIFT)`` when ``COARSE_EN`` is 1, else 0, with ``/`` rounding toward minus infinity and ``c`` the signed coarse byte;
- merged value ``M[y][x][o] = rq(wrap32(L + C), scale_lat[o], shift_lat[o])`` inside the image and 0 outside it.

The smoothed value of output channel ``o`` at an image position is

``S = wrap32(bias_sm[o] + sum over c < 64, dy, dx in {-1, 0, 1} of w_sm[o][c][dy+1][dx+1] * M[y+dy][x+dx][c])``

with ``M`` taken as 0 at rows outside the image, and the output is ``rq(S, scale_sm[o], shift_sm[o])`` inside the image and 0 outside it. All smoothing inputs of local columns 1 to 30 lie inside the strip, so the strips are independent. The reference model ``model/fpn_model.py`` computes every bit of every stream.

Feature stream
--------------

A feature row is the 32 pixels of one strip row, pixel 0 first. A pixel takes ``P = ceil(CHANNELS / 16)`` words. Word ``w`` of a pixel holds channels ``16w`` to ``16w+15``, channel ``16w+j`` in byte ``j``; bytes at channels ``CHANNELS`` and above are ignored. A row is ``32 * P`` words and ``feat_tlast`` is 1 on its last word. Pixels of columns outside the image may hold any value. A level takes ``STRIPS * HEIGHT`` rows.

Bank layout
-----------

Merged rows, coarse rows and output words share one layout. A word holds ``LANES`` channels of ``K = 8 / LANES`` neighbouring columns. Words are numbered group first: word ``n = g * (C / K) + q`` of a row of ``C`` columns holds channels ``LANES*g`` to ``LANES*g + LANES - 1`` of columns ``K*q`` to ``K*q + K - 1``, and channel ``LANES*g + l`` of column ``K*q + p`` is in byte ``LANES*p + l``. At 4 lanes a word holds 4 channels of 2 columns, and a 32-column row is 256 words.

Skip stream
-----------

With ``COARSE_EN`` at 1, strip ``k`` needs coarse columns ``15k-1`` to ``15k+14`` (local coarse columns 0 to 15) of coarse rows 0 to ``ceil(HEIGHT/2) - 1``. A coarse row is sent as 128 words in the bank layout with ``C = 16``, and ``skip_tlast`` is 1 on word 127. A level takes ``STRIPS * ceil(HEIGHT/2)`` coarse rows, strip by strip. Coarse columns outside the coarse image may hold any value, because they serve only fine columns outside the image. With ``COARSE_EN`` at 0 the stream is not read.

Weight stream
-------------

The weight stream carries the parameters of every row slot in the order in which the engine uses them, and repeats them for every row slot of the level. Words have no type tag: the engine takes them by position, so a missing or extra word shifts every later word. ``wgt_tlast`` is 1 on the last word of each row slot.

A level has ``N = STRIPS * HEIGHT + 2`` row slots, numbered ``i = 0`` to ``N-1``. The lateral array is active in slots ``i < N - 2`` (slot ``i`` computes the ``i``-th row of the level) and the smoothing array in slots ``i >= 2`` (slot ``i`` smooths the row of slot ``i-2``). A row slot has ``64 * G + 8`` step slots ``j``. For every ``j`` in increasing order, the words of step slot ``j`` are, in this order:

1. lateral group header of group ``g = j / 64``, when the lateral is active, ``j < 64 * G`` and ``j mod 64 = 0``: ``BIAS`` words, ``SCALE``, ``CSCALE``, ``SHIFT``;
2. one lateral step word for step ``k = j mod 64`` of group ``g``, when the lateral is active, ``j < 64 * G`` and ``k < CHANNELS / 2``;
3. smoothing group header of group ``g = (j - 2) / 64``, when the smoothing is active, ``2 <= j < 64 * G + 2`` and ``(j - 2) mod 64 = 0``: ``BIAS`` words, ``SCALE``, ``SHIFT``;
4. the smoothing step words for input channel ``c = (j - 2) mod 64`` of group ``g``, when the smoothing is active and ``2 <= j < 64 * G + 2``.

A row slot whose arrays are both idle carries no words and has no ``wgt_tlast``.

==========  ========================================================================================
word        content, for lane ``l`` (output channel ``o = LANES*g + l``)
==========  ========================================================================================
BIAS        32-bit bias in bits ``32h+31:32h`` of bias word ``l / 2``, ``h = l mod 2``; ``LANES/2`` words
SCALE       unsigned 16-bit scale in bits ``16l+15:16l``; at 2 lanes bits 63:32 are ignored
CSCALE      unsigned 16-bit coarse scale in bits ``16l+15:16l``; at 2 lanes bits 63:32 are ignored
SHIFT       shift ``s`` in bits ``8l+4:8l``; bits ``8l+7:8l+5`` and bits ``63:8*LANES`` are ignored
lateral     ``w_lat[o][2k+i]`` in byte ``2l + i``, ``i`` = 0, 1; unused bytes ignored
smoothing   ``ceil(9 * LANES / 8)`` words; tap byte ``t = 9l + 3*(dy+1) + (dx+1)`` holds ``w_sm[o][c][dy+1][dx+1]`` in byte ``t mod 8`` of word ``t / 8``; unused bytes ignored
==========  ========================================================================================

At 4 lanes a row slot with both arrays active and 128 channels carries ``16 * (5 + 64 + 4 + 5 * 64) = 6288`` words. The engine holds ``wgt_tready`` low while the registers that the next word goes to are in use, so a deviation from this order holds the stream or corrupts weights, and never shifts the schedule.

Output stream
-------------

The engine writes two kinds of row, told apart by ``out_tdest``.

A merged row (``out_tdest`` = 0) is the 32 columns of one strip row in the bank layout with ``C = 32``, 256 words, with ``out_tlast`` on the last word. Columns outside the image are 0.

A smoothed row (``out_tdest`` = 1) holds local columns 1 to 30 of one strip row, in ``G`` groups of ``ceil(30 / (8/LANES))`` words. At 4 lanes word ``q`` of a group holds columns ``2q + 1`` and ``2q + 2`` (15 words a group, 240 a row); at 2 lanes word ``q`` holds columns ``4q + 1`` to ``4q + 4`` (8 words a group), and the bytes of columns 31 and 32 are 0. Channel ``LANES*g + l`` of the ``p``-th column of a word is in byte ``LANES*p + l``. Columns outside the image, including global column -1 of strip 0, are sent as 0, and the receiver discards them. ``out_tlast`` is 1 on the last word of the row.

Merged rows leave in the order of their row slots, and smoothed rows in the same order, two slots later. How merged and smoothed words interleave follows from the schedule and must not be relied on: a receiver sorts them by ``out_tdest``. A level ends with ``STRIPS * HEIGHT`` rows of each kind.

Register port
-------------

A request is taken at the first rising edge of ``cfg_clk`` at which ``cfg_req`` is 1 and ``cfg_ack`` is 0. ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` are sampled at that edge. ``cfg_ack`` is then 1 for exactly one cycle, and ``cfg_rdata`` holds the read data during that cycle (0 after a write). A master that keeps ``cfg_req`` at 1 through the acknowledge cycle makes a new request, taken at the next edge. Addresses that are not listed read as 0 and ignore writes, and so do the bits of a listed register outside its fields.

==========  ==========  ======  ==============================================================================================================================
address     name        reset   fields
==========  ==========  ======  ==============================================================================================================================
0x00        CTRL        0       W: bit 0 START; reads 0
0x04        STATUS      0       R: bit 0 BUSY, bit 1 DONE, bit 2 FEAT_ERR, bit 3 SKIP_ERR, bit 4 WGT_ERR, bit 5 MERGE_SAT, bit 6 SMOOTH_SAT; W: 1 to bit 1 clears DONE
0x08        CHANNELS    128     R/W: bits 7:0, even, 2 to 128
0x0C        HEIGHT      1       R/W: bits 11:0, 1 to 4095
0x10        WIDTH       1       R/W: bits 11:0, 1 to 4095
0x14        STRIPS      1       R/W: bits 7:0, 1 to 255
0x18        COARSE      0       R/W: bit 0 COARSE_EN, bits 12:8 CSHIFT
0x1C        INFO        LANES   R: bits 3:0 LANES
==========  ==========  ======  ==============================================================================================================================

Writing 1 to START while BUSY is 0 launches a level with the values of CHANNELS, HEIGHT, WIDTH, STRIPS and COARSE at that write; BUSY reads 1 from the acknowledge on. A START while BUSY is 1 is ignored. Parameter writes are always taken and take effect at the next start. BUSY falls and DONE is set at one ``cfg_clk`` edge once the last output word of the level has been taken and the last row slot has run through its idle step slots. That edge comes at most 152 ``clk`` cycles (150 at 2 lanes, both measured on the workload case) plus 4 ``cfg_clk`` cycles after the last output word is taken. DONE stays set until it is cleared or ``cfg_rst_n`` is asserted. A write of 1 to STATUS bit 1 that meets the setting of DONE in the same cycle leaves DONE set. FEAT_ERR, SKIP_ERR and WGT_ERR are set when a TLAST does not fall on the last word of a row or row slot, or falls inside one. The streams are taken by position, so a misplaced TLAST sets its stream's flag and changes no data. A flag belongs to the level whose word it is, also for a word taken before that level's START, and is set by the time that level sets DONE. The next START clears the three flags, and a STATUS read taken at the fourth ``cfg_clk`` edge after the START, or later, no longer shows those of the previous level. MERGE_SAT and SMOOTH_SAT give the outcome of the last level that set DONE. MERGE_SAT is 1 when ``sat8`` clamped a merged value at a position inside the image, that is when ``(x * m + r) >>> s`` lay outside -128 to 127, and SMOOTH_SAT is 1 when it clamped a smoothed value inside the image. Positions outside the image never set a flag, whatever their requantizer computed: columns below 0 or not below ``WIDTH`` (global column -1 of strip 0 among them), the columns of surplus strips, and at 2 lanes the unused columns 31 and 32 of a smoothed row. Both flags are loaded in the ``cfg_clk`` cycle that sets DONE and hold their values until a later level sets DONE or ``cfg_rst_n`` is asserted, which returns them to 0. They are not cleared by a START or by a write to STATUS, and writes to bits 5 and 6 are ignored. Release 1.0 reads both bits as 0.

Values outside the listed ranges (CHANNELS odd, 0 or above 128, HEIGHT or WIDTH of 0, STRIPS of 0) are not supported, and the engine's behaviour with them is not defined. Any STRIPS from 1 to 255 is legal, including values that do not match WIDTH.

Resets
------

Both resets are asynchronous, active low, and released into their own clock through a two-stage synchronizer. The synchronized reset is asserted at the fall of its pin and released at the second edge of its clock after the rise. Where the rise falls close to an edge, that release and every count below that starts at the rise can come one edge later. While the synchronized ``rst_n`` is asserted, every TREADY and ``out_tvalid`` is 0 and the engine takes no word. While the synchronized ``cfg_rst_n`` is asserted, no request is taken and ``cfg_ack`` is 0. These outputs are gated with the synchronized reset, so they are 0 from the fall of the pin. After the release of ``rst_n`` no level is running, and the stream ports take nothing until a START has launched one. After the rise of ``cfg_rst_n`` the first request is taken at the fourth edge of ``cfg_clk``, and a request presented earlier waits until then.

A reset of ``clk`` alone abandons the level in flight. The words already taken from every stream and the words not yet taken by the output are discarded, and the streams must start again at the beginning of a level. The register side sees BUSY fall within 6 ``cfg_clk`` cycles of the release of ``rst_n``, FEAT_ERR, SKIP_ERR and WGT_ERR are cleared, and the parameter registers keep their values. DONE is never set while the synchronized ``rst_n`` is asserted, so the abandoned level does not set it. A START written while ``rst_n`` is asserted, or in the first two ``cfg_clk`` cycles after its rise, is ignored and BUSY stays 0. A START that the engine has not yet taken when ``rst_n`` is asserted is dropped with the level.

A reset of ``cfg_clk`` alone returns the registers to their reset values. BUSY of a launched level and the three error flags come from the ``clk`` side and are not cleared by it. A level already launched runs on to its end and its streams are not disturbed. BUSY reads 1 until the level ends, and DONE is then set, unless the level ends while the register side is in reset, from the fall of ``cfg_rst_n`` to the second ``cfg_clk`` edge after its rise. Such a level does not set DONE, its saturation flags are lost, and BUSY reads 0 after the release. A START that was written but not yet taken by the engine when ``cfg_rst_n`` is asserted is cancelled, and whether a START written within 4 ``clk`` cycles of the reset was taken is shown by BUSY.

Where requests meet
-------------------

=============================================  ==================================================================
case                                           outcome
=============================================  ==================================================================
START while BUSY                               ignored
parameter write while a level runs             stored; the running level keeps the values of its start
write to STATUS bit 1 as DONE is set           DONE stays set
STATUS read in the cycle that sets DONE        the read returns the values from before that edge: BUSY 1, DONE, MERGE_SAT and SMOOTH_SAT as the last level left them
START while DONE is set                        the level runs; DONE and both flags keep the previous level's values until this level sets DONE
START while ``rst_n`` is asserted              ignored, and so is a START in the first two ``cfg_clk`` cycles after the rise (BUSY stays 0); DONE and both flags are unchanged
``rst_n`` alone in mid-level                   the level is abandoned and does not set DONE, so DONE and both flags are unchanged
``rst_n`` alone across the end of a level      asserted more than one ``clk`` period (the bound of the paths from the pin) before the edge that would set DONE, DONE and both flags are unchanged; asserted after that edge, DONE is set with this level's flags; in between, either can occur
``cfg_rst_n`` alone in mid-level               the flags read 0 until the level ends, and DONE is then set with the whole level's flags, unless the register side is still in reset (next row)
``cfg_rst_n`` held across the end of a level   where the edge that would set DONE comes between the fall of ``cfg_rst_n`` and the second ``cfg_clk`` edge after its rise, DONE is not set, the level's flags are lost, and BUSY, DONE and both flags read 0 after the release
skip rows far ahead of the merge               a coarse row is held until its buffer half is free
feature row ahead of the lateral pass          held until the lateral pass of the row before has ended
output receiver stalls                         issue stops at a step slot boundary; no word is lost or reordered
weight word late                               issue waits at a step slot boundary; the fixed latencies hold
=============================================  ==================================================================
