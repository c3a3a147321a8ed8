# ports
export PORT_BUFFER = BUFx4_ASAP7_75t_R

# clock tree
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export CTS_WIRE_LAYER = M5
export CTS_MAX_SKEW = 30
export MEMORY_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export MEMORY_CLOCK_LEAD = 100
export MEMORY_CLOCK_PATH = 50
export SCAN_REORDER_RUN = 32
export ROOT_GATE_PITCH = 2.16
export MIN_CLOCK_ROUTING_LAYER = M4

# repair after the tree, at both corners and in both modes
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 10

# routing
export ROUTING_LAYER_ADJUSTMENT = 0.25
export ROUTE_ITERATIONS = 64
export ROUTE_SETUP_LIMIT = 20
export ROUTE_HOLD_LIMIT = 5

# eco on the routed database
export ECO_HOLD_MARGIN = 3

# fill
# the filler next to a cell takes that cell's threshold voltage implant
export FILL_CELLS = $(foreach vt,L R SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))

# gds
export GDS_FILES = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export GDS_ALLOW_EMPTY = fake.*
export LAYER_MAP = $(PLATFORM_DIR)/KLayout/asap7.lyt
