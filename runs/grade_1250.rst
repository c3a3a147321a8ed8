Speed grade at 1.25 GHz: scope and closure
==========================================

The grade is release 1.1's RTL (the patched copy of ECO 1) built again at an 800 ps ``clk``
in release 1.1's outline, with ``flow/grade_1250.mk`` over the release's settings. Its runs are
rows 15 and 16 of ``runs/README.rst``. Both start from the same synthesis and placement, and
run 16 differs only in the clock tree.

Scope before the first run
--------------------------

Every path loses 89 ps from 889 to 800 ps, so every endpoint with less than 89 ps of setup
slack in release 1.1 needed time back. ``make slack-scope`` with ``SCOPE_SLACK=89`` on release
1.1's routed layout (run 14, the flow's extraction at SS) counted them and the cells on the worst
path to each:

.. code-block:: text

   scope: 211 endpoints below 89 ps of setup slack at SS, worst 35.7 ps
   scope: 1642 cells on their worst paths: 738 LVT, 333 RVT, 571 SLVT
   scope: 57684 cells in the layout, 5905 SLVT (10.2%); with every path cell SLVT, 6976 (12.1%)

=============================  =========  ==============
class                          endpoints  worst slack
=============================  =========  ==============
merge requantizer products     70         +40.8 ps
output requantizer products    60         +48.5 ps
smoothing products             23         +53.2 ps
smoothing adder tree           18         +35.7 ps
other merge registers          19         +58.7 ps
other output registers         10         +63.1 ps
lateral array                  6          +70.7 ps
other smoothing registers      5          +59.4 ps
=============================  =========  ==============

No memory, port or clock-gate path was in scope. Made SLVT, every cell of these paths would
take the share to 12.1%, within the 25% limit, so the grade could take its speed from Vt
before area.

First placed run
----------------

Synthesis at 800 ps gave 51,456 cells and 14,043 um2, a starting utilization of 53.6% of the
frozen core against the 53% that fixed it (``floorplan.log``). At placement, with ideal clocks
and estimated wires, 21 endpoints failed (``make slack-scope SCOPE_SLACK=0`` on ``place.odb``):

=============================  =========  ==============  ==============================================
class                          endpoints  worst slack     cause
=============================  =========  ==============  ==============================================
lateral activation registers   10         -52.4 ps        the 3-bit pair select fans out to 64 mux bits
                                                          a lane, and placement left it behind chains
                                                          of INVx1 buffers (122 and 153 ps stages)
merge requantizer products     10         -29.5 ps        lane 1's multiplier, before sizing
port                           1          -20.0 ps        ``scan_out[11]`` against ideal clocks
=============================  =========  ==============  ==============================================

The smoothing products and adder tree, the memory read and write stages and the clock-gate
enables met at placement. Timing-driven placement resized cells and took the SLVT count from
5,510 to 2,377; the repairs after the tree brought it back to 12.9%.

Each failing class went to the repair after the tree, which sizes and swaps Vt. Once the tree
was built, one endpoint failed by 27.4 ps and, on global routes, by 6.7 ps: ``scan_in[0]``
into the scan input of ``u_cfg.launch_coarse_shift[2]``, a ``cfg_clk`` register. The path is
bounded by the 800 ps crossing limit, its input delay counts the port's 400 ps from the mean
``clk`` arrival (733 ps in all), and the port stands 100 um east of the ``cfg_clk`` registers.
On extracted wires it met with +32.0 ps (run 15) and +24.2 ps (run 16), so the estimate of
that wire was pessimistic and no change was made for it.

Memory clocks
-------------

Run 15 kept the flow of release 1.1, where each memory's clock is fed from the tree net that
comes nearest to a 100 ps lead. Its routed leads spread from 90.4 to 114.0 ps, inside the
plan's 100 +- 15 ps by chance. Run 16 makes the lead a target: with
``MEMORY_CLOCK_LEAD_TOLERANCE`` set, the clock tree stage gives a memory that is more than half
the tolerance early a weaker buffer at its pin, and the clock report fails a lead outside the
tolerance. Seven pins took a BUFx10 and one a BUFx8. ``make clock-report`` on run 16:

.. code-block:: text

  clk      registers   11708     283.3     301.2     337.0      53.8
  clk      memories       14     194.5     201.3     211.5      17.0
  clock leads of the memories 89.7 to 106.7 ps, target 100 +- 15 ps

The write stages are budgeted at the longest lead and the read stages at the shortest. The
worst routed slacks at SS of run 16, from the same report:

=======================  ========  =============  ============  ===========
memory                   lead      write setup    read setup    input hold
=======================  ========  =============  ============  ===========
``u_lat_in``             89.7 ps   +367.3 ps      +316.8 ps     +108.7 ps
``u_lat_psum0``          100.3 ps  +277.9 ps      +90.2 ps      +138.3 ps
``u_lat_psum1``          98.5 ps   +294.2 ps      +84.2 ps      +154.1 ps
``u_mbank0``             94.8 ps   +230.1 ps      +219.6 ps     +110.0 ps
``u_mbank1``             96.3 ps   +231.0 ps      +180.3 ps     +105.1 ps
``u_mbank2``             102.5 ps  +235.8 ps      +236.3 ps     +121.4 ps
``u_mbank3``             96.5 ps   +238.9 ps      +235.0 ps     +117.2 ps
``u_skip``               96.0 ps   +347.2 ps      +472.3 ps     +119.3 ps
``u_smooth_psum0``       104.1 ps  +282.9 ps      +88.5 ps      +123.0 ps
``u_smooth_psum1``       106.1 ps  +290.1 ps      +73.9 ps      +131.6 ps
=======================  ========  =============  ============  ===========

The register files list the lead of their write clock. The longest lead (106.7 ps, the read
clock of ``u_smooth_psum0``) and the shortest (89.7 ps, ``u_lat_in``) leave every write stage
over 229 ps and every read stage over 73 ps.

Before and after
----------------

Both runs from the flow's final stage logs, at SS and FF over both modes, on extracted wires.

=======================  ===============  ===============
figure                   run 15           run 16
=======================  ===============  ===============
setup at SS              +29.0 ps         +24.9 ps
hold at SS / FF          +29.9 / +10.3    +30.8 / +9.7 ps
hold buffers of the ECO  576              533
cells new or resized     808              779
router markers           0                0
area (cells and macros)  16,015 um2       15,997 um2
SLVT share               14.9%            12.9%
memory leads             90.4 to 114.0    89.7 to 106.7 ps
clk insertion, skew      336.5, 50.6 ps   337.0, 53.8 ps
=======================  ===============  ===============

Run 16's worst routed endpoints are the port path above, the smoothing tree's sign registers
(+25.5 ps) and the weight input registers (+26.2 ps). ``make slack-scope SCOPE_SLACK=60`` on it
counts 228 endpoints under 60 ps, 68 of them merge requantizer products.

The ECO stage repairs hold at FF to 3 ps. Detailed routing took FF hold from +9.9 ps at global
route to +0.7 ps (run 15) and -1.6 ps (run 16), and the stage added the buffers above.
