# release 1.2, the 1.25 GHz grade of release 1.1: the same flow from the patched copy of the RTL,
# with clk at 800 ps, and the outline and pins of the floorplan that release 1.1 kept

# the die, core and pins of the base floorplan, fixed at RTL freeze from 53% utilization
export OUTLINE_DEF = build/fpn_merge/layout/floorplan.def
export SDC_FILE = constraints/func_1250.sdc

# the memories' clock lead is a target with a tolerance, so that the write stages keep their
# budget at the longest lead and the read stages at the shortest; an early memory gets a
# weaker buffer at its clock pin
export MEMORY_CLOCK_LEAD_TOLERANCE = 15
export MEMORY_CLOCK_TRIM_BUFFERS = BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L

# the floorplan check's window starts a point under the grade's own starting utilization,
# 53.6% of the core against the 53% that fixed the outline
export MIN_PLACED_UTILIZATION = 52.6
