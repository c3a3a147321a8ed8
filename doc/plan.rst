fpn_merge specification
=======================

fpn_merge is one top-down merge engine of the perception NPU. It is hardened flat as an ASAP7 hard macro and placed eight times at the NPU level, once per camera stream. It builds a 64-channel feature pyramid from coarse to fine, one level at a time, in column strips of 32 pixels that overlap by two. For every fine row it computes a 1x1 lateral convolution of the input row (up to 128 channels), adds the coarser merged row upsampled by nearest 2x, requantizes to INT8, and smooths the merged rows with a 3x3 convolution. Merged and smoothed rows leave on one output stream, told apart by TDEST. The merged rows of one level return later on the skip stream as the coarse input of the next finer level.

The ports, the register map, the stream formats and the arithmetic are defined in ``doc/interface.rst``. This document gives the structure, the schedule, the timing and the physical plan.

Units
-----

=================  ===============================================================================  ==================================
unit (instance)    function                                                                         storage
=================  ===============================================================================  ==================================
``feat_ingress``   feature input registers and skid buffer, writes the lateral input buffer         ``u_lat_in`` 256x128
``skip_ingress``   coarse row input registers and skid buffer, fills a free half of ``u_skip``      ``u_skip`` 256x64
``wgt_ingress``    weight input registers, parses the stream by position                            flops
``wgt_regs``       lateral and smoothing weight, bias, scale and shift registers                    flops
``lat_array``      4 lanes x 2 input channels of INT8 MACs, partial-sum read-modify-write           ``u_lat_psum0/1`` 64x64 1R1W
``merge_unit``     upsample, coarse scale and shift, add, requantize, bank write                    ``u_mbank0..3`` 256x64
``smooth_array``   circular window, 4 lanes x 9 taps of INT8 MACs, adder trees, read-modify-write   ``u_smooth_psum0/1`` 64x64 1R1W
``out_requant``    requantizes finished smoothing sums, packs output words
``out_egress``     32-word output FIFO with reservation, TDEST, TLAST, output register
``sequencer``      slot and step counters, bank rotation, interlocks, root clock gate enables
``cfg_regs``       register file on ``cfg_clk``, start and status handshakes
=================  ===============================================================================  ==================================

The SRAMs, the clock gates and the synchronizers stand behind the wrappers ``sram_256x128``, ``sram_256x64``, ``regfile_64x64``, ``clock_gate``, ``sync_2ff`` and ``reset_sync``. The kit's 64x64 register file has read and write ports of its own (``rclk``, ``raddr_in``, ``ren_in`` and ``wclk``, ``waddr_in``, ``wen_in``, ``wmask_in``); its shipped model has the ports of a single-port RAM, so the project keeps a behavioural model with the macro's pins in ``models/fakeregfile_64x64.v``.

``LANES`` sets the output lanes of both arrays and of both requantizers. It is a constant of the package ``fpn_pkg``, 2 or 4, and elaboration stops with an error for any other value, because 3 divides neither the 64 channels nor the 64-bit words. It was chosen at the first synthesis as the value that comes nearest 50,000 placed instances (``runs/``).

Arithmetic
----------

Activations and weights are signed INT8. Products are 16 bits, and sums and biases are INT32 and wrap. Requantization multiplies by an unsigned 16-bit scale to a 48-bit product, adds ``2^(s-1)``, shifts right arithmetically by ``s`` and saturates to INT8. The coarse byte is multiplied by its own 16-bit scale (25-bit signed product), shifted left by ``CSHIFT`` into 32 bits and added to the lateral sum before requantization. The reference model ``model/fpn_model.py`` defines every bit, and the RTL matches it exactly.

Data layout and loop order
--------------------------

A strip row of the lateral input is ``32 * ceil(CHANNELS/16)`` words of 128 bits, pixel first, and fills at most the 256 words of ``u_lat_in``. The merged banks, the skip buffer and the output share the bank layout of ``doc/interface.rst``: at 4 lanes a word holds 4 channels of 2 columns, group first, so one output group of the merge fills whole words and the 64-bit SRAMs need no write mask. A merged row is 256 words and fills one bank. A coarse row is 128 words and fills one half of ``u_skip``.

The strip origin ``30k-2`` is even, so the coarse window of every strip is exactly 16 columns (``15k-1`` to ``15k+14``) and fine column ``p`` of a strip reads coarse column ``p/2`` of its window. Column -1 of coarse strip 0 is outside the image and serves only fine columns -2 and -1, which are written as 0.

Both arrays loop output group (``G = 64 / LANES`` groups), then input step, then pixel, innermost. The lateral takes two input channels a step, so a group has ``CHANNELS/2`` steps; the smoothing takes one merged channel a step, 64 steps. A step sweeps the 32 pixels of the strip in 32 cycles while its weights stay in registers.

Partial sums of both arrays are INT32, ``LANES`` a pixel. The two 64x64 register files of an array hold ``LANES/2`` lanes each and are split into two halves of 32 entries. Group ``g`` accumulates in half ``g mod 2``: its first step writes bias plus products without a read, and every later step reads, adds and writes each pixel. During the first step of group ``g+1`` the read port is free, and the finished sums of group ``g`` are read from the other half, 32 cycles at ``LANES`` sums a cycle, into the merge unit (lateral) or the output requantizer (smoothing).

The smoothing window is circular. For each of the three rows it holds three column registers that are loaded in turn from the bank read data, one column a cycle, and a tap select driven by the pixel count sits ahead of the multipliers. No window stage is a bare shift register. Output pixel ``p`` of a step is computed in the cycle after column ``p+1`` has been loaded; columns -1 and 32 of the strip read as 0, and pixels 0 and 31 are computed and discarded.

Schedule
--------

Time is counted in row slots and, inside them, step slots of 32 cycles. A row slot has ``64*G + 8`` step slots (1,032 at 4 lanes). A level of ``STRIPS`` strips of ``HEIGHT`` rows has ``N = STRIPS * HEIGHT + 2`` row slots. Slot ``i < N-2`` runs the lateral pass of the ``i``-th row of the level, strip by strip; slot ``i >= 2`` runs the smoothing pass of the row of slot ``i-2``. The last two slots are the level's tail, and levels do not overlap, so every level runs with one set of parameters and weights.

==============================  ==================================  ==========================================
step slot ``j`` of a row slot   lateral array and merge             smoothing array and output requantizer
==============================  ==================================  ==========================================
0                               group 0 step 0; merge drains the    idle
                                last group of the previous row
1                               group 0 step 1                      idle
``64g+k``, ``k < CHANNELS/2``   group ``g`` step ``k``              (see next column)
``64g``, ``g >= 1``             merge drains group ``g-1``
``64g+2+c``, ``c < 64``                                             group ``g`` input channel ``c``
``64g+2``, ``g >= 1``                                               requantizer drains group ``g-1``
``64G`` to ``64G+1``            idle; lateral input buffer loads    last two smoothing steps
``64G+2``                       idle; lateral input buffer loads    requantizer drains group ``G-1``
``64G+3`` to ``64G+7``          idle; lateral input buffer loads    idle
==============================  ==================================  ==========================================

Lateral steps at ``k >= CHANNELS/2`` are idle, so groups, drains and banks keep the timing that they have at 128 channels. The last lateral group of a row drains in step slot 0 of the next row slot, which is also a slot of the same level (a tail slot after the last row). Merged row ``i`` is therefore complete about 45 cycles into slot ``i+1``, and the smoothing pass of slot ``i+1``, which reads the rows of slots ``i-2``, ``i-1`` and ``i``, starts at step slot 2, a fixed count later.

At 4 lanes a row slot is ``1032 * 32 = 33,024`` cycles for 30 new smoothed pixels. The lateral input buffer is single-port and read in every active step, so the next feature row is loaded after the last active lateral step of a row. At 128 channels its 256 words are whole 5 cycles after the eight gap step slots end, so step slot 0 of every row slot with a lateral pass, but the first of a level, is issued 5 cycles late. The row period is then 33,029 cycles (65,797 at 2 lanes), 1,101 cycles a pixel at 4 lanes against the specification's 1,120. At 126 channels and below the last lateral step comes at least a step slot earlier, and the period is exactly 33,024 cycles (65,792 at 2 lanes). These periods were measured on the workload case at both lane counts and at 128 and 126 channels, and the workload run of the testbench gives 1,101 cycles a smoothed pixel.

Banks
~~~~~

A slot counter runs on across strips and levels and is cleared only by ``rst_n``. The merge writes the row of slot ``n`` into bank ``n mod 4`` (its last group in slot ``n+1``). The smoothing pass of slot ``n`` reads banks ``(n-3) mod 4``, ``(n-2) mod 4`` and ``(n-1) mod 4`` at one address, one word a cycle from each, and a row outside the image (row -1 of a strip, or row ``HEIGHT``) is read as 0 without an access. The bank that the merge writes in slot ``n`` was last read by the smoothing pass of slot ``n-1``, which ended before slot ``n`` began, and no two units ever access one bank in one cycle. The image row decides only which rows read as 0, so any strip height works.

Skip buffer
~~~~~~~~~~~

``u_skip`` has two halves of 128 words, each with a full flag. Coarse rows alternate between the halves by a coarse-row counter that runs on across strips and levels. ``skip_ingress`` writes a row into its half only while the half's flag is clear, holds ``skip_tready`` low otherwise, and writes only in cycles in which the merge does not read ``u_skip``. A half is freed once the merge has drained the last group of the last fine row that uses it: fine row ``2c+1``, or fine row ``2c`` when it is the last row of the strip.

Issue and interlocks
~~~~~~~~~~~~~~~~~~~~

The arrays, the merge and the requantizers are fixed-latency pipelines without a stall. The sequencer issues a step slot only when every resource that it uses is ready, so back-pressure holds issue at a step slot boundary, never inside a pipeline. A step slot is issued when:

- its weight words (and the group header at a group's first step) are held in ``wgt_regs``;
- the output FIFO has room for every word it produces (16 merged words for a merge drain, 15 smoothed words for a requantizer drain), counting the room already reserved by issued step slots;
- for step slot 0 of a slot with a lateral pass: the whole feature row is in ``u_lat_in``, and with ``COARSE_EN`` its coarse row is in ``u_skip``.

Step slots 0, 1 and 2 of a row slot are issued as one, once everything that the three need is held, so that the smoothing start stays a fixed count after the last merged word under back-pressure and late weights. They need up to three lateral step words at once, so ``wgt_regs`` keeps a third lateral word register ahead of the shadow, and the idle current set is loaded before issue.

``wgt_regs`` holds, for each array, a current set in use and a shadow set being filled; each requantizer keeps its own copy of the finished group's scale and shift (and the merge its coarse scales), loaded when the group's drain starts, because by then the group registers already hold the next groups.

A level ends when its last slot has been issued, the pipelines are empty and the last output word has been taken.

Fixed-latency paths
-------------------

=============  ===================================  ===============================  =========
path           from                                 to                               bound
=============  ===================================  ===============================  =========
smoothing      merged-bank read address register    smoothing partial-sum write      8 cycles
merge          lateral partial-sum read address     merged-bank write                11 cycles
=============  ===================================  ===============================  =========

The RTL takes 6 cycles on the smoothing path: bank access and window load, tap select and products, adder tree (with the partial-sum read issued), accumulate, and the register-file write at the sixth edge. The partial-sum write address is the read address register delayed by exactly five registers, so the write of pixel ``p`` always follows its window read by the same count. The merge path takes 8 cycles for the last pixel of a bank word and 9 for the first: partial-sum and skip access, capture, coarse term (coarse byte times its scale, shifted), lateral plus coarse sum, two byte-wise halves of the 48-bit product, rounding add, and shift, saturation and packing into the bank word, which is written at the next edge. The last merged word of a row leaves the merge's write register 23 cycles before the start pulse of the smoothing pass that reads it. Every stage of both paths except the SRAM access uses at least 60% of the period after routing (533 ps at SS), and no register on them drives more than 24 loads after placement. A stage's use is its longest register-to-register path at SS over all registers of the stage, the delayed addresses and valids among them. Stages are counted from the read address register by register depth. A stage that ends at an SRAM's pins, or whose registers capture an SRAM's read data, holds the SRAM's setup or clock-to-output and counts as the SRAM access; it is reported and not judged. The stage that loads the read address register lies before the path and is reported only. The window bytes and the pipeline valid reach all 36 multipliers and thousands of flops, so they are copied in the RTL, one copy for each lane, in a stage that also does logic; the copies are scan flops and are kept through synthesis so that equivalence proves them. There is no global pipeline enable: each stage's registers take that stage's own valid.

The RTL carries assertions for both bounds and for the fixed count from the last merged word of a row to the start of the smoothing pass that reads it. They look back over the cycles of their path, and each is checked only where no reset falls within those cycles, because a reset cancels the operation in flight. The stage-by-stage use at SS is reported after routing by ``scripts/`` (see ``runs/``).

Clocks, resets and modes
------------------------

==============  ===========  ==================  ===================================================
clock           source       period              use
==============  ===========  ==================  ===================================================
``clk``         ``clk``      889 ps (1.125 GHz)  streams, arrays, sequencer, all SRAMs
``cfg_clk``     ``cfg_clk``  4.0 ns (250 MHz)    register port and configuration registers
==============  ===========  ==================  ===================================================

The clocks are asynchronous. ``rst_n`` and ``cfg_rst_n`` are asynchronous active-low resets. Each is released through a two-stage ``reset_sync`` in its own domain and, for the handshakes, through another in the other domain, so that a reset of either domain clears both ends of every handshake. Datapath registers have no reset; control registers take the synchronized reset synchronously, because no ASAP7 scan flop has an asynchronous reset. The reset synchronizers have an asynchronous reset, so they stay out of the scan chains and are bypassed when ``test_mode`` is 1. The two flops of each ``sync_2ff`` are scan flops, and each chain holds them next to each other, first stage then second.

A start crosses from ``cfg_clk`` to ``clk`` as a four-phase handshake on one synchronized request, with the run parameters held stable in launch registers from the START write until the engine has copied them. The engine returns one busy level through a synchronizer. STATUS.BUSY is the OR of the pending request, the synchronizer's output and its registered copy, so it has no gap between them. DONE is set when the copy is 1 and the output 0, but never while the synchronized ``rst_n`` is asserted in ``cfg_clk``, because the synchronizer and the copy can take that reset at different edges. After ``cfg_rst_n`` the register port takes no request until one ``cfg_clk`` edge after the synchronized reset is released, so that BUSY already shows a START that the engine took around the reset, even where the busy synchronizer resolves an edge late. The error flags cross as single sticky bits.

Saturation flags
~~~~~~~~~~~~~~~~

From release 1.1, STATUS.MERGE_SAT and STATUS.SMOOTH_SAT report whether a level clamped a value inside the image (``doc/interface.rst``). Each requantizer lane already forms ``above`` and ``below`` for ``sat8``, and the merge unit and the output requantizer each keep one sticky flag in ``clk`` (``u_merge.saturated`` and ``u_out_rq.saturated``). A flag is set by ``valid & in_image & (above | below)`` of any of its lanes, so positions that ``in_image`` forces to 0 never set it. It is cleared by ``level_start``. That edge passes the unit's root clock gate, which the sequencer opened with the start, whereas the parameter copy at launch comes while the gates are still closed after the previous level, so a clear there would be lost. The ``clk`` flags take no reset. A reset of ``clk`` in the last ``cfg_clk`` cycles of a level, after ``running`` has fallen and before DONE is set, would otherwise clear them under a DONE that is still set.

The flags cross into ``cfg_clk`` as part of the done handshake. ``u_cfg.merge_sat`` and ``u_cfg.smooth_sat`` copy them in the cycle that sets DONE, and only then, so DONE and the flags always belong to one level. At that edge the ``clk`` flags have been stable since before ``running`` fell, at least 190 ``clk`` cycles after the last requantization, so the copy is a qualified crossing, listed with its registers in ``signoff/fpn_merge_eco1.toml``, and needs no synchronizer of its own. The ``cfg_clk`` copies are cleared by ``cfg_rst_n`` alone.


==========  =====================  =================================  ==========================================
mode        SDC                    clocks                             case analysis
==========  =====================  =================================  ==========================================
``func``    constraints/func.sdc   ``clk`` 889 ps, ``cfg_clk`` 4 ns   ``test_mode`` = 0, ``scan_en`` = 0
``shift``   constraints/shift.sdc  both 10 ns                         ``test_mode`` = 1, ``scan_en`` = 1
==========  =====================  =================================  ==========================================

Full scan uses 12 chains (``scan_in[11:0]``, ``scan_out[11:0]``), declared in the RTL with the outputs tied low and stitched after global placement along bands of the core. A chain does not change clock domain without a lockup latch, and no chain ends on a synchronizer's first stage. Once the clock tree is built, each run of 32 neighbouring flops of a chain is put in order of falling clock arrival, so that a shift link within the run never captures later than it launches, and only the link from one run into the next may need hold repair. The order after the tree is written to ``scan_chains_cts.txt``.

Clock gating
~~~~~~~~~~~~

Every clock gate is a ``clock_gate`` wrapper around the kit's ICG with ``test_mode`` on its test enable. Each ``clk`` unit but the sequencer has one gate near the root of the tree (nine in all, ``u_cg_feat_in`` to ``u_cg_out``), and synthesis infers finer gates below them. A root gate's enable is computed one cycle ahead by the sequencer and registered in a flop placed beside the gate, because the gate is timed against the early clock near the root. Every root enable is forced to 1 while the synchronized reset is asserted, so that the synchronous reset reaches every control register at power-up; the reset is held for at least two ``clk`` edges after release of the raw reset by the synchronizer.

With no level running the sequencer closes all nine root gates, three cycles after the level's last word so that the input registers settle, so the idle power (clocks running, no valid input) is the clock tree up to the gates, the sequencer, the register side and leakage.

Clock tree
~~~~~~~~~~

The tree is built after placement with LVT buffers (``BUFx4`` to ``BUFx12f``, a ``BUFx16f`` at the root) on M5 wires and a skew target of 30 ps. The root gates and their enable registers are placed in a row beside the ``clk`` pin and fixed before the tree is built. The memory clock pins are taken off the tree while it is built, because the builder would give the memories a tree of their own. Each then gets a buffer in the first row below its pin and a second buffer beside the tree net that feeds it, so that the long wire between them loads no register branch, and no tree net feeds more than two memories. The feeding net is chosen by its arrival so that the memories are clocked 100 ps ahead of the mean register arrival at SS, and is taken a level up while a pin is still later than that. The early memory clock covers most of the 50 ps hold that the memories ask at their inputs, and gives the register-file read paths, the tightest SRAM paths, the same time; writes into the memories have over 250 ps of setup to spare.

The routed tree is held to two budgets at SS, measured by ``make clock-report``. The insertion delay at every register and memory clock pin must stay below half the period (444 ps for ``clk``), because the 5% derate on the unshared part of the tree grows with it and the NPU's tree must match it at the macro's ports. The skew between the registers of one clock must stay below 10% of the period (89 ps for ``clk``), because skew beyond that is taken from the stages that must use 60% of the period. Memory clock pins are judged on insertion delay only, since their arrival is set by the buffer and its feeding net.

Ports and budgets
-----------------

=============================  ========  =============  ===================================
interface                      edge      pins           budget (``func``)
=============================  ========  =============  ===================================
``feat_``, ``skip_``           west      198            400 ps in, 445 ps out
``out_``                       east      68             400 ps in, 445 ps out
``wgt_``                       south     67             490 ps in, 445 ps out
``cfg_``                       south     75             1.6 ns each way on ``cfg_clk``
clocks, test                   south     28             stream budgets; 4.0 ns in ``shift``
``rst_n``, ``cfg_rst_n``       south     2              paths within one ``clk`` period, ``cfg_rst_n`` into ``cfg_clk`` within 4.0 ns; 4.0 ns in ``shift``
=============================  ========  =============  ===================================

The reset bounds are those of release 1.5 (``constraints/func_eco2.sdc``). Releases 1.0 to 1.4 bound every path from ``cfg_rst_n`` at 4.0 ns (``constraints/func.sdc`` and the grade's ``constraints/func_1250.sdc``).

Every stream input is captured in a flop with no logic ahead of it, and every output leaves a flop, because 400 to 490 ps of input delay leaves about 460 ps for a path that must also carry the clock latency and setup. The exceptions are ``out_tready`` and the handshake outputs under reset. A receiver can take a word in any cycle, so ``out_tready`` drives the load select of the output register through one or two gates, timed from its 400 ps arrival. ``feat_tready``, ``skip_tready``, ``wgt_tready`` and ``out_tvalid`` are the AND of their flop and the inverted synchronized ``rst_n``, and ``cfg_ack`` the AND of its flop and the inverted synchronized ``cfg_rst_n``, so that they are 0 from the assertion of the synchronized reset, which asserts at the fall of the pin. The gates take each synchronizer's output ahead of its test bypass, so that no path in the functional mode leads from a reset pin past its synchronizer, even where synthesis builds the bypass mux with a term from the pin. Each gate lies on its port's output path, which keeps its budget (445 ps, and 1.6 ns for ``cfg_ack``). Input ports are driven by ``BUFx4_ASAP7_75t_R`` and outputs see 10 fF.

Floorplan
---------

The outline is a rectangle 1.6 times as wide as high at 53% starting utilization, fixed at RTL freeze from the synthesized area. The ten macros take 5,852 um2: 1,404.5 for ``u_lat_in`` (16.72 x 84 um), 702.2 each for ``u_skip`` and the four banks (16.72 x 42 um), and 234.1 each for the four register files (8.36 x 28 um). The plan assumed about 6,500 um2 of standard cells; the frozen RTL synthesizes to 8,054 um2, 13,906 um2 with the macros, so the core is ``sqrt(13,906 / 0.53 * 1.6)`` = 204.876 um wide (rounded to the 54 nm site) and 127.98 um high (rounded to the 270 nm row), and with a margin of 1.08 um on each side the die is 207.036 x 130.140 um, 26,943.7 um2.

The data flow runs west to east. The macros stand in one row along the north edge, flush with it, so that the south part of the core holds one connected block of logic that the south pins reach directly.

====  ================================================  ===========================================
pos.  macros, west to east                              logic below and beside
====  ================================================  ===========================================
1     ``u_lat_in``, 18 um in from the west edge         feature and skip ingress west of it
2     ``u_lat_psum0/1``, stacked                         lateral array
3     ``u_skip``                                        skip ingress, merge unit
4     ``u_mbank0..3``, two facing pairs                 smoothing window and array
5     ``u_smooth_psum0/1``, stacked                      adder trees, output requantizer
6                                                       output FIFO at the east edge
====  ================================================  ===========================================

The SRAM pins are on one vertical edge on M4, so each macro is mirrored about the vertical axis to face the logic that uses it, and facing pairs share one pin channel. Every macro is also mirrored about the horizontal axis (``MX`` with the pins west, ``R180`` with them east), which brings its clock pin to the south end of the pin edge, next to the rows, where its clock buffer stands. The weight registers and the sequencer sit at the south centre, between the south pins and both arrays. Macros keep a halo that leaves no standard-cell row narrower than the tap distance of 30 um.

Power grid
----------

The standard-cell rails are on M1 and M2, and the only other supply metal is a mesh on M8 and M9 joined to the rails by via stacks, with the block's supply pins on M9. M3 to M7 carry signals alone. Over the macros, M9 straps at a pitch below 8.36 um reach the macros' M4 supply stripes through via stacks. Each register-file column is centred on a strap, so that a strap of one net feeds its stripes in the middle and two of the other net feed them near both ends; fed from one strap off centre, a register file dropped half as much again. Every macro is placed with the ends of its stripes at least 0.1 um clear of a strap's edge, because a strap that covers a stripe's end gets a via stack cut to the overlap, whose M5 pad can break M5.W.3.

Static IR drop is at most 3% of the supply on each rail. The macros are taken at 4 mW for each 256x64, 6 mW for the 256x128 and 3 mW for each 64x64, 38 mW together for the five 256x64, the 256x128 and the four 64x64. Because the block is one level, the whole 3% belongs to it; at the NPU level the parent grid has its own share.

Timing corners and Vt
---------------------

Setup is met at SS (0.63 V, 100 C) with 5% OCV and 27 ps of uncertainty; hold is met at SS and FF with 8 ps. The SRAM views are typical-only and are derated by 10%. Synthesis maps to LVT; SLVT is at most 25% of the cells and is used only on paths that need it; RVT serves leakage recovery and hold buffers. Idle power, with clocks running and no valid input, is at most 15% of full-load standard-cell power at TT, 0.7 V, 25 C.

Changes after release 1.0
-------------------------

Release 1.0 is the block as signed off on run 13, and its RTL stays as it was released, so that ``make`` rebuilds its database exactly. A later change of the function is made as an ECO: its RTL and testbench changes are patches in ``eco/`` that ``make`` applies to a copy, the patched copy is synthesized for the equivalence proof, and a script makes the change on the routed database of release 1.0. Each ECO has its own sign-off configuration with the same limits, a ``[frozen]`` table and its own goals.

=======  ==================================================================================  ======================================
release  change                                                                              made by
=======  ==================================================================================  ======================================
1.0.1    testbench runs shortened for the gate-level time-out; design and layout unchanged   testbench only
1.1      STATUS bits 5 and 6, MERGE_SAT and SMOOTH_SAT (ECO 1)                               ``eco/eco1_rtl.patch``, ``flow/eco1.tcl``
1.2      speed grade at 1.25 GHz, release 1.1 built again with ``clk`` at 800 ps             ``grade/grade_1250.mk``, ``flow/grade_1250.mk``
1.3      power recovery, release 1.1 built again at 889 ps with the standard-cell power cut    ``lp/lp.mk``, ``flow/lp.mk``
=======  ==================================================================================  ======================================

ECO 1 adds four flops and the gates that set them. No cell of release 1.0 moves, and the pins, their order and the outline stay. The new ``clk`` flags are clocked from leaf nets of their units' root gates, the ``cfg_clk`` copies from a leaf net at ``u_cfg``, and all four are scan flops stitched into the existing chains. The fixed-latency paths are unchanged apart from the extra loads of the requantizer saturation logic, and keep their fanout and stage rules.


Speed grade at 1.25 GHz
-----------------------

The NPU's faster bin runs its core clock at 1.25 GHz. Its engine, release 1.2, is the function of release 1.1 implemented again at an 800 ps ``clk`` period as a drop-in for the same slot. The outline, the pins (names, edges, layers, positions and order), the macro set and the supply pins are those of release 1.1, and the hand-off views keep the cell name ``fpn_merge``. The NPU's floorplan and top-level routing stay as they are. A faster clock needs its own synthesis, placement and clock tree, and the grade is therefore a whole implementation rather than an ECO. Its source is the patched copy of release 1.1 (the locked RTL with ``eco/eco1_rtl.patch``), taken unchanged. Releases 1.0 and 1.1 stay buildable and signed off as they are.

=======================  ================================================================
item                     grade
=======================  ================================================================
configuration            ``fpn_merge_1250`` in ``signoff/fpn_merge_1250.toml``
limits                   ``signoff/fpn_merge_1250.limits.toml``, locked
settings                 ``flow/grade_1250.mk``
make targets             ``grade/grade_1250.mk`` (``grade-synth`` to ``grade-views``)
functional constraints   ``constraints/func_1250.sdc``
build folder             ``build/fpn_merge_1250``
=======================  ================================================================

``scripts/grade_sdc.py`` writes ``constraints/func_1250.sdc`` from ``constraints/func.sdc``. The ``clk`` period, the ``rst_n`` release bound and the bounds of both crossing directions take 800 ps, and every other line stays as it is. ``make grade-sdc-check`` fails when the committed file differs from the script's output. The ``shift`` mode keeps ``constraints/shift.sdc``.

The grade's limits are the specification's with the changes below, and they are locked as the release's are. The period is the grade's target and is never raised. A grade that misses 800 ps is listed as open with its worst slack at 800 ps and is not signed off.

========================================  ===================================  =========================================
limit                                     release 1.1                          grade
========================================  ===================================  =========================================
``clk`` period in ``func``                889 ps                               800 ps
macro power for the IR drop               4, 6 and 3 mW                        4.44, 6.67 and 3.33 mW
port registers' clock arrival             within 44.5 ps of the mean           within 40 ps
clock tree at SS                          insertion below 444 ps,              insertion below 400 ps,
                                          register skew below 89 ps            register skew below 80 ps
stage use on the fixed-latency paths      at least 533 ps                      at least 480 ps
========================================  ===================================  =========================================

Every other limit is unchanged. Among them are the ``cfg_clk`` and ``shift`` periods, the uncertainties of 27 and 8 ps, the port budgets in ps, the outline and its die area, 3% static IR drop, 25% SLVT, 15% idle power, 24 loads, the latency bounds of 8 and 11 cycles and 1,120 cycles a pixel.

Setup budget
~~~~~~~~~~~~

Moving ``clk`` from 889 to 800 ps takes 89 ps from every path, because the setup uncertainty (27 ps), the setup times and the OCV derates (5%, and 10% on the typical-only memory views) do not shrink with the period. Every endpoint with less than 89 ps of setup slack in release 1.1 fails at 800 ps as it stands and needs the difference back. The worst routed path of release 1.1 had +35.7 ps at SS, so it needs 53 ps.

The endpoints in scope were counted before the grade's first run, on the routed SS layout of release 1.1, with ``make slack-scope SCOPE_SLACK=89`` on release 1.1's build. The count stands in ``runs/grade_1250.rst``.

=====================================  =========
path class (endpoint)                  endpoints
=====================================  =========
merge requantizer products             70
output requantizer products            60
smoothing products                     23
smoothing adder tree                   18
other                                  40
total                                  211
=====================================  =========

The worst paths of these endpoints hold 1,642 cells, of which 738 are LVT, 333 RVT and 571 SLVT. With every one of them at SLVT the block stays well within the 25% limit:

============================================  ==========  =========
SLVT cells                                    cells       share
============================================  ==========  =========
release 1.1                                   5,905       10.2%
release 1.1 with every path cell at SLVT      6,976       12.1%
============================================  ==========  =========

Shares are of release 1.1's 57,684 cells. Speed is taken from threshold voltage before area, because a Vt swap costs no area in an outline that is not reopened. Upsizing and restructuring are spent only on paths that still fail after the swap. SLVT stays at most 25% of the cells in every netlist of the flow.

Ports
~~~~~

The port budgets keep their values in ps, because the fabric and the wires outside the macro do not shrink with the clock. Counted from the mean ``clk`` register arrival and less the 27 ps uncertainty, they leave the macro these times:

=======================  ======  =========================  ===============================================
port                     budget  left in the macro          used for
=======================  ======  =========================  ===============================================
feature and skip inputs  400 ps  800 - 400 - 27 = 373 ps    wire and the capture flop's setup
weight inputs            490 ps  800 - 490 - 27 = 283 ps    wire and the capture flop's setup
outputs                  445 ps  800 - 445 - 27 = 328 ps    clock-to-output, port buffer and wire
=======================  ======  =========================  ===============================================

The port flops stay at their edges as in release 1.1. Their clock must arrive within 40 ps of the mean register arrival (5% of the period), which the sign-off holds. The register port keeps 1.6 ns each way on ``cfg_clk``.

Memories
~~~~~~~~

The memories stay clocked ahead of the registers. In the grade their lead on the mean ``clk`` register arrival is a target of the clock tree with a tolerance, 100 +- 15 ps at SS (``MEMORY_CLOCK_LEAD_TOLERANCE`` in ``flow/grade_1250.mk``). The tree builder gives a memory that comes out early a weaker buffer at its clock pin. The clock report lists the lead of every memory clock pin and fails one outside the tolerance. In release 1.1 a memory led the latest register by 76 ps at least and the earliest by 161 ps at most (91.0 to 133.9 ps on the mean), which the write stages cannot afford at 800 ps.

The budgets rest on the typical-only SRAM views with their 10% derate and are estimates.

================  ============  ===============
SRAM figure       typical view  with 10% derate
================  ============  ===============
clock-to-output   218 ps        240 ps
setup             50 ps         55 ps
================  ============  ===============

A write stage is budgeted at the longest lead, 115 ps, and keeps 800 - 115 - 55 - 27 = 603 ps. Less the launching flop's clock-to-output and the OCV on the unshared clock path, about 540 ps remain for logic and wire. A read stage is budgeted at the shortest lead, 85 ps, and keeps 800 + 85 - 240 - 27 = 618 ps less the capture flop's setup.

Clock tree and fixed-latency paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock report holds the routed tree at SS to the same shares of the period as in release 1.1. The insertion delay at every register and memory clock pin must stay below 400 ps (half the period), and the skew between the ``clk`` registers below 80 ps (a tenth). The stage report judges every stage of both fixed-latency paths against 60% of the period, 480 ps. No register on the paths may drive more than 24 loads, and the RTL keeps 6 cycles on the smoothing path and 9 on the merge, within the bounds of 8 and 11. Hold is met at SS and FF with 8 ps as before, and the scan chains are ordered again on the grade's own tree.

The grade is built from release 1.1's RTL unchanged. An RTL change for it needs a routed path report that shows a stage which no layout fix closes. Such a change is a patch of its own on the patched copy, passes the same testbench and gets its own design review. It is held to the cycle bounds, the 24 loads and every judged stage between 480 ps and its setup limit after routing. Splitting an 820 ps stage in the middle gives two stages of about 435 ps, under the 480 ps floor, so a new stage must also take logic from its neighbours.

Power and IR drop
~~~~~~~~~~~~~~~~~

The specification gives the macro powers for 1.125 GHz. For the static IR drop the grade scales them with the clock to 4.44 mW for each 256x64, 6.67 mW for the 256x128 and 3.33 mW for each 64x64, 42.2 mW together. Switching power rises about 11% at the same activity, and static IR drop moves from release 1.1's 1.98% towards about 2.2% of the 3% limit. That figure is an estimate, and the grade's own comes from its sign-off run. The idle ratio stays near release 1.1's 6.6% (limit 15%), because idle and full-load power both scale with the clock.

Outline
~~~~~~~

The outline is the one fixed at RTL freeze from 53% starting utilization and is not reopened. Its core is 204.876 x 127.980 um (26,220 um2), of which the macros take 5,852 um2. The grade's netlist synthesized at 800 ps has 51,456 cells and 14,043 um2 with the macros, a starting utilization of 53.6% against those 53%. The grade's floorplan takes the die and the pins from the base floorplan, which release 1.1 kept (``OUTLINE_DEF`` in ``flow/grade_1250.mk``), and places the macros as the base does. The floorplan check of the grade (``make grade-check-layout``) compares the die, the signal pins and the macros with the base floorplan and holds the placed utilization to its own window, from 52.6% (a point under the grade's start) to 75%. ``make grade-check-layout-test`` shows it failing on an outline with one pin moved and one macro mirrored. The grade's LEF is compared with release 1.1's for size, pins and supply pins.

Power recovery at 1.125 GHz (release 1.3)
-----------------------------------------

The NPU carries eight copies of the engine, so its standard-cell power is paid eight times. Release 1.3 is the function of release 1.1 implemented again at the same 889 ps ``clk`` in the same slot, with that power cut. It is a drop-in for release 1.1: the outline, the pins (names, edges, layers, positions and order), the macro set and the supply pins are release 1.1's, and its LEF is release 1.1's byte for byte. Macro placement, the grid inside the core, the clock tree, the gating and the cells may change, each for a reason from a report. Its source is the patched copy of release 1.1, taken unchanged, and releases 1.0, 1.1 and 1.2 stay buildable and signed off as they are.

=======================  ================================================================
item                     release 1.3
=======================  ================================================================
configuration            ``fpn_merge_lp`` in ``signoff/fpn_merge_lp.toml``
limits                   ``signoff/fpn_merge_lp.limits.toml``, locked
settings                 ``flow/lp.mk``
make targets             ``lp/lp.mk`` (``lp-synth`` to ``lp-views``)
constraints              ``constraints/func.sdc`` and ``constraints/shift.sdc``, as release 1.1
build folder             ``build/fpn_merge_lp``
=======================  ================================================================

How it is measured
~~~~~~~~~~~~~~~~~~

The sign-off's power check runs the testbench's ``workload`` run on the final netlist and judges the window between the run's own ``load_start_ns`` and ``load_end_ns`` lines, both fixed in the locked limits. The goal is the standard cells' share of that window, ``power_mw - macro_power_mw``, at most 17.97 mW: 85% of the 21.144 mW that the same check gives on release 1.1's layout. The project's power check (``make lp-own-checks``) gives the same window's figure by group and holds it to 85% of release 1.1's 21.476 mW, 18.25 mW, and the idle window to release 1.1's 1.421 mW and to 15% of full load.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Release 1.1's routed layout, split by ``make lp-power-groups`` on the tables of its own power check (``make own-checks`` on release 1.1's build), over the full-load window at TT. The sign-off's ``power/instances.tsv`` of the same window, read with the same classes, gives 21.145 mW in all and each group within 0.21 mW of these.

=====================================  ======  =======  ======
group                                  cells   mW       share
=====================================  ======  =======  ======
clock buffers ``BUFx12f``              507     6.532    30.4%
clock buffers ``BUFx16f``              319     0.949    4.4%
clock buffers ``BUFx8``                145     1.120    5.2%
clock buffers ``BUFx4``                168     0.508    2.4%
memory clock buffers ``BUFx12f``       28      0.508    2.4%
inferred clock gates ``ICGx1``         1,883   1.774    8.3%
root clock gates                       9       0.025    0.1%
flops and the lockup latch             11,851  4.976    23.2%
logic                                  36,558  4.716    22.0%
repair buffers                         1,757   0.278    1.3%
hold buffers                           4,046   0.083    0.4%
port buffers                           413     0.009    0.0%
total                                          21.476
=====================================  ======  =======  ======

Of the clock buffers' 9.108 mW, 4.609 mW is their own internal power and 4.493 mW the wire and pins that they drive. Levels 5 to 8 of the ``clk`` tree, counted from the port, hold 976 of the 1,139 buffers and 1,829 of the 1,883 inferred gates, and 10.1 mW with the gates. Leakage is 0.09 mW of the whole at TT. In the idle window (1.414 mW by cells) the memory clock buffers take 0.508 mW and the tree's buffers 0.503 mW, so a change to the memory feeds moves the idle figure directly.

The inferred gates take banks of five or six flops (1,232 of six, 260 of five, 36 of four), and 354 of them drive buffers of the tree rather than flops. From the kit's Liberty tables at TT with a 20 ps input slew, and 0.62 fF of pin and wire for each flop as the routed banks show, the gates reach the 60 ps clock slew at:

==================  =======  ==============
gate                load     flops, about
==================  =======  ==============
``ICGx1``           6.55 fF  10
``ICGx2``           13.0 fF  21
``ICGx3``           19.2 fF  31
``ICGx4``           25.4 fF  41
==================  =======  ==============

Budget
~~~~~~

The cut asked for is 21.476 - 18.25 = 3.2 mW by the project's check. Split before the first run, from the table above:

====================================================  ==============================================  ==============
means                                                 from                                            expected
====================================================  ==============================================  ==============
leaf buffers sized to their load, no ``BUFx12f`` or   4.6 mW of buffer internal power, their input    1.8 to 2.2 mW
``BUFx16f`` below the root                            pins
fewer, larger gated banks: ``ICGx2`` in synthesis,    1.77 mW of gates, and half of the tree's        0.6 to 0.9 mW
at most 12 bits a gate, ``ICGx3`` and ``ICGx4`` for   sinks
repair
shorter leaf wires from the larger banks              the leaf nets' switching                        0.3 mW
Vt and size recovery on paths with slack              0.09 mW of leakage, gate input load             small
gating in the RTL, if the above falls short           the flops' clock pins, 4.98 mW                  by report
====================================================  ==============================================  ==============

A bank is capped at 12 bits, about 7.4 fF, so that an ``ICGx2`` stays near 35 ps at TT and a gate need not drive a buffer. The tree keeps release 1.1's 30 ps skew target, which the hold budget sets: release 1.1 needed 4,046 hold buffers, and the count of a routed run by class (shift links, input-port registers, register to register) must not exceed it.

Limits that bound it
~~~~~~~~~~~~~~~~~~~~

Setup at SS must hold at 889 ps (release 1.1 had +42.3 ps), so a slower tree is paid for in setup slack and hold. Port registers stay within the sign-off's port skew. The memories' clock lead on the mean register is held to 100 +- 15 ps on the routed tree: the feeds are chosen after the leaves are built and sized, a feed that the placed buffers leave late moves up the tree, and the ECO stage weakens the buffer of an early memory on the routed tree (``flow/memory_lead.tcl``); in release 1.4's build, where the weakest buffer leaves a pin early, it adds up to three delay cells between that buffer and the pin (``flow/memory_delay.tcl``). The tree stays under half the period in insertion and a tenth in skew, and the root gates' enables stay timed against the early arrival. Idle power must not exceed release 1.1's 1.421 mW. SLVT stays under 25%, static IR drop under 3%, and the fixed-latency paths keep their stage use and fanout limits. The SS leakage of the SLVT cells is reported before and after (``make slvt-leakage``).

The first runs use release 1.1's RTL unchanged: synthesis, the tree and the placement settings are the levers. An RTL change for power needs the power report that shows its group, goes in as a patch of its own on the 1.1 copy, passes the same testbench with the same cycle counts and latencies, and has its own design review. A target that three different, well-founded attempts miss stays listed with its best figure and its cause.

Spare-cell base (release 1.4)
-----------------------------

Releases 1.0 to 1.3 hold no spare cells, so a fix after tape-out would need new base layers. Release 1.4 is release 1.3 built again with spare cells in its base layers, so that a later fix of a few gates and flops can be made in metal and vias alone. It keeps release 1.1's function (the patched copy of the RTL, no RTL change), release 1.3's 889 ps ``clk``, clock gating, tree and power settings, and release 1.1's outline, pins, macro placement, supply pins and LEF. Its settings are ``flow/spare.mk``, which takes ``flow/lp.mk`` whole and adds the spare stage's own; its targets are in ``spare/spare.mk``, its build folder is ``build/fpn_merge_spare`` and its sign-off configuration ``signoff/fpn_merge_spare.toml``, which includes release 1.3's locked limits as they are.

Spare modules
~~~~~~~~~~~~~

A module is 15 cells abutted in one row, in this order (``SPARE_MIX``):

==========  ===========  =====  ===============================================================
role        cell         count  pins
==========  ===========  =====  ===============================================================
clock gate  ``ICGx1``    1      ``ENA`` and ``SE`` tied low, ``CLK`` on a root gate's clock
flops       ``SDFHx1``   2      clocked by the module's gate; ``D``, ``SE`` and ``SI`` tied low
NAND        ``NAND2x1``  2      inputs tied high
tie low     ``TIELOx1``  1      drives the module's pins tied low
tie high    ``TIEHIx1``  1      drives the module's pins tied high
NOR         ``NOR2x1``   2      inputs tied low
inverters   ``INVx2``    2      one tied low, one tied high
AOI         ``AOI22x1``  1      inputs tied low
OAI         ``OAI22x1``  1      inputs tied high
XOR         ``XOR2x1``   1      inputs tied low
buffer      ``BUFx4``    1      input tied low
==========  ===========  =====  ===============================================================

The cells are LVT (``SPARE_VT``), so the SLVT share is unaffected. A module is 7.83 um wide and 2.1 um2. Every spare instance is named ``spare_<module>_<role>``, and its nets ``spare_<module>_lo``, ``_hi`` and ``_gclk``. Only the gate's output is connected, to the module's two flops; every other spare output is open.

Pitch, reach and count
~~~~~~~~~~~~~~~~~~~~~~

Every standard cell must lie within 20 um, along x plus y, of a module's centre. On a square grid of pitch p the farthest point from a grid point is p away by that measure, so the modules stand on a uniform grid of at most 20 um pitch (``SPARE_PITCH``): the fewest columns and rows that span the 204.9 x 128.0 um core at that pitch, 11 x 7 points 18.63 x 18.28 um apart, each in the middle of its tile, so that no point of a tile lies more than 18.46 um from its centre. A point that falls in a macro or its halo gets no module. The stage then samples every row site and puts a module at the legal place nearest to the site that lies furthest from every module, until none lies beyond 20 um (``SPARE_REACH``); where a halo cuts the grid, these modules stand next to the halo's edge. Each module takes the legal place on the row grid nearest to its point, clear of taps and of the other modules. Density weighting (``SPARE_WEIGHT_BOXES``, boxes that get a grid of their own) only adds modules and is empty in this build: the uniform grid already keeps every row site within 18.5 um.

The core's grid has 77 points, of which 23 fall in the macro row and its halos; the reach then adds 3 modules beside the halos, so the build has 57 modules and 855 cells (run 30, ``runs/spare_base.rst``): 1.5% of the placed cells and 1.3% of the cell area.

Capacity and what a fix may do
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A module gives two flops with a gated clock and ten gates. The capacity is set for a fix of up to four flops and 24 gates within 30 um of its place, which three modules provide. The spare check counts the modules within 30 um of every standard cell (``SPARE_CAPACITY_DISTANCE``). A change of ECO 1's size (81 cells, 58 of them compares spread over eight lanes) stays a base-layer change.

A later fix in metal only may connect and disconnect pins of spare cells and existing cells, and reroute wires and vias on M1 to M7. It may not add, remove, move or resize any cell, fill and decap included, so the fix's logic comes from the spares alone. A spare input that the fix uses leaves its module's tie net, and every input that it does not use stays on the tie. A spare flop that the fix uses takes its module's gated clock; a gate that must run with its unit takes an enable in place of its tie. A fix that needs more than the spares within reach is a base-layer change.

How the stage builds them
~~~~~~~~~~~~~~~~~~~~~~~~~

The spare stage (``flow/spare.tcl``) runs after the power grid and before scan flop replacement and global placement, and writes ``spare.odb`` and the listing ``spare_modules.txt`` of every module and cell with its place. Its cells are fixed (``LOCKED``) on the row grid in the row's orientation, so that placement, the clock tree, repair and fill work around them. The tie nets and every spare cell but the gate and the flops are ``dont_touch``, since repair gives each tied pin a tie cell of its own otherwise (run 29); the gate and the flops stay free, since the tree builder connects their clock pins.

The gate's clock pin joins the gated clock of a root gate, which stops in idle, before the tree is built. No register is placed at the spare stage, so the pin stays open through global placement, and the scan stitch stage, once the registers are placed, joins each gate to the root gate that clocks the register nearest to it (``flow/spare_clock.tcl``). A first build joined every gate at the spare stage to the first root gate, so that global placement saw one clock net reaching all 57 modules. On its placement the tree builder needed 630 clock buffers against release 1.3's 535, for 0.58 mW more; with the pins open through global placement it needed 521. The tree stage also takes the gates' clock pins off while the tree is built and joins each to the nearest leaf net of the same root gate's branch afterwards (``SPARE_CLOCK_AFTER_TREE``), so that the builder balances no spare sink: 489 buffers, and 15.961 mW by the power check against 16.074 (runs 29 to 36, ``runs/spare_base.rst``). The scan stages (flop replacement, gate test enables, stitching, removal of unloaded ties) skip every ``spare_`` instance, so the chain count and the chain lengths stay release 1.3's, while the order in each chain follows the new placement and the chain file is written anew and handed over with release 1.4. The mean register arrival that sets the memory clock lead leaves the spare flops out.

The sign-off's timer finds the spare flops clocked (``constrained``: no register clock pin without a clock). The flow's timer carries the gate's tied-low enable through to its output as a constant and reports the spare flops' clock pins as unclocked, so the flow's constraint check (``flow/checks.tcl``) leaves out the pins named ``spare_<module>_dff<n>/CLK`` under unclocked register pins, and still fails on every other item.

The spare cells are reported apart from the design's size: the instance report lists them as a class of their own, outside the placed count, and the power check gives them a class of their own, which holds their leakage and the spare gates' clock pins.
