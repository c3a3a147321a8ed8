Verification
============

The engine is checked against the reference model ``model/fpn_model.py`` by a self-checking testbench, ``tb/fpn_merge_tb.sv``, written from ``doc/interface.rst`` alone. Assertions in the RTL cover what the pins cannot show. The sign-off command runs the bench on the RTL and on both netlists, measures coverage and draws mutants; the project's own checks cover scan shift, unknown outputs after reset, idle power, stage use and the clock tree.

Reference model
---------------

The model computes every bit of every stream from a level's parameters, weights and inputs. Its tests (``python3 -m unittest model.test_model``) check hand-worked requantizer values (shift 0, 1 and 31, the largest scale, rounding of negative halves, saturation both ways), the wrap of the coarse term, a scalar re-computation of every merged and some smoothed pixels of a small two-strip level in image coordinates, and the word count and order of every stream. ``tests/cases/gen_cases.py`` writes the bench cases with fixed seeds, each with the model's STATUS flags of every level in ``flags.hex`` (bits 5 and 6 as ``status_flags()`` gives them); ``--check`` regenerates them and compares. The case data of this tree was written by ``python3 tests/cases/gen_cases.py`` and ``python3 tests/cases/gen_cases.py --lanes 2``.

Bench runs
----------

Each run programs the register port, drives the three input streams, builds the weight stream from the case's weight tables, and compares every merged and smoothed word and its TLAST with the model's, in order. Every run checks the output protocol (data held while not taken), the register protocol (one acknowledge a cycle after the request is taken) and that no control output is unknown after reset, and has a watchdog.

================  ===========================================================================
run               what it covers
================  ===========================================================================
workload          128 channels, two strips of three rows, streams at full rate; prints the
                  cycles a smoothed pixel and the load and idle windows for power
bank_rotation     height 3 over a strip change, coarse ramp: bank rotation and strip seams (R1, R2)
skip_ahead        skip stream valid from the start, far ahead of the merge (R3)
two_channels      2 channels, a different scale and shift in every group; the bench's weight
                  stream is compared word by word with the model's (R4)
resets            ``rst_n`` alone and ``cfg_rst_n`` alone in mid-traffic, a START during and
                  just before a reset, parameter writes and START while running, a request
                  and stream words in the first cycle after each reset, a 513-row level
                  abandoned by reset, a full level with ``test_mode`` at 1 (R5)
backpressure      random gaps and long stalls on every input, random ``out_tready`` and six
                  holds of 400 to 2,000 cycles across row-slot boundaries (R6, S1, S4)
channels          three one-row levels at 2, 48 and 128 channels (R7)
formats           shift 1 and 31, scale 65535, CSHIFT 31, saturation both ways, INT32 wrap of
                  the lateral sum and of the coarse term, shift bits 7 to 5 set
pyramid           a one-row coarsest level without coarse input, then a two-strip level of
                  two rows whose skip stream is gathered from the first level's merged row
odd_height        height 1 over three strips: the skip half of each strip's only coarse row is
                  freed after the strip's last row, and the third strip reuses it (S3)
framing           a misplaced TLAST on each input stream sets its STATUS bit; the next START
                  clears it
done_race         a write of 1 to STATUS bit 1 at the edge that sets DONE and one edge
                  before it, where DONE stays set, and one and two edges after it, where the
                  write clears DONE
================  ===========================================================================

All twelve runs pass in the simulator and in Verilator (``tb/run.sh``). The sign-off's bench check gave 13.3 s of RTL time for the twelve together in the record run of release 1.1.2 at ``-j 12``, ``done_race`` being the longest (1.4 s alone). The workload (128 channels) measures 1,101 cycles a smoothed pixel at 4 lanes, from the first word of its first smoothed row to the first word of its last (specification: 1,120), in every configuration's sign-off of the record runs of ``04b8775`` and release 1.5.

The edge at which DONE is set cannot be found from the pins in the level that the write is meant to meet, because requests are taken at most every other edge. Both clocks repeat their pattern every 3,556 ns (4,000 ``clk`` and 889 ``cfg_clk`` cycles), so ``done_race`` starts every level at a whole number of these periods after the first, and the level then runs in the same cycles. The edge that sets DONE is the last one at which a read still sees BUSY. The first level reads STATUS at every even edge after the START write, which leaves two candidates: the last even edge that reads BUSY and the odd edge after it. The second level writes DONE two edges before that odd edge and reads STATUS at it and two edges later, which settles the edge (22,052 after the START write) and shows that the earlier write does not keep DONE from being set. The third level writes DONE at that edge, and the fourth and fifth one and two edges after it, each with a read two edges before the write, one two edges after it and one at the end of the level. The write that meets the setting leaves DONE set, and the later ones clear it. The levels after the first require the last output word to come at the same time after START as in the first, and the reads around the write to agree with the edge. Otherwise the run fails with "the write cannot be placed in the cycle that sets DONE". ``make check-tests`` shows both failures: with a random ``out_tready`` (``+ready_pct=30``) the levels no longer repeat, and on a copy of the RTL in which the clear wins over the setting of DONE (``tests/cases/done_race_bad/clear_wins.patch``) the write at the edge that sets DONE leaves STATUS at 0.

Two faults in ``tests/faults/`` are entries of ``signoff/fpn_merge.toml`` and part of ``make check-tests``. With a setting of DONE that lasts two ``cfg_clk`` cycles (``done_set_two_cycles.patch``), the write one edge after the setting edge loses to it, and ``done_race`` fails with "write one edge after the edge that sets DONE: STATUS 00000002 two edges later, 00000000 expected". The bench of release 1.0.1 passed that copy. With a clear that lands one edge after the write is taken (``done_clear_late.patch``), ``done_race`` fails at the write that meets the setting, which the clear then undoes. The bench of release 1.0.1 failed that copy as well. A clear one edge late can be seen at the register port only where it meets the setting, because the next request is taken two edges after the write and reads DONE cleared either way, so the writes after the setting edge do not catch it.

The elaboration check ``make lanes-check`` shows that ``LANES`` = 3 stops elaboration (R8).

Run lengths
~~~~~~~~~~~

A row slot takes 33,024 ``clk`` cycles below 128 channels and 33,029 at 128 (``doc/plan.rst``), so a level of ``STRIPS * HEIGHT`` rows takes that many slots and two more, and the row slots set the length of a run. The sign-off simulates every run on both netlists from four starts, and the final netlist runs about 115 times slower than the RTL. A run is therefore held to about 270 us of simulated time (300,000 cycles) and the bench to about 2.5 ms. In release 1.0.1 the runs below were cut to the rows that their findings need. The cases were written again by ``python3 tests/cases/gen_cases.py`` and ``python3 tests/cases/gen_cases.py --lanes 2``.

================  ========================  ========================  ================================================
run               release 1.0               release 1.0.1             what it still exercises
================  ========================  ========================  ================================================
workload          two strips of four rows,  two strips of three       streams at full rate across a strip change,
                  idle window of 22,000     rows, idle window of      a middle row in each strip, the cycles a
                  cycles                    8,000 cycles              pixel, and both power windows
bank_rotation     height 17, two strips     height 3, two strips      the first row of a strip at a height that is not
                                                                      a multiple of 4 is written to bank 3 while the
                                                                      previous strip's rows are read from banks 0 to
                                                                      2, every bank is written, strip seam and column
                                                                      0 with a coarse ramp (R1, R2)
skip_ahead        height 6                  height 5                  a third coarse row held until the first half of
                                                                      ``u_skip`` is freed (R3)
resets            four full levels and the  two full levels and the   every reset case of the table above. The START
                  513-row level, height 2   513-row level, height 1   written with ``cfg_rst_n`` now starts the level
                                                                      in which the parameters, START and ``cfg_rst_n``
                                                                      are written, and the 513-row level comes first
channels          48 channels at height 2   all three levels at       2, 48 and 128 channels in one run (R7)
                                            height 1
pyramid           29 x 2, then 58 x 4       29 x 1, then 58 x 2       a level without coarse input, and a two-strip
                                                                      level whose coarse row is gathered from it
odd_height        height 5, two strips      height 1, three strips    the half of a strip's last coarse row is freed
                                                                      after the strip's last row and taken again by
                                                                      the third strip (S3), and the second strip
                                                                      starts on the second half
done_race         seven levels, writes      three levels, writes      a write at the edge that sets DONE leaves it
                  from two edges before to  one edge before and at    set, and so does one an edge earlier
                  two after the edge        the edge
================  ========================  ========================  ================================================

The 513-row level of ``resets`` is abandoned in its third row slot, as before. Its first two merged rows and its first smoothed row come from the case (``exp_merged_tall.hex``, ``exp_smooth_tall.hex``), because its second row lies inside the image. Its height is the only one of any run that sets bit 9, which catches a stuck bit in the copy of HEIGHT at launch (mutant 29).

The times below are simulated time, and the wall time of the sign-off's Verilator build of the bench, each run alone and the best of three. The sign-off's own sum of the runs' wall times, at ``-j 4``, fell from 21.8 s to 9.1 to 11.2 s over three runs.

================  =======================  ==============================
run               simulated (us)           RTL wall time (s)
================  =======================  ==============================
workload          314 to 243               1.15 to 0.90
bank_rotation     1,060 to 236             3.99 to 0.87
skip_ahead        237 to 206               0.91 to 0.76
two_channels      149 to 148               0.56
resets            554 to 243               1.97 to 0.88
backpressure      165 to 164               0.60
channels          297 to 266               1.07 to 0.97
formats           120 to 118               0.44 to 0.43
pyramid           414 to 265               1.58 to 0.99
odd_height        354 to 148               1.37 to 0.56
framing           178 to 177               0.65 to 0.63
done_race         626 to 270               2.39 to 0.99
all twelve        4,468 to 2,485           16.7 to 9.1
================  =======================  ==============================

On the synthesized netlist in the simulator, with three runs at a time, ``done_race`` took 42.8 s before and 20.7 s after, ``bank_rotation`` 130.3 s and 33.9 s, and ``workload`` 46.5 s and 37.8 s. The sign-off's gate-level runs use another simulator and were not repeated, because they need the final layout.

Release 1.1.2 gives ``done_race`` two levels back, the writes one and two edges after the setting edge, so that it runs five levels in 448 us (1.4 s in Verilator). Of the seven levels of release 1.0 only the write two edges before the setting edge stays out; the second level writes one edge before it for the edge that this design and case give.

Two lanes
~~~~~~~~~

``make bench-two-lanes``, which CI runs, builds the same bench on a copy of the RTL in ``build/tb_lanes_2`` with ``LANES`` = 2 in the package, and runs three cases that ``tests/cases/gen_cases.py --lanes 2`` writes into ``tests/cases/two_lanes`` with the stream layouts of 2 lanes. The bench reads the lane count from INFO, and ``+lanes=2`` makes a run fail unless INFO reads 2.

================  ===========================================================================
run               what it covers at 2 lanes
================  ===========================================================================
two_channels      32 groups with a different scale and shift in every group; the bench's
                  weight stream is compared word by word with the model's (19,200 words)
odd_height        height 1 over three strips with coarse input: skip halves, strip seams and
                  the 8-word smoothed groups, whose columns 31 and 32 are sent as 0
backpressure      random gaps and long stalls on every input and random ``out_tready``
================  ===========================================================================

The three runs pass in Verilator (1.0, 0.9 and 1.0 s) and in the simulator. They reach the 2-lane packing branch of ``out_requant``, in which the pixels past column 30 are not read. ``make check-tests`` feeds the 2-lane bench the 4-lane ``odd_height`` case, which fails on its smoothed word count, and a 2-lane case whose expected merged words are in the 4-lane layout (``tests/cases/two_lanes_bad``), which fails on the first merged word.

Saturation flags (ECO 1)
------------------------

The bench of release 1.1 is the bench above with ``eco/eco1_tb.patch``, which ``make eco-source`` applies to the copy in ``build/eco1/source`` together with the RTL patch. ``tb/`` itself stays as released, so that release 1.0 keeps its own bench. ``make eco-bench`` runs the patched bench on the patched copy with the runs of ``build/eco1/source/design.json``, which are the twelve runs above with ``+flags=sequence`` added to ``formats`` and the ``rst_n`` cuts added to three more runs (below). ``make eco-bench-two-lanes`` runs the three 2-lane runs on a 2-lane copy of the patched RTL, with the flag sequence and its three ``rst_n`` cuts (``+flag_cuts``) added to ``two_channels``.

Flag monitor
~~~~~~~~~~~~

The release 1.0 checks compare whole STATUS words, so the patched bench hands them STATUS reads without bits 5 and 6, and a monitor on the register port judges those two bits in every acknowledged STATUS read of every run. It follows the START writes that the engine can take (not while BUSY, and not before two ``cfg_clk`` edges have passed since the release of ``rst_n``) and expects the following:

====================  ===================================================================================
STATUS read           MERGE_SAT and SMOOTH_SAT expected
====================  ===================================================================================
during a level        the flags of the last level that set DONE, or 0 after ``cfg_rst_n`` (BUSY 1)
after a level         the model's flags of the level (``flags.hex``) in the first read with BUSY 0
cut by ``rst_n``      the level's flags if the first read with BUSY 0 shows DONE, else unchanged; the
                      bench starts such levels with DONE clear
cancelled             unchanged (0), for a START that ``cfg_rst_n`` cancelled (BUSY 0 in the first read
                      after the reset)
idle                  unchanged
====================  ===================================================================================

A run fails when a level is never seen to end in a STATUS read, or when no level of the run sets DONE. Every case level of release 1.0 clamps in both arrays, so these runs see both flags at 1 after each DONE and cover the flags across ``cfg_rst_n`` and ``rst_n`` in mid-level (``resets``), a START under ``rst_n`` and a cancelled START.

Flag case and sequence
~~~~~~~~~~~~~~~~~~~~~~

The case ``sat_flags`` holds three levels with equal registers (2 channels, one row, ``WIDTH`` 20, one strip, no coarse input), so that each takes the same cycles. Their data are built for the purpose and ``gen_cases.py`` checks them with the model:

=======  ============  ==================================================================================
level    flags         data
=======  ============  ==================================================================================
0        ``0x20``      the merge clamps the upper quarter of its values, both ways; every smoothed value
                       inside the image lies within 100
1        ``0x40``      every merged value inside the image lies within 100; the smoothing clamps its
                       upper quarter, both ways
2        ``0x00``      the merge clamps only at columns outside the image (127 in every pixel there), and
                       the smoothing only at column 20, which takes the last column inside through its
                       dx = -1 taps
=======  ============  ==================================================================================

``+flags=sequence`` runs the following after its run. Levels are started at whole multiples of the clocks' common period, as in ``done_race``, so that they run in the same cycles:

#. ``cfg_rst_n`` with a STATUS read waiting at its release: STATUS reads 0.
#. Level 0, STATUS read at every even edge from START until BUSY falls, with DONE clear.
#. Level 1 with DONE still set, read at every odd edge. The two levels must give their output words at the same times after START, and their reads must agree on one edge that sets DONE (edge 22,030 after START, 144 ns after the last output word); otherwise the run fails with "a reset cannot be placed". Between them every ``cfg_clk`` cycle from START to DONE is read: DONE reads 1 throughout, the flags are those of level 0 up to the edge that sets DONE and those of level 1 from the next, and both bits change at that edge.
#. ``rst_n`` after DONE, a START written while it is asserted, and a STATUS read presented at its release: DONE and ``0x40`` are kept and BUSY stays 0.
#. Level 2 started with DONE set, ``cfg_rst_n`` in mid-level with a STATUS read at its release (BUSY 1, DONE and the flags 0), then DONE with ``0x00``.
#. At 2 lanes only (``+flag_cuts``), level 0 three times with DONE cleared before START, cut by ``rst_n`` at the places in the table below, each followed by a STATUS read at the release of ``rst_n``.
#. A write of 1 to STATUS bits 2 to 6, which changes nothing, and a write that clears DONE, which leaves the flags.

The interface fixes the outcome of ``rst_n`` across the end of a level by the ``cfg_clk`` cycle in which it is asserted. Asserted in the last cycle before the edge that sets DONE, or later, it leaves DONE set with the level's flags, because that edge still sees the level end and the ``clk`` flags take no reset. Asserted earlier, it clears the register side's copy of BUSY at the next edge, so DONE is not set and the flags are kept. Only an assertion at the edge that opens the last cycle, within the reset synchronizer's setup and hold window, may give either, so the bench places every cut half a cycle from the nearest edge and requires the outcome below:

=================================================  ====================================  ================================
``rst_n`` asserted                                  outcome required                      run of the sign-off's bench
=================================================  ====================================  ================================
1.5 ``clk`` cycles before the last output word      DONE not set, flags kept              ``two_channels +flags=cut_last_word``
6 ns before the edge that sets DONE                 DONE not set, flags kept              ``odd_height +flags=cut_6ns``
2 ns before the edge that sets DONE                 DONE set with the level's flags       ``done_race +flags=cut_2ns``
after DONE                                          DONE and flags kept                   ``formats +flags=sequence``
=================================================  ====================================  ================================

No run can hold all the cuts within the bound of about 400 s of CPU on the final netlist, because every level of any case takes three row slots (88 us), and each cut needs one or two uncut levels of its case to find the edge or the last word first. The cut 2 ns before the edge therefore lands in the third level of ``done_race``, whose write at the setting edge then meets DONE set under ``rst_n``: the read two edges later and the read at the release of ``rst_n`` must show DONE, and the flag monitor the level's flags (``0x60``). After their own run, ``odd_height`` finds the edge from two levels of the flag case's level 0 read at even and at odd edges, and ``two_channels`` finds the last output word from one, and each then runs that level once more, cut by ``rst_n``, with DONE cleared before START. The 2-lane run keeps the three cuts after its flag sequence (``+flag_cuts``), with the same outcomes.

Levels 0 and 1 give a clamping level followed by a clean one in the merge, levels 1 and 2 in the smoothing (finding E1), steps 2 to 4 cover finding E2, and the cut 2 ns before the edge covers finding E3. Because that outcome is required, E3 stays covered on a copy that never sets DONE under ``rst_n`` in that cycle, which fails the same read.

Fault tests
~~~~~~~~~~~

``make eco-fault-tests`` puts the fault of each review finding back into a copy of the patched RTL (``BENCH_PATCH`` on top of ``build/eco1/source``), with two faults of the outcome of a cut, and requires the run that covers each to fail with its own reason. The patches in ``tests/faults/`` also apply to ``build/eco1/source`` with ``patch -p1``, and each is an entry of ``signoff/fpn_merge_eco1.toml``.

=======================================  ===========================================================================
patch                                    fault and first failure
=======================================  ===========================================================================
``eco1_e1_clear_at_launch.patch``        The clk flags are cleared by the parameter copy, whose edge the closed
                                         gates do not pass. ``formats``: "STATUS 00000062 at the end of level 0 of
                                         tests/cases/sat_flags, the model's MERGE_SAT 1 SMOOTH_SAT 0 expected":
                                         the smoothing flag of the preceding level survives.
``eco1_e2_flags_from_start.patch``       The ``cfg_clk`` copies are cleared by a START. ``formats``: "STATUS
                                         00000003 while a level runs, MERGE_SAT 1 SMOOTH_SAT 0 of the last level
                                         that set DONE expected", in the first read after the START of level 1.
``eco1_e3_clk_flag_reset.patch``         The clk flags take the ``clk`` reset. ``done_race``: "STATUS 00000002 at
                                         the end of level 0 of tests/cases/done_race, the model's MERGE_SAT 1
                                         SMOOTH_SAT 1 expected", after ``rst_n`` 2 ns before the setting edge.
``eco1_e3_no_done_under_reset.patch``    E3's fault on a copy whose DONE is not set while the ``clk`` reset is
                                         asserted on the register side. ``done_race``: "write at the edge that
                                         sets DONE, with rst_n 2.0 ns before it: STATUS 00000000 two edges
                                         later, 00000002 expected".
``eco1_status_reset_late.patch``         The register after the busy synchronizer takes the reset a cycle late,
                                         so DONE is set after a cut 1.5 cycles before its edge. ``odd_height``:
                                         "first read after rst_n 6.0 ns before the edge that sets DONE: STATUS
                                         00000002, 00000000 expected", and ``two_channels`` fails the same way
                                         after the cut before the last output word.
=======================================  ===========================================================================

The twelve runs of the patched bench pass in Verilator, in ``make eco-bench`` and in the sign-off's bench check on ``build/eco1/source/design.json``, which gave 16.0 s of RTL time together in the record run of release 1.1.2 at ``-j 12``. The longest are ``formats`` with the flag sequence, ``odd_height`` with the cut 6 ns before the edge and ``done_race`` with the cut 2 ns before it (1.8 to 1.9 s each in ``make eco-bench``). At 2 lanes ``two_channels`` with the sequence and its cuts took 4.9 s in ``make eco-bench-two-lanes``; ``make eco-bench-two-lanes`` runs outside the sign-off's bench, as the 2-lane runs of release 1.0 do.

On the patched copy, coverage reaches 100% of lines and 99.8% of branches (99.6% on release 1.0), and the mutants check catches 27 of 30 and 18 of 20 in control logic, as on release 1.0, with the same five survivors (4, 5, 24, 96 and 107), none of them in the changed code. These figures come from the record run of release 1.1.2 and equal those of releases 1.1 and 1.1.1, so the runs added in 1.1.2 catch no further mutant of the draw.

Assertions in the RTL
---------------------

=================================  =======================================================================
unit                               assertion
=================================  =======================================================================
``smooth_array``                   write address is the read address five registers later; write
                                   within 8 cycles of the read; register-file data used only after a read
``merge_unit``                     bank write follows its read; first and last pixel within 11 cycles;
                                   partial-sum and skip data used only after a read
``lat_array``, ``out_requant``     register-file and input-buffer data used only after a read
``out_egress``                     FIFO never overflows; every word had room reserved; one writer a
                                   cycle; a word is held until taken
``stream_fifo``, ``weight_queue``  no overflow or underflow
``fpn_merge``                      one access a cycle to each SRAM; the smoothing pass starts exactly
                                   23 cycles after the write of the last merged word of its newest row
=================================  =======================================================================

Coverage and mutants
--------------------

Coverage of lines and branches is above the 90% bar. The two branches that no run of the sign-off's bench reaches are the 2-lane packing in ``out_requant`` and the clamp for a strip that lies wholly outside the image. The 2-lane runs reach the first, but the sign-off counts only the bench of ``design.json``, which may not override ``LANES``.

The mutants check must catch 26 of 30 mutants drawn over all modules and 14 of 20 in control logic. ``signoff run signoff/fpn_merge.toml --only mutants`` on the RTL of this tree, with the twelve runs above, catches 27 of 30 and 18 of 20, and every run passes with no mutant on. The same check on the committed tree, with eleven runs, gave the same draw, figures and survivors, so ``done_race`` catches none of them. The shortened runs of release 1.0.1 give the same draw, figures and survivors again, and so does the bench of release 1.1.2 in its record run, with five levels in ``done_race``. Each survivor changes nothing that the specification fixes at the pins or the register port:

====================================  ==============================================================
survivor (mutant)                     why no test catches it
====================================  ==============================================================
``wgt_ingress`` reset value of the    ``strip`` is read only while ``lateral_active`` is 1. A reset
strip counter, bit 3 (4)              clears ``lateral_active``, and the START that sets it also
                                      clears ``strip``.
``merge_unit`` skip read at every     the address changes every four pixels, so the extra reads give
pixel (5)                             the same word. The skip ingress writes only where the merge
                                      does not read, so skip words after a freed half can be taken
                                      later. The interface sets no time for taking skip words, and
                                      the output is unchanged.
``lat_array`` product valid of        ``write_sum`` of lane 1 is also loaded in cycles without a
lane 1 stuck at 1 (24)                product, but the register file writes only in the cycle after
                                      a valid product, with the sum that the product gave
``sequencer`` load condition of       ``row2_top`` and ``row2_bottom`` change only at the issue of
``smooth_row_valid`` inverted (96)    the last step slot of a row slot, and the next issue comes at
                                      least 32 cycles later, so the value loaded between issues is
                                      the one that the issue would load
``weight_queue`` write of the last    the words before the last one are also written into its place
word of a smoothing header stuck at   in the tail entry, and the last word overwrites them before
1 (107)                               the entry is counted. With two entries the tail is never the
                                      head in use, and nothing reads the head while it is empty.
====================================  ==============================================================

Own sign-off checks
-------------------

The sign-off command does not trace scan chains or judge the targets below, so ``make own-checks`` runs them after it, on the routed layout. ``make own-check-tests``, which CI runs, gives each a bad input of its own from ``tests/cases/`` and requires it to fail and name every fault.

=====================  ==========================================================================
target                 what it judges
=====================  ==========================================================================
``scan-shift``         every one of the 12 chains of the final netlist shifts a pattern from
                       ``scan_in`` to ``scan_out`` in the length that the chain file gives
``xprop``              no control output is unknown after reset, on the RTL and the synthesized
                       netlist, from unknown register values
``power-ratio``        idle against full-load standard-cell power at TT, 0.7 V, 25 C, from the
                       workload's activity on the final netlist and parasitics (limit 15%)
``stage-report``       stage use at SS on both fixed-latency paths (60% of the period, SRAM
                       access aside) and register fanout (24 loads)
``clock-report``       routed utilization (75%), insertion delay (half the period) and register
                       skew (10% of the period) at SS for ``clk`` and ``cfg_clk``
``lanes-check``        ``LANES`` = 2 and 4 elaborate and 3 is refused
``views-check``        the hand-off views against each other and against ``doc/integration.rst``:
                       pins, edges and layers, model arcs at SS and FF, chains, eight copies on
                       the track grid; run at the end of ``make views``
``instance-report``    every instance in a class, and what each hold buffer protects
``spare-check``        release 1.4's spare modules: places, ties, open outputs, no spare flop in a
                       chain, and the 20 um reach of every standard cell
=====================  ==========================================================================

Two records in ``runs/`` are written from these checks' tables on the signed-off layout: ``make latency-report`` writes ``runs/fixed_latency.rst`` from the stage report, with each stage's longest path, slack and largest register fanout, and ``make power-summary`` writes ``runs/power.rst`` from the power check, with the power by group, the SRAMs and what each root clock gate clocks. Both read the tables of the last ``make own-checks`` and name the run given in ``RUN_NAME`` and the commit in ``RUN_COMMIT``. ``make hold-classes`` reads the clock tree stage's database and lists its hold endpoints by path and mode (``runs/closure.rst``). These three are reports and judge nothing.

The bad input of ``views-check`` is an abstract with a renamed pin and a pin moved to the north edge (``tests/cases/views_bad``). ``make_views.py`` there writes the other views from the pin table of ``doc/integration.rst`` around it, so the test needs no routed layout.

The SLVT share is checked after synthesis and after the final stage (``scripts/vt_share.sh``), and the placed fanout, floorplan and scan structure by ``make check-fanout`` and ``make check-layout`` in CI.

Speed grade
-----------

The 1.25 GHz grade runs the locked bench and the ECO's bench patch as they are, with ``+period_ns=0.8`` added to each of the twelve runs in its ``design.json`` (``scripts/eco_design.py --period-ns``). All twelve passed on the RTL and on both netlists at 800 ps in the grade's sign-off, and the longest final-netlist run took 139 s of CPU. At 800 ps the two clocks run at exactly 5 to 1, so every ``cfg_clk`` edge falls at one phase of ``clk``, and ``done_race`` and the cuts meet the setting edge at that phase alone. The own checks run on the grade's layout with ``make grade-own-checks``, whose power check runs the workload at 800 ps. Its floorplan check compares the die, pins and macros with the base floorplan (``make grade-check-layout``), and ``make grade-check-layout-test`` gives it an outline with a moved pin and a mirrored macro. The views check compares the grade's LEF with release 1.1's, and ``own-check-tests`` gives it a reference with ``out_tvalid`` one track north.

Power recovery
--------------

Release 1.3 runs the locked bench and the ECO's bench patch as they are, at 889 ps, with release 1.1's ``design.json``; its sign-off runs them on the RTL and on both netlists of its own layout, whose clock gates differ from release 1.1's (``ICGx2`` to ``ICGx4`` in banks of up to 12 bits), and proves the netlists equal to the RTL. Its own checks (``make lp-own-checks``) add two bounds to the power check: the full-load window at most 18.25 mW and the idle window at most 1.421 mW, and ``make lp-power-bound-test`` shows the check failing on release 1.1's layout with these bounds (21.476 mW). The memory clock lead is judged on the routed tree by the clock report, as for the grade. ``own-check-tests`` gives ``scripts/power_groups.py`` a cell table with a short line, which it refuses. The split by group is a report: nothing judges it, and its classes follow the instance names that each stage gives its cells.

Spare-cell base
---------------

Release 1.4 runs the locked bench and the ECO's bench patch as release 1.3 does; its sign-off runs them on the RTL and on both netlists of its own layout, whose 855 spare cells have their inputs on their modules' tie cells and their outputs open, and proves the netlists equal to the RTL. ``make spare-own-checks`` runs the own checks above with release 1.3's power bounds, and ``spare-check`` (``scripts/spare_check.tcl``) on the routed layout against the spare stage's listing: every spare cell in its listed place, fixed, every spare input on its own module's tie cells but the clock pins, the gate's clock from the design's tree and the flops' from their module's gate, no load on a spare output but the gate's flops, no spare flop in the chain file, and every standard cell within 20 um (x plus y) of a module's centre. It also counts the modules within 30 um of each cell. ``own-check-tests`` gives it a layout of two modules with an untied input, a loaded output, a spare flop in a chain, a moved cell and a cell beyond the reach (``tests/cases/spare_bad/make_case.py``), and requires all five faults.

Engine repair (ECO 2)
---------------------

The bench of release 1.5 is release 1.1's with ``eco/eco2_tb.patch``, which ``make eco2-source`` applies to the copy in ``build/eco2/source`` after both RTL patches. Four runs carry the checks of the repair as plusargs, and the first register request after ``cfg_rst_n`` is expected at the fourth ``cfg_clk`` edge after the release (the second in test mode). The cuts 2 ns before the edge that would set DONE, in ``done_race`` and in the 2-lane ``+flag_cuts``, expect DONE to stay clear.

=====================================  ==========================================================================
run and plusarg                        check
=====================================  ==========================================================================
``backpressure +column_bound``         levels at WIDTH 4095 and 4094, STRIPS 2 (``tests/cases/column_bound``),
                                       every word and STATUS against the model
``skip_ahead +reset_ports``            ``rst_n`` falls between two edges while a transfer is pending, and
                                       ``cfg_rst_n`` in an acknowledge cycle: at the first edge after the fall
                                       every TREADY, ``out_tvalid`` and ``cfg_ack`` is 0 and no handshake
                                       completes
``framing +short_resets``              ``rst_n`` pulses of 1, 2 and 3 ``clk`` cycles in an active smoothing step
                                       slot and in the drain of merge group 1; the design's assertions hold and
                                       the following levels are right
``pyramid +cfg_reset_start``           ``cfg_rst_n`` for 1.0 ns, from 1.5 to 3.95 ns after the edge that takes a
                                       START, with a STATUS read presented at its release: the first read
                                       acknowledged shows BUSY 1 whenever the engine took the START
``framing +surplus_strips``            STRIPS 138 at WIDTH 8 (``tests/cases/surplus_strips``), outside the
                                       twelve runs (``make eco2-bench-surplus``)
=====================================  ==========================================================================

``make eco2-bench-two-lanes`` adds ``+reset_ports``, ``+short_resets``, ``+cfg_reset_start`` and ``+column_bound`` to the three 2-lane runs. The bench cannot reach inside the engine, so ``tests/cfg_regs/cfg_regs_tb.sv`` tests the register block alone with its four reset synchronizers (``make eco2-cfg-regs-test``). It forces ``busy_last`` to take the synchronized ``rst_n`` one edge after every other flop, raises ``running`` 0.1 ns after a ``cfg_clk`` edge so that the busy synchronizer sees it an edge late, and shows a normal end of a level setting DONE.

``make eco2-fault-tests`` puts each mended fault back into the copy (``tests/faults/eco2_*.patch``), and each entry of ``signoff/fpn_merge_eco2.toml`` does the same in the sign-off's fault check.

=====================================  ==========================================================================
patch                                  first failure
=====================================  ==========================================================================
``eco2_1_column_bound.patch``          ``backpressure``: "merged word 1 (column_bound level 0 row 0 word 1)
                                       ... got 00000000000000000"; the surplus-strip run fails at row 137
``eco2_2_ports_in_reset.patch``        ``skip_ahead``: "reset ports: first clk edge after rst_n fell ... tready
                                       feat 1 skip 1 wgt 1"
``eco2_3_assertion_window.patch``      ``framing``: the simulator stops on ``u_merge.read_within_bound``, before
                                       the bench prints a reason
``eco2_4_done_under_reset.patch``      ``done_race``: "STATUS 00000002 two edges later, 00000000 expected", and
                                       the register block's test: "STATUS 00000022 after the release"
``eco2_5_busy_after_cfg_reset.patch``  every run at power-on: "cfg_ack is 1 in edge 4 after the release of
                                       cfg_rst_n", and the register block's test: "late busy"
=====================================  ==========================================================================

In the working build of release 1.5 the twelve runs took 18.6 s together in ``make eco2-bench`` beside a sign-off, the 2-lane runs 3.5 to 5.1 s each, the surplus-strip run 20.4 s and the register block's test under a second.

Known weaknesses
----------------

- The flow's timer finds the spare flops' clock pins unclocked behind their gates' tied enables, so the flow's constraint check leaves out exactly those pins (``flow/checks.tcl``). The sign-off's ``constrained`` check finds them clocked; no check of the project's own confirms the clock reaches them.
- No run switches a spare cell: the bench and the power check see them tied, and a later metal fix that uses them is not simulated here.
- The spare check measures the reach from each cell's centre to a module's centre. The capacity of three modules within 30 um holds for most cells but not for those along the core's edges and beside the macro row, which have one or two (``runs/spare_base.rst``); the check reports this and does not fail on it.

- Release 1.5's BUSY after a short ``cfg_rst_n`` with the busy synchronizer an edge late is reached only in the register block's test: in the whole engine at 889 ps ``running`` rises at least 0.4 ns before the next ``cfg_clk`` edge, and no placement of the reset moves it closer.
- The plant of the assertion window stops the run on the design's own assertion, so it prints no reason line, and the plant of the BUSY mend fails every run first on the edge of the first register request rather than in ``+cfg_reset_start``.
- The surplus-strip run and the register block's test run on the RTL alone, outside the sign-off's bench and its gate-level runs. WIDTH 100 with STRIPS 150, STRIPS 255 and HEIGHT 4095 are not simulated.
- Release 1.5 sets DONE or not when ``rst_n`` falls within one ``clk`` period before the edge that would set it. The runs cut 2 and 6 ns before that edge alone.
- The 2-lane runs are not part of the sign-off's bench, coverage or mutants, which build the RTL as it is, at 4 lanes.
- The cuts place ``rst_n`` against the edge that sets DONE at one phase of ``clk`` to ``cfg_clk``, as ``done_race`` does, and half a cycle from the nearest ``cfg_clk`` edge. No run asserts it close to the edge that opens the last cycle before the setting edge.
- Mutant 5 (``merge_unit`` skip read at every pixel) is seen at the pins, because skip words after a freed half are taken a cycle later, but the interface fixes no time for taking them, so no run checks that cycle.
- ``done_race`` meets the edge that sets DONE at one phase of ``clk`` to ``cfg_clk``, the one that its levels repeat; other phases reach that edge only by chance in the other runs.
- ``done_race`` writes DONE two edges before the edge that sets it only where its first level leaves the setting edge on the odd candidate, which this design and case do not; it writes one edge before instead.
- The fixed count from the last merged word to the smoothing start, the latency bounds and the release of banks are checked only by the RTL's assertions, which do not exist in the netlists.
- Assertions in the units are enabled from the first clock edge; a simulation from random register values without a reset at time 0 can fire them before the reset reaches the units.
- The output FIFO takes the destination and last bits of a word from the smoothing write flag; a merge and a smoothing write in one cycle would give a wrong TDEST, and only the ``single_writer`` assertion rules that out.
