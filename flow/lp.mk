# release 1.3, the power recovery of release 1.1 at the same 889 ps clk: the same flow from the
# patched copy of the RTL, in the outline and with the pins of the floorplan that release 1.1 kept.
# Each setting below was judged by the power check on the clock tree stage's database
# (runs/power_recovery.rst).

# the die, core and pins of the base floorplan, fixed at RTL freeze from 53% utilization
export OUTLINE_DEF = build/fpn_merge/layout/floorplan.def

# fewer, larger gated banks: release 1.1's ICGx1 gates took banks of 5 to 6 flops, while a gate
# of twice the drive reaches about 21 flops within the 60 ps clock slew at TT; banks of up to 12
# halve the gates, and the tree's sinks with them
export CLOCK_GATE_CELL = ICGx2_ASAP7_75t_R
export CLOCK_GATE_MAX_BITS = 12

# the larger gates are allowed in layout too, so that repair may size a gate to its bank
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* ICGx5* ICGx6* ICGx8* \
  INVx*_ASAP7_75t_SL BUFx*_ASAP7_75t_SL HB*_ASAP7_75t_SL DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL

# a tree of smaller buffers: BUFx12f only at the root, and leaves that aim at 55 ps of slew at
# SS in place of the libraries' 35 ps, within the 60 ps that the sign-off allows at TT
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_OPTIONS = -max_slew 55

# the skew target stays at release 1.1's 30 ps, which the hold budget sets: the hold buffers of a
# routed run are held to release 1.1's 4,046

# the memories' clock lead is a target with a tolerance, as for the speed grade; an early memory
# gets a weaker buffer at its clock pin, chosen after the leaves are sized
export MEMORY_CLOCK_LEAD_TOLERANCE = 15
export MEMORY_CLOCK_TRIM_BUFFERS = BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L

# the floorplan check's window starts a point under the build's own starting utilization, 52.3%
# of the core against the 53% that fixed the outline
export MIN_PLACED_UTILIZATION = 51.3

# the feeds aim at a lead of 105 ps; once the memory buffers are placed, a feed that leaves its
# memory later than 7.5 ps past the aim moves up the tree by a level, up to two, since placing
# them moved leads by up to 21 ps. On the routed tree the ECO stage weakens the buffer at an early
# memory's pin and moves a late memory's feed up by a level, so that each lead comes within 7.5 ps
# of 100 ps, since routing moved leads by up to 14 ps more
export MEMORY_CLOCK_FEED_LEAD = 105
export MEMORY_CLOCK_LATE_STEPS = 2
export MEMORY_CLOCK_ROUTED_TRIM = BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
  BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
