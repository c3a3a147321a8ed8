Verification
============

The engine is checked against the reference model ``model/fpn_model.py`` by a self-checking testbench, ``tb/fpn_merge_tb.sv``, written from ``doc/interface.rst`` alone. Assertions in the RTL cover what the pins cannot show. The sign-off command runs the bench on the RTL and on both netlists, measures coverage and draws mutants; the project's own checks cover scan shift, unknown outputs after reset, idle power, stage use and the clock tree.

Reference model
---------------

The model computes every bit of every stream from a level's parameters, weights and inputs. Its tests (``python3 -m unittest model.test_model``) check hand-worked requantizer values (shift 0, 1 and 31, the largest scale, rounding of negative halves, saturation both ways), the wrap of the coarse term, a scalar re-computation of every merged and some smoothed pixels of a small two-strip level in image coordinates, and the word count and order of every stream. ``tests/cases/gen_cases.py`` writes the bench cases with fixed seeds; ``--check`` regenerates them and compares.

Bench runs
----------

Each run programs the register port, drives the three input streams, builds the weight stream from the case's weight tables, and compares every merged and smoothed word and its TLAST with the model's, in order. Every run checks the output protocol (data held while not taken), the register protocol (one acknowledge a cycle after the request is taken) and that no control output is unknown after reset, and has a watchdog.

================  ===========================================================================
run               what it covers
================  ===========================================================================
workload          128 channels, two strips of four rows, streams at full rate; prints the
                  cycles a smoothed pixel and the load and idle windows for power
bank_rotation     height 17 over a strip change, coarse ramp: bank rotation and strip seams (R1, R2)
skip_ahead        skip stream valid from the start, far ahead of the merge (R3)
two_channels      2 channels, a different scale and shift in every group; the bench's weight
                  stream is compared word by word with the model's (R4)
resets            ``rst_n`` alone and ``cfg_rst_n`` alone in mid-traffic, a START during and
                  just before a reset, parameter writes and START while running, a request
                  and stream words in the first cycle after each reset, a 513-row level
                  abandoned by reset, a full level with ``test_mode`` at 1 (R5)
backpressure      random gaps and long stalls on every input, random ``out_tready`` and six
                  holds of 400 to 2,000 cycles across row-slot boundaries (R6, S1, S4)
channels          three levels at 2, 48 and 128 channels (R7)
formats           shift 1 and 31, scale 65535, CSHIFT 31, saturation both ways, INT32 wrap of
                  the lateral sum and of the coarse term, shift bits 7 to 5 set
pyramid           a coarsest level without coarse input, then a two-strip level whose skip
                  stream is gathered from the first level's merged rows
odd_height        height 5 over two strips: the skip half of the last coarse row is freed (S3)
framing           a misplaced TLAST on each input stream sets its STATUS bit; the next START
                  clears it
================  ===========================================================================

All eleven runs pass in the simulator and in Verilator, 30 s together. The workload measures 1,096 cycles a smoothed 64-channel pixel at 4 lanes (specification: 1,120).

The elaboration check ``make lanes-check`` shows that ``LANES`` = 3 stops elaboration (R8).

Assertions in the RTL
---------------------

============================  ===================================================================
unit                          assertion
============================  ===================================================================
``smooth_array``              write address is the read address five registers later; write
                              within 8 cycles of the read; register-file data used only after a read
``merge_unit``                bank write follows its read; first and last pixel within 11 cycles;
                              partial-sum and skip data used only after a read
``lat_array``, ``out_requant`` register-file and input-buffer data used only after a read
``out_egress``                FIFO never overflows; every word had room reserved; one writer a
                              cycle; a word is held until taken
``stream_fifo``,              no overflow or underflow
``weight_queue``
``fpn_merge``                 one access a cycle to each SRAM; the smoothing pass starts exactly
                              23 cycles after the write of the last merged word of its newest row
============================  ===================================================================

Coverage and mutants
--------------------

Coverage of lines and branches is above the 90% bar. The two branches that no run reaches are the 2-lane packing in ``out_requant`` and the clamp for a strip that lies wholly outside the image.

The mutants check catches at least 26 of 30 drawn over all modules and 14 of 20 in control logic. The survivors of the run on the committed RTL change nothing that the pins can see:

===========================================  ========================================================
survivor                                     why no test catches it
===========================================  ========================================================
``wgt_ingress`` strip counter reset value    the counter is loaded at every START before it is used
``merge_unit`` skip read every pixel         reads the same word four times; the skip ingress then
                                             waits a little longer, and the output is unchanged
``lat_array`` lane-1 product valid stuck     the lane's products are loaded every cycle, and only
                                             valid ones are written
``sequencer`` row-valid load condition       the value loaded between issues equals the one at issue
``weight_queue`` header write enable         the header's last word is written over by itself
===========================================  ========================================================

Own sign-off checks
-------------------

The sign-off command does not trace scan chains or judge the targets below, so ``make own-checks`` runs them after it, on the routed layout. ``make own-check-tests``, which CI runs, gives each a bad input of its own from ``tests/cases/`` and requires it to fail and name every fault.

==================  ==========================================================================
target              what it judges
==================  ==========================================================================
``scan-shift``      every one of the 12 chains of the final netlist shifts a pattern from
                    ``scan_in`` to ``scan_out`` in the length that the chain file gives
``xprop``           no control output is unknown after reset, on the RTL and the synthesized
                    netlist, from unknown register values
``power-ratio``     idle against full-load standard-cell power at TT, 0.7 V, 25 C, from the
                    workload's activity on the final netlist and parasitics (limit 15%)
``stage-report``    stage use at SS on both fixed-latency paths (60% of the period, SRAM
                    access aside) and register fanout (24 loads)
``clock-report``    routed utilization (75%), insertion delay (half the period) and register
                    skew (10% of the period) at SS for ``clk`` and ``cfg_clk``
``lanes-check``     ``LANES`` = 2 and 4 elaborate and 3 is refused
``views-check``     the hand-off views against each other and against ``doc/integration.rst``:
                    pins, edges and layers, model arcs at SS and FF, chains, eight copies on
                    the track grid; run at the end of ``make views``
==================  ==========================================================================

The bad input of ``views-check`` is an abstract with a renamed pin and a pin moved to the north edge (``tests/cases/views_bad``). ``make_views.py`` there writes the other views from the pin table of ``doc/integration.rst`` around it, so the test needs no routed layout.

The SLVT share is checked after synthesis and after the final stage (``scripts/vt_share.sh``), and the placed fanout, floorplan and scan structure by ``make check-fanout`` and ``make check-layout`` in CI.

Known weaknesses
----------------

- ``LANES`` = 2 elaborates and was run with a copy of two cases repacked to the 2-lane layout, but it is not part of the bench.
- A write to STATUS bit 1 in the cycle in which DONE is set cannot be timed from the pins, so the stated outcome is not tested.
- The fixed count from the last merged word to the smoothing start, the latency bounds and the release of banks are checked only by the RTL's assertions, which do not exist in the netlists.
- Assertions in the units are enabled from the first clock edge; a simulation from random register values without a reset at time 0 can fire them before the reset reaches the units.
- The output FIFO takes the destination and last bits of a word from the smoothing write flag; a merge and a smoothing write in one cycle would give a wrong TDEST, and only the ``single_writer`` assertion rules that out.
