BENCH_TOP ?= fpn_merge_tb
BENCH_DIR ?= build/tb
BENCH_BIN = $(BENCH_DIR)/obj/$(BENCH_TOP)
BENCH_JOBS ?= 4
KIT_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog

# the kit's fakeram model ORs each write into the old word, so the run-time copy stores the written word
BENCH_RAMS = $(BENCH_DIR)/fakeram_256x128.v $(BENCH_DIR)/fakeram_256x64.v
# the clock gate cell's kit model needs timing annotation, so a plain latch model stands in for it
BENCH_CELLS = tb/cells/ICGx1_ASAP7_75t_R.v
BENCH_SOURCES = $(BENCH_RAMS) $(BENCH_CELLS) models/fakeregfile_64x64.v -f rtl/files.f -f tb/files.f

.PHONY: bench-build bench-run bench-poppy

$(BENCH_DIR)/%.v: $(KIT_VERILOG)/%.v
	@mkdir -p $(BENCH_DIR)
	sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@

$(BENCH_BIN): $(BENCH_RAMS) $(BENCH_CELLS) models/fakeregfile_64x64.v rtl/files.f tb/files.f $(shell cat rtl/files.f tb/files.f 2>/dev/null)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -Irtl --top-module $(BENCH_TOP) \
	  -Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) -j $(BENCH_JOBS) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(BENCH_DIR)/build.log; exit 1; }

bench-build: $(BENCH_BIN)

# RUN is the plusargs of one run, such as RUN="+test=resets"
bench-run: $(BENCH_BIN)
	$(BENCH_BIN) $(RUN)

bench-poppy: $(BENCH_RAMS)
	poppy sim --timescale 1ns/1ps -Irtl --top $(BENCH_TOP) $(BENCH_SOURCES) $(RUN)
