Design review
=============

The plan was reviewed twice before design work, each time by reviewers who had only the requirements and the plan, and each later change of the architecture was reviewed again before its design work. Each finding below was worked through a concrete case, the plan was changed, and the change is part of ``doc/plan.rst`` and, where it touches the ports or registers, ``doc/interface.rst``. The last column names the bench run (``+test=NAME``), assertion, check or run record that covers it.

First review
------------

====  ========  ===========================================================  ==================================================  ===============================
#     severity  failing case                                                 fix                                                 covered by
====  ========  ===========================================================  ==================================================  ===============================
R1    high      Banks chosen by image row: at a height of 17 the first row   Bank index from a slot counter that runs on across  run ``bank_rotation`` (height
                of a strip overwrites a bank that the smoothing of the       strips and levels; the image row only selects the   3, two strips)
                previous strip still reads, or the release interlock         rows that read as zero.
                deadlocks.
R2    high      Strip origins at ``30k`` or ``30k-1`` give a coarse window   Strip ``k`` covers ``30k-2`` to ``30k+29`` and      run ``bank_rotation`` (coarse
                of 17 pixels or 144 words a row, and column 0 is never       smooths ``30k-1`` to ``30k+28``; the skip stream    ramp, columns 0 and the seam)
                smoothed.                                                    carries a 16-column window per strip.
R3    high      The skip ingress wrote whenever the merge was idle, so       A full flag on each half of ``u_skip``; the stream  run ``skip_ahead``
                coarse row 2 overwrote row 0 before fine row 1 was merged.   is held while its half is full.
R4    high      At 2 input channels the tail of every group was              Each requantizer loads its own copy of scale and    run ``two_channels``
                requantized with the next group's scale.                     shift when the group's drain starts.
R5    high      Run parameters read across the crossing tore (a shift seen   Parameters held in launch registers and copied by   run ``resets``
                as 111 between 011 and 100); a reset of ``clk`` alone left   the start handshake; both ends of every handshake
                the start pending and the level ran twice.                   are cleared by either reset.
R6    medium    Under output back-pressure or a late weight, issue stopped   Step slots 0 to 2 of a row slot issue as one, once  run ``backpressure``; RTL
                between step slots 0 and 2, so smoothing started a variable  their weights are held and output room is           assertion on the count
                time after the last merged word.                             reserved.
R7    medium    Below 128 channels the weight order ran out of lateral       The stream follows the issue order step slot by     run ``channels`` (2, 48 and
                words in mid-group and loaded a bias as taps.                step slot; the lateral idles for the rest of a      128 channels)
                                                                             group.
R8    medium    ``LANES`` = 3 cannot be built (64/3 groups, 8/3 pixels a     ``LANES`` is 2 or 4; elaboration stops otherwise.   ``make lanes-check``
                word).
R9    high      A window that shifts one column a cycle has flop-to-flop     Circular window loaded from the bank data with a    routed per-stage report of
                stages of about 150 ps at SS against the 60% rule.           tap select ahead of the multipliers.                both fixed-latency paths
R10   low       Straps on M5 and M6 put supply metal on signal layers.       Rails on M1 and M2 and a mesh on M8 and M9 only.    floorplan check in CI;
                                                                                                                                 sign-off IR-drop check
====  ========  ===========================================================  ==================================================  ===============================

Second review
-------------

====  ========  ===========================================================  ==================================================  ===============================
#     severity  failing case                                                 fix                                                 covered by
====  ========  ===========================================================  ==================================================  ===============================
S1    high      With ``out_tready`` only captured in a flop, the output      ``out_tready`` drives the load select of a          every bench run (output
                register cannot tell in cycle t+1 whether word A was taken   two-entry output register through one or two        protocol monitor), run
                in cycle t, so words are duplicated or lost under            gates, budgeted from its 400 ps arrival.            ``backpressure``
                back-pressure.
S2    high      Root clock gates closed during reset kept the synchronous    Every root gate enable is forced to 1 while the     gate-level simulation from
                reset from the merge valids at power-up; stray valids then   synchronized reset is asserted.                     random starts and all ones
                wrote banks at the first start.
S3    high      At an odd height the half of ``u_skip`` holding the last     A half is freed after the last fine row that uses   run ``odd_height`` (height 1,
                coarse row was never freed, and the next strip hung.         it, ``2c+1`` or the strip's last row.               three strips)
S4    medium    The combined issue of step slots 0 to 2 needs three lateral  A third lateral word register ahead of the shadow;  run ``backpressure`` (weight
                word sets and the first smoothing words before issue, but    the idle current set is loaded before issue.        gaps at row starts); RTL
                only two sets existed.                                                                                           assertion on the count
S5    medium    Column -1 of strip 0 shares an output word with column 0,    Every strip sends local columns 1 to 30 in the      every run with one strip; the
                so it cannot be left out alone, and the pairing was          same pairing; global column -1 of strip 0 is sent   2-lane runs of ``make
                ambiguous.                                                   as 0. At 2 lanes columns 31 and 32 are sent as 0.   bench-two-lanes``
====  ========  ===========================================================  ==================================================  ===============================

Checked and found to close: 5,852 um2 of macros and a core of about 193 x 121 um at 53%; 198 pins on the west edge, 172 on the south and 68 on the east; 33,024 cycles a row slot and 1,100.8 cycles a smoothed pixel at 128 channels, which the RTL holds below 128 channels (it takes 33,029 and 1,101 at 128, ``doc/plan.rst``); 6,288 weight words a row slot, 19% of the weight stream's capacity. Static IR drop was not assessed in review, because the technology LEF has no layer resistances; the sign-off run measures it.

Review of ECO 1
---------------

The saturation flags of release 1.1 were reviewed in the same way, against the requirements, the plan and the released design, across ordinary operation, resets, mode changes and the budgets.

====  ========  ===========================================================  ==================================================  ===================================
#     severity  failing case                                                 fix                                                 covered by
====  ========  ===========================================================  ==================================================  ===================================
E1    high      The ``clk`` flags were cleared at the parameter copy of      The flags are cleared by ``level_start``, at an     run ``formats`` with
                the launch, which comes while the requantizers' root clock   edge where the root gate is open, as the framing    ``+flags=sequence`` (a clipping
                gates are still closed after the previous level, so the      flags are.                                          level then a clean one, for each
                clear was lost and a clean level after a clipping one                                                            array); fault
                reported a clamp.                                                                                                ``eco1_e1_clear_at_launch``
E2    medium    DONE stays set across a START. With the flags read as 0      The flags are loaded only in the cycle that sets    STATUS read in every ``cfg_clk``
                from the START's acknowledge, STATUS showed DONE = 1 beside  DONE and hold until the next DONE or                cycle from START to DONE and a
                flags of no level, and a START ignored under ``rst_n``       ``cfg_rst_n``.                                      START under ``rst_n`` (same run);
                erased the previous level's flags.                                                                               fault ``eco1_e2_flags_from_start``
E3    medium    With a reset on the ``clk`` flags, ``rst_n`` in the last     The ``clk`` flags take no reset. Their only clear   ``rst_n`` after DONE (same run)
                ``cfg_clk`` cycles of a level, after ``running`` fell and    is ``level_start``.                                 and across the end of a clipping
                before DONE was set, cleared the flags under a DONE that                                                         level (runs ``done_race``,
                was then set.                                                                                                    ``odd_height`` and
                                                                                                                                 ``two_channels``, three phases);
                                                                                                                                 faults ``eco1_e3_clk_flag_reset``
                                                                                                                                 and
                                                                                                                                 ``eco1_e3_no_done_under_reset``
====  ========  ===========================================================  ==================================================  ===================================

Checked and found to hold: ``running`` falls at least 190 ``clk`` cycles after the last requantization, so the copy at DONE is safe; ``in_image`` gates every output byte of both units, column -1 of strip 0, surplus strips and the unused 2-lane columns included; merge stage 7 is 675 ps with 170 ps of slack, and the largest register fanout in the touched stages is 17 of 24.

Review of the speed grade
-------------------------

The 1.25 GHz grade of release 1.2 was reviewed against the requirements, the plan and the measured figures of release 1.1, across ordinary operation, limits and mode changes, and the budgets.

====  ========  ===========================================================  ==================================================  ========================================
#     severity  failing case                                                 fix                                                 covered by
====  ========  ===========================================================  ==================================================  ========================================
G1    high      The grade's limits stood outside the lock. Had the best of   The grade's limits are locked as the release's      sign-off of ``fpn_merge_1250`` against
                three attempts reached 820 ps, a limits file at 820 ps       are, and ``clk`` stays at 800 ps. A miss is listed  ``signoff/fpn_merge_1250.limits.toml``
                would have passed, and a macro with about 20 ps of negative  as open with its worst slack at 800 ps, and the     (``runs/release-1.2.rst``)
                setup slack at 800 ps would have gone into an 800 ps slot    grade is then not signed off.
                as signed off.
G2    high      The speed-up was scoped to paths within 47 ps of the         Scope is every endpoint with less than 89 ps of     count in ``runs/grade_1250.rst`` (``make
                period. Every path loses 89 ps at 800 ps, so a stage with    slack in release 1.1, the fixed-latency stages      slack-scope`` on release 1.1); the
                80 ps of slack in release 1.1 ends 9 ps short, and every     included. The cells on their worst paths are        grade's first placed run, judged by path
                judged stage above about 755 ps fails, which is nearly all   counted before the first run, so that the SLVT      class (same file)
                of both fixed-latency paths.                                 they need is known to fit 25%.
G3    medium    The outline is fixed at 26,220 um2 of core with 5,852 um2    The outline stays as fixed at RTL freeze from 53%.  floorplan check on
                of macros, and a grade netlist with 5% more cell area than   The grade's starting utilization is reported        ``build/fpn_merge_1250`` (``make
                the frozen one starts at about 54.5% in it. The floorplan    against 53%, speed is taken from Vt before area,    grade-check-layout``), seen to fail on a
                derived its core from the synthesized area at 53%, so the    and the grade's floorplan check holds it to the     moved pin and a mirrored macro (``make
                grade would have got a larger die and moved pins, and the    base's die, pins and macros with its own            grade-check-layout-test``)
                floorplan check, which compared no die or pin positions,     utilization window.
                would have passed it.
G4    medium    Memory stages were budgeted with one 100 ps lead and no      The memory clock lead is a clock-tree target of     clock report of the grade (lead of each
                launching clock-to-output. Release 1.1's leads spread from   100 +- 15 ps at SS. Writes are budgeted at the      memory clock pin, fails outside
                76 to 161 ps. A write into a memory with the 161 ps lead     longest lead with clock-to-output and OCV, reads    100 +- 15 ps); routed memory-path slacks
                must arrive by 800 - 161 - 55 - 27 = 557 ps less the         at the shortest, and the figures are marked as      in ``runs/grade_1250.rst``
                launching clock-to-output, and the merged-bank write is one  estimates.
                such stage.
G5    medium    The fallback RTL change was checked only against the cycle   An RTL change for the grade is held to the cycle    fixed-latency report of the grade
                bounds and the bench. Splitting an 820 ps stage in the       bounds, the 24 loads and every judged stage         (``runs/fixed_latency_1250.rst``). No
                middle gives two stages of about 435 ps, under the 480 ps    between 480 ps and its setup limit after routing.   RTL change was needed, and the grade
                floor of the 60% rule, and the patch would have passed       A new stage takes logic from its neighbours.        closed on release 1.1's RTL as it is.
                every listed check.
====  ========  ===========================================================  ==================================================  ========================================

Review of the power recovery
----------------------------

Release 1.3's plan was reviewed against the requirements, release 1.1's measured power and the limits that bound the cut, before the first run. The findings below were put into the plan and the locked limits before any layout was built, and each is covered by a check of the build.

====  ========  ==========================================================  ==================================================  ========================================
#     severity  failing case                                                fix                                                 covered by
====  ========  ==========================================================  ==================================================  ========================================
P1    high      The goal left the workload window to the configuration.     The locked limits fix the run (``test=workload``)   sign-off of ``fpn_merge_lp`` against the
                Release 1.1's whole run holds 4,425 nJ of standard-cell     and the window (its own ``load_start_ns`` to        locked limits, goal
                energy in 243,122 ns; outside its full-load window the run  ``load_end_ns``), and the goal is an absolute       ``standard_cell_power_mw``; the power
                averages 15.2 mW, under 85% of its 18.2 mW, so a window     maximum of 85% of release 1.1's figure measured     check of the same window with its bound
                set there passes release 1.1's layout unchanged. A goal     the same way, macros taken out.                     of 18.25 mW, seen to fail on release
                taken from the full-load figure against the whole run's                                                         1.1's layout (``make
                18.2 mW passes it too.                                                                                          lp-power-bound-test``)
P2    high      The plan asked for half of release 1.1's 4,046 hold         Hold buffers are held to no more than release       instance report of the routed
                buffers. They draw 0.06 mW, about 1% of the cut, while a    1.1's 4,046 and reported by class, and the skew     ``fpn_merge_lp`` (hold buffers by what
                looser skew target and slower leaves grow the shift-link    target is set from hold first.                      they protect), every routed run in
                and register-to-register classes one for one with skew.                                                         ``runs/power_recovery.rst``
P3    high      The plan said the memories keep a lead of 100 +- 15 ps,     The grade's tolerance and trim are carried over,    clock report of ``fpn_merge_lp``: the
                but release 1.1 trims nothing and its leads were 91 to 134  the feeds are chosen after the leaves are sized,    lead of each memory clock pin on the
                ps. Resizing the leaves after the feeds are chosen moves    and the lead is judged and trimmed on the routed    routed tree (runs 24 to 27)
                the mean register arrival, and every lead with it.          tree (``flow/memory_lead.tcl``).
P4    high      Larger banks with ``ICGx1``, the only gate allowed, fail    Banks are capped at what their gate drives within   bank-size list of release 1.1 before the
                the 60 ps clock slew at TT: it reaches 60 ps at about 6.6   60 ps, and ``ICGx2`` to ``ICGx4`` are allowed for   first run (``doc/plan.rst``, ``make
                fF. Merging two average banks under one ``ICGx1`` fails     this build in synthesis and layout, with their      lp-power-groups``); clock slew in the
                the sign-off's clock-pin slew, and a buffer below the gate  power counted.                                      sign-off
                spends most of the saving.
P5    medium    The idle cap was written as 1.42 mW, which release 1.1's    The cap is release 1.1's 1.421 mW from the same     idle window of the power check of
                own 1.421 mW fails, and the plan put idle power in the      check, and the plan names the ungated branch and    ``fpn_merge_lp`` (``make
                trunk to the root gates. The power report puts 1.204 of     the memory clock buffers as what sets it, so that   lp-own-checks``)
                1.419 mW on the ungated ``clk`` branch: the sequencer,      a change to the memory feeds is judged against it.
                ``u_cfg``, the reset synchronizers and the 14 memory clock
                pins behind 28 buffers.
====  ========  ==========================================================  ==================================================  ========================================

The review also split the budget: Vt recovery can give at most the leakage, and the hold buffers a few hundredths of a mW, so most of the cut must come from the tree's sizing and the gating.


Spare-cell base (release 1.4)
-----------------------------

Release 1.4's plan, the spare-cell base of release 1.3, was reviewed against the requirements, release 1.3's records and settings and the sign-off's documentation, for failures in ordinary operation, at limits and mode changes, and against the budgets. The plan was changed for each finding before the first run, and each is covered as the last column says; the make targets named there are those of ``spare/spare.mk`` and ``scripts/signoff_checks.mk``.

====  ========  ==================================================  ============================================  ==================================================
#     severity  failing case                                        fix                                           covered by
====  ========  ==================================================  ============================================  ==================================================
S1    high      The plan tied the spare flops' clock pins. The      Each module has an ``ICGx1`` whose enable     The sign-off's ``constrained`` of
                timer's constraint check reports every register     and test enable are tied low and whose clock  ``fpn_merge_spare``: no register clock pin without
                clock pin that no clock reaches, so 80 spare flops  pin joins the gated clock of the nearest      a clock (early run on run 30's placement, and run
                stop the flow's check before global placement and   unit's root gate; both spare flops take its   30's sign-off). The flow's own timer still found
                fail the sign-off's; no allow kind covers a         output.                                       the spare clock pins unclocked (run 28), so the
                register, and a clock defined on the spare pins                                                   flow's constraint check at global placement, which
                would time no path.                                                                               CI runs (``spare-place``), leaves out exactly
                                                                                                                  those pins and fails on any other item.
S2    high      The scan stitch takes every ``SDFH*`` instance.     Flop replacement, gate test enables, chain    The own scan shift check on the routed
                Clocked spares would join the chains, about seven   stitching and tie removal skip every          ``fpn_merge_spare`` (``spare-own-checks``); the
                a chain, and with their scan enable tied low each   ``spare_*`` instance.                         spare check reads the chain file and fails on a
                would load its tied data in shift, so every such                                                  spare flop in it (``tests/cases/spare_bad``, in
                chain shifts out a constant.                                                                      ``own-check-tests``).
S3    medium    The plan claimed a 20 um reach from about 40        A uniform grid of at most 20 um pitch over    The spare check's reach figure on the routed
                density-weighted modules; weighting thins the       the core, modules added where a halo cuts     layout (18.47 um on runs 30 and 36, bound 20 um), and its
                sparse half to a 22.6 um pitch, and cells below a   the grid, weighting that only adds: about 50  bad input with a cell beyond the reach
                halo edge midway between columns lie beyond 20 um.  modules.                                      (``tests/cases/spare_bad``).
S4    medium    The plan said the chain file stays release 1.3's,   Only the chain count and lengths stay         The views of release 1.4 (``spare-views``) with
                but placement around the fixed modules moves flops  release 1.3's; the chain file is written      their chain file and the views check; scan shift
                across the stitch's bands, so release 1.3's         anew from the placement and handed over with  through the 12 chains in the own checks.
                patterns would shift wrong data on release 1.4.     release 1.4.
====  ========  ==================================================  ============================================  ==================================================

The review also found that a module of the first mix is 6.86 um wide and 1.85 um2, 7.83 um and 2.1 um2 with the gate; that no spare cell is on the build's don't-use lists; and that the tied data, scan-in and scan-enable pins are constant and raise no unconstrained endpoint, which the sign-off's ``constrained`` check of runs 30 and 36 bore out in both modes. The capacity claim was restated to count the modules within 30 um, which the spare check reports: on release 1.4 (run 36), 117 standard cells have one module within 30 um and 3,501 have two, most of them along the core's edges and the rest beside the macro row, so a fix of the plan's full size there draws on modules further away or becomes a base-layer change.
