Runs
====

Each row is one run of the layout from the placed database, with the RTL and synthesis of
``runs/lanes.rst``. Setup is the worst slack at SS and hold the worst at SS and FF, over
both modes, on extracted wires from detailed routing on (on global routes and placement
before). Overflow is the count of global-route edges over their capacity less the 25%
adjustment; every such edge still had free tracks. Markers are those of the router's own
check of the final database. Area is standard-cell area with taps, without fill.

===  ==============================  ===============  ========  =========  =============  ========  ==========  ======  ===========================
run  stage reached                   setup SS         TNS       hold SS    hold FF        overflow  markers     area    record
===  ==============================  ===============  ========  =========  =============  ========  ==========  ======  ===========================
1    clock tree, global route        +27.5 ps (GR)    0         +24.4 ps   +10.2 ps       129       not routed  15,039  ``memory_clocks.rst``
2    detailed route                  +11.4 ps (GR)    0         +30.2 ps   +10.0 ps       169       stopped     15,664  ``first_route.rst``
3    GDS                             +7.7 ps          0         +20.3 ps   +4.6 ps        154       6,658       15,498  ``first_route.rst``
4    GDS, grid centred               +7.8 ps          0         +20.3 ps   +4.6 ps        154       448         15,498  ``first_route.rst``
5    GDS, macros one site apart      +17.3 ps         0         +27.0 ps   +9.7 ps        176       2           15,661  ``first_route.rst``
6    GDS, two sites, port buffers    +22.3 ps         0         +16.8 ps   +7.2 ps        123       0           15,608  ``first_route.rst``
7    GDS, RTL with lane copies       +20.6 ps         0         +15.3 ps   +2.5 ps        93        0           16,063  ``signoff.rst``
===  ==============================  ===============  ========  =========  =============  ========  ==========  ======  ===========================

Runs 3 and 7 went through the whole sign-off (``signoff.rst``). Run 7 is the first on the
RTL that copies the high-fanout registers of both fixed-latency paths (49,912 synthesized
cells against 46,917), so its outline is larger.

Run 8 is run 7's flow with the macro grid's cut pitch and the listed crossings and unread
inputs (commit ``17bc372``): setup +18.4 ps at SS and hold +6.3 ps at FF in the flow's own
extraction, no router marker. Its whole sign-off run (``signoff run --record``, 57 minutes at
``-j 8``) read setup +24.6 ps and hold +5.6 ps, and passed every check but ``crossings``,
where chain 0 ran from the first stage of ``u_cfg.g_error_sync[1]`` into the lockup latch.
DRC passed with the grid changes. The stitching was fixed afterwards (``1fb307d``) and not
signed off again. The own checks on run 8: scan shift of 12 chains of 986 and 987 flops,
four-state outputs on RTL and netlist, idle power 5.0% of full load (1.120 of 22.208 mW at
TT), stage report with the least judged stage at 73.4% and 19 loads at most.
