Crossings: the qualified sources
================================

A level's run parameters cross from ``cfg_clk`` to ``clk`` as a held copy. The START write
loads the launch registers ``u_cfg.launch_*`` from the register file, and the engine copies
them into its own ``clk`` registers in the cycle in which the synchronized request rises.
The ``qualified`` entry of ``signoff/fpn_merge.toml`` listed ``u_cfg.*`` as its source, so
it took any register of ``u_cfg`` in ``cfg_clk`` as held data. A new path from another of
them into ``clk``, such as a parameter read from the register file past its launch copy,
would have been accepted as qualified, because the enable of the ``clk`` register that it
reaches still follows the request synchronizer.

The entry now names the six launch register groups. On the routed layout of run 12 these
are the only ``u_cfg`` registers that reach ``clk`` other than ``u_cfg.request``, which has
its own synchronizer entry.

==============================  ====  ==========================================  =========
source                          bits  ``clk`` registers                           crossings
==============================  ====  ==========================================  =========
``u_cfg.launch_channels``       8     ``lateral_steps`` and ``words_per_pixel``   33
``u_cfg.launch_height``         12    ``height``                                  12
``u_cfg.launch_width``          12    ``width``                                   12
``u_cfg.launch_strips``         8     ``strips``                                  8
``u_cfg.launch_coarse_enable``  1     ``coarse_enable``                           1
``u_cfg.launch_coarse_shift``   5     ``coarse_shift``                            5
==============================  ====  ==========================================  =========

The check reads the layout through ``[files] def``, which now takes its folder from the
variable ``layout`` (``build/fpn_merge/layout`` by default), so a run on another layout
gives ``-D layout=DIR``. It also reads ``design.json`` and both modes' constraints, and
neither the synthesized netlist nor the GDS.

The bad input is a copy of run 12's ``final.def`` made by ``scripts/crossing_bad.tcl``. It
moves the one gate input in the data cone of ``u_cfg.width[3]`` that reads
``u_cfg.launch_width[3]`` (``_058079_/B3``) to the output net of the register file's
``u_cfg.width_reg[3]``, with the same polarity. Nothing else in the file changes.

==================  ==============  =========  ========  =======
layout              source list     crossings  unlisted  verdict
==================  ==============  =========  ========  =======
run 12              ``u_cfg.*``     84         0         pass
run 12              launch groups   84         0         pass
run 12, bad input   ``u_cfg.*``     84         0         pass
run 12, bad input   launch groups   84         1         fail
==================  ==============  =========  ========  =======

The runs on run 12 were ``signoff run signoff/fpn_merge.toml --only crossings -D
layout=DIR``, where ``DIR`` held run 12's routed layout. The runs on the bad input were
``make crossing-test RESULTS=DIR``, which builds the input, runs the same command on it and
passes only when the run fails and names the path. With the old list (the entry given
``from = ["u_cfg.*"]`` in a copy of the configuration, passed as ``CROSSING_CONFIG``) the
target failed because the run passed, with the new path counted among 71 qualified
crossings. With the launch groups the run reported::

    FAIL  crossings    6 of 7 items passed, 69 s
            fail unlisted/func: 1 crossings with no [[crossing]] entry: u_cfg.width_reg[3] (cfg_clk) to u_cfg.width[3] (clk). Mend the design, or list them (drafts in .../crossings/unlisted.toml)
                scheme = "?"; from = ["u_cfg.width_reg[3]"]; to = ["u_cfg.width"]
            pass qualified/u_cfg.launch_channels: 70 crossings
    SIGNOFF FAIL fpn_merge (not signed off): 0 passed; failed: crossings; ...

``crossing-test`` needs a routed layout, so CI does not run it, and ``make signoff`` does
not call it either. The check judges structure only: that the launch registers hold still
while the request crosses is left to the testbench's ``resets`` test.
