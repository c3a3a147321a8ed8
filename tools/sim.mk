BENCH_TOP ?= fpn_merge_tb
BENCH_DIR ?= build/tb
BENCH_BIN = $(BENCH_DIR)/obj/$(BENCH_TOP)
BENCH_JOBS ?= 4
KIT_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog

# the kit's fakeram model ORs each write into the old word, so the run-time copy stores the written word
BENCH_RAMS = $(BENCH_DIR)/fakeram_256x128.v $(BENCH_DIR)/fakeram_256x64.v
# the clock gate cell's kit model needs timing annotation, so a plain latch model stands in for it
BENCH_CELLS = tb/cells/ICGx1_ASAP7_75t_R.v
BENCH_SOURCES = $(BENCH_RAMS) $(BENCH_CELLS) models/fakeregfile_64x64.v -f $(BENCH_RTL) -f $(BENCH_TB)
BENCH_INC = $(dir $(BENCH_RTL))

# BENCH_SOURCE names a patched copy of the project, such as an ECO's, whose rtl/ and tb/ replace the tree's own
BENCH_SOURCE ?=
RTL_SOURCE = $(or $(BENCH_SOURCE),.)
BENCH_TB = $(if $(BENCH_SOURCE),$(BENCH_DIR)/tb/files.f,tb/files.f)

# another lane count, or a patch for a test of the bench, builds a copy of rtl/ in the bench folder
BENCH_LANES ?=
BENCH_PATCH ?=
ifeq ($(BENCH_LANES)$(BENCH_PATCH)$(BENCH_SOURCE),)
BENCH_RTL = rtl/files.f
else
BENCH_RTL = $(BENCH_DIR)/rtl/files.f
endif

.PHONY: bench-build bench-run bench-poppy cfg-regs-test

$(BENCH_DIR)/%.v: $(KIT_VERILOG)/%.v
	@mkdir -p $(BENCH_DIR)
	sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@

$(BENCH_DIR)/rtl/files.f: $(RTL_SOURCE)/rtl/files.f $(addprefix $(RTL_SOURCE)/,$(shell cat $(RTL_SOURCE)/rtl/files.f 2>/dev/null)) $(BENCH_PATCH)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	cp $(RTL_SOURCE)/rtl/*.sv $(@D)/
	$(if $(BENCH_LANES),sed -i 's/localparam int LANES = [0-9]*;/localparam int LANES = $(BENCH_LANES);/' $(@D)/fpn_pkg.sv)
	$(if $(BENCH_LANES),@grep -q 'localparam int LANES = $(BENCH_LANES);' $(@D)/fpn_pkg.sv || { echo "no LANES constant in rtl/fpn_pkg.sv"; exit 1; })
	$(if $(BENCH_PATCH),patch -s -d $(BENCH_DIR) -p1 < $(BENCH_PATCH))
	sed 's|^rtl/|$(@D)/|' $(RTL_SOURCE)/rtl/files.f > $@

ifneq ($(BENCH_SOURCE),)
$(BENCH_DIR)/tb/files.f: $(BENCH_SOURCE)/tb/files.f
	@mkdir -p $(@D)
	sed 's|^tb/|$(BENCH_SOURCE)/tb/|' $< > $@
endif

$(BENCH_BIN): $(BENCH_RAMS) $(BENCH_CELLS) models/fakeregfile_64x64.v $(BENCH_RTL) $(BENCH_TB) $(shell cat $(BENCH_RTL) $(BENCH_TB) 2>/dev/null)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -I$(BENCH_INC) --top-module $(BENCH_TOP) \
	  -Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) -j $(BENCH_JOBS) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(BENCH_DIR)/build.log; exit 1; }

bench-build: $(BENCH_BIN)

# RUN is the plusargs of one run, such as RUN="+test=resets"
bench-run: $(BENCH_BIN)
	$(BENCH_BIN) $(RUN)

bench-poppy: $(BENCH_RAMS) $(BENCH_RTL) $(BENCH_TB)
	poppy sim --timescale 1ns/1ps -I$(BENCH_INC) --top $(BENCH_TOP) $(BENCH_SOURCES) $(RUN)

# the directed test of the register block alone, on the RTL of RTL_SOURCE; the log holds its verdict
CFG_REGS_LOG ?= $(BENCH_DIR)/cfg_regs_test.log
CFG_REGS_SOURCES = $(addprefix $(RTL_SOURCE)/rtl/,fpn_pkg.sv sync_2ff.sv reset_sync.sv cfg_regs.sv) tests/cfg_regs/cfg_regs_tb.sv

cfg-regs-test:
	@mkdir -p $(dir $(CFG_REGS_LOG))
	@poppy sim --timescale 1ns/1ps --top cfg_regs_tb $(CFG_REGS_SOURCES) > $(CFG_REGS_LOG) 2>&1; status=$$?; \
	grep -E '^(reason|TEST|FAIL)' $(CFG_REGS_LOG); \
	[ $$status -eq 0 ] && grep -q '^TEST PASS' $(CFG_REGS_LOG)
