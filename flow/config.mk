export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export MACROS = fakeram_256x128 fakeram_256x64 fakeregfile_64x64

# libraries
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VT_TAGS = LVT RVT SLVT
export LIB_FILES = $(foreach vt,$(VT_TAGS),\
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# synthesis
export SYNTH_EFFORT = medium
export SLVT_MAX_PCT = 25

# floorplan
export CORE_UTILIZATION = 53
export CORE_ASPECT_RATIO = 1.6
export CORE_MARGIN = 1.08
export PLACE_SITE = asap7sc7p5t
export MACRO_WEST_OFFSET = 18
export MACRO_HALO = 3
export MACRO_CHANNEL = 6
export MIN_ROW_WIDTH = 14
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE = 25
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# power grid
export PDN_STRAP_PITCH = 7.2
# the via stacks under an m9 strap are as wide as the strap; m7 takes 0.64 um at most, and at
# 0.6 um the pads of m5 end on its forbidden widths
export PDN_STRAP_WIDTH = 0.62

# scan
export SCAN_CHAINS = 12
export SCAN_FLOP = SDFHx1_ASAP7_75t_
export LOCKUP_LATCH = DLLx1_ASAP7_75t_L

# placement
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.62
export MAX_REGISTER_LOADS = 24
export MAX_PLACED_UTILIZATION = 75
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* \
  INVx*_ASAP7_75t_SL BUFx*_ASAP7_75t_SL HB*_ASAP7_75t_SL DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL
