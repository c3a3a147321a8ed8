ECO 2: six engine faults and release 1.5
========================================

Six faults were found at the ports of the delivered function (release 1.1's RTL at 4 and 2
lanes) and in its constraints. They are repaired together as ECO 2 (``eco/eco2_rtl.patch`` on
the copy that ECO 1 patches, and ``constraints/func_eco2.sdc``), and the repair is laid out
once, as release 1.5: a new run of release 1.4's flow (``flow/spare.mk``) on the repaired RTL,
run 38 of ``runs/README.rst``, in ``build/fpn_merge_eco2`` at the flow's 8 threads. Releases
1.0 to 1.4 keep all six faults, and their layouts and constraints stay as they were built.

Faults and mends
----------------

====================================  ==================================================  ==================================================
fault                                 cause                                               mend
====================================  ==================================================  ==================================================
strip column bound wraps: WIDTH 4094  ``row0_limit`` in the sequencer is 13 bits signed,  14 bits signed; every other count and bound
and 4095 give zeros in strip 0, and   from WIDTH + 2 = 4097 down to 3 - 30 * 254          derived from WIDTH, HEIGHT, STRIPS and CHANNELS
strips more than 4096 columns past                                                        was checked and fits its field
WIDTH are computed inside the image
a TREADY, ``out_tvalid`` or           the five outputs are flops with a synchronous       each output is the AND of its flop and the
``cfg_ack`` is 1 at the first edge    reset, which fall only at that edge                 inverted synchronized reset of its domain,
after its reset falls                                                                     taken ahead of the test bypass
the design's assertions fail after    the look-back bounds are disabled only while the    the three bounds are checked only with no reset
an ``rst_n`` pulse of 1 to 3 cycles   reset is asserted, and look back to reads whose     in their window
                                      writes the reset cancelled
``rst_n`` in mid-level can set DONE   the busy synchronizer's second stage and            ``done_set`` is qualified with the synchronized
with the abandoned level's flags      ``busy_last`` can take the reset at different       ``rst_n``; ``rst_n`` in the last ``cfg_clk`` cycle
                                      edges                                               before the edge that would set DONE now leaves
                                                                                          DONE unset
BUSY reads 0 after a short            ``cfg_rst_n`` clears the request, and the engine's  BUSY adds the synchronizer's output, and the
``cfg_rst_n`` while the engine runs   busy level reaches ``busy_last`` three edges        register port takes its first request one edge
the START that it took                after the START, after the port reopens             after the release (fourth edge after the rise)
``cfg_rst_n`` paths into ``clk`` are  one ``set_max_delay`` of 4.0 ns from the pin        ``func_eco2.sdc`` bounds them by the ``clk``
bounded at 4.0 ns                     covers both receiving clocks                        period
====================================  ==================================================  ==================================================

Each RTL mend has a run of the bench that fails on the fault and passes after the mend, and the
fault is put back by a patch in ``tests/faults/`` that the sign-off's fault check and ``make
eco2-fault-tests`` plant (``doc/verification.rst``). On release 1.1's copy, with only the edge of
the first register request set back to the third, the runs failed as follows:

- ``+column_bound``: merged word 1 of strip 0 read ``00000000000000000`` where the model gives
  ``0d1eff0e1f414e522``, 480 words of strip 0 were wrong, and STATUS read ``0x00`` against the
  model's ``0x60``; ``+surplus_strips`` failed at row 137.
- ``+reset_ports``: all 15 resets in the run found a port at 1 at the first edge after the fall.
- ``+short_resets``: every pulse fired ``read_within_bound`` or ``first_within_bound``.
- ``done_race`` with its 2 ns cut set DONE (``0x02``), and the register block's test read
  ``0x22`` with ``busy_last`` taking the reset an edge late.
- ``+cfg_reset_start``: 7 of 18 trials read BUSY 0 from the first read after the release
  although the engine had taken the START; the register block's test with the synchronizer an
  edge late also read BUSY 0.

The mend of BUSY that adds only the synchronizer's output still failed 206 of 1,601 trials of a
sweep in RTL simulation, where the engine takes the START after a short pulse and the
synchronizer shows it only at the third edge after the release. The port therefore opens an
edge later. The constraint mend needs no run: the sign-off times the paths from ``cfg_rst_n``
into ``clk`` against 889 ps.

Changing ``constraints/func.sdc`` in place was tried first, at ``af0ad12``. A clean build of
that commit laid out all five earlier releases again with new netlists, although only the repair
is to be laid out, so ``04b8775`` put the file back and gave release 1.5 its own.

Runs 37 and 38
--------------

Both runs are release 1.4's flow, with its spare stage and settings unchanged, on the repaired
RTL. Run 37 gated the five ports with the reset nets that also carry the test bypass. Its
sign-off failed ``crossings``, and every other check that ended before the run was stopped
passed: ``cfg_rst_n`` reached ``u_cfg.cfg_ack``, ``cfg_rdata`` and
67 more registers past its synchronizer in the functional mode. Synthesis had built the
``cfg_clk`` bypass mux, which now also fed the ``cfg_ack`` gate, as one ``OA222x2`` with a
redundant term on the pin::

   Y = (!test_mode | cfg_rst_n) & (test_mode | stage2) & (cfg_rst_n | stage2)

With ``test_mode`` at 0 the pin cannot change ``Y``, but timing sees its arc open. Keeping the
reset nets whole in synthesis built both muxes that way. In run 38 the port gates take the
synchronizers' outputs ahead of the bypass (``rst_sync_out`` of ``reset_sync``), the muxes feed
the registers alone and are built as in release 1.4 (``NAND2`` and ``OA21``, whose pin arc
``test_mode`` at 0 closes), and the timing models carry no arc from a reset pin.

Against run 36 (release 1.4), from each run's final stage and own checks on the working build:

================================  ==================  ==================  ==================
figure                            run 36 (1.4)        run 37              run 38 (1.5)
================================  ==================  ==================  ==================
setup SS, final stage             +18.8 ps            +16.3 ps            +17.8 ps
hold SS / FF, final stage         +21.2 / +9.2 ps     +30.1 / +9.6 ps     +19.2 / +5.5 ps
clock buffers for ``clk`` (tree)  489                 511                 457
hold buffers                      3,586               3,947               3,033
instances, spares aside           56,303              56,464              55,260
memory clock leads                92.8 to 130.9 ps    98.9 to 107.4 ps    98.2 to 110.5 ps
full load, own power check        15.961 mW           15.943 mW           15.884 mW
idle, own power check             1.166 mW            1.194 mW            1.129 mW
================================  ==================  ==================  ==================

Run 38's own checks all passed on the working build: scan shift (12 chains, 1,243 cycles),
x-propagation on the RTL and the netlist, the power ratio (7.1%), the stage report (79.3% or
more of the period on every judged stage, at most 20 loads), the clock report (register skew
55.2 ps) and the spare check (reach 18.47 um). The memory clock leads that release 1.4 missed
came within 100 +- 15 ps with the same flow. Nothing in the flow changed, so this is the new
netlist's placement and not a cure: the cause in ``runs/release-1.4.rst`` still holds for the
flow.

Not run: HEIGHT 4095, WIDTH 100 with STRIPS 150 and STRIPS 255 are not simulated in the
project's runs, and the surplus-strip run and the register block's test run on the RTL alone.
