# release 1.2, the 1.25 GHz grade of release 1.1: the same flow from the patched copy of the RTL,
# with clk at 800 ps, and the outline and pins of the floorplan that release 1.1 kept

# the die, core and pins of the base floorplan, fixed at RTL freeze from 53% utilization
export OUTLINE_DEF = build/fpn_merge/layout/floorplan.def
export SDC_FILE = constraints/func_1250.sdc
