ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD   ?= $(ROOT)/build/tb
JOBS    ?= 4
PYTHON  ?= python3

RTL       ?= $(ROOT)/rtl
RTL_PKG   := $(RTL)/common/toe_pkg.sv $(RTL)/common/secded_pkg.sv \
             $(filter-out $(RTL)/common/%,$(sort $(wildcard $(RTL)/*/*_pkg.sv)))
RTL_FILES := $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(wildcard $(RTL)/*/*.sv)))
PRIMITIVES := $(sort $(wildcard $(ROOT)/sim/ecp5/*.v))
TB_FILES  := $(addprefix $(ROOT)/tb/,tb_top.sv host_lanes.sv phy_model.sv sdram_model.sv mdio_model.sv)
TB_MODELS := $(sort $(wildcard $(ROOT)/tb/model/*.cpp))
TB_HEADERS := $(wildcard $(ROOT)/tb/model/*.h)
REFMODEL  := $(BUILD)/refmodel/librefmodel.a
REFMODEL_SOURCES := $(wildcard $(ROOT)/refmodel/*.cpp $(ROOT)/refmodel/*.h)

SMOKE_CASES := $(ROOT)/tests/cases/tb_smoke.txt
LONG_CASES  := $(sort $(wildcard $(ROOT)/tests/cases/tb_long_*.txt))
DIRECTED    := $(filter-out $(SMOKE_CASES) $(LONG_CASES),$(sort $(wildcard $(ROOT)/tests/cases/tb_*.txt)))

.PHONY: all smoke cases long coverage trace xcheck selftest clean

all: smoke

# SIMULATION BUILDS
# One build per variant and one with line coverage. The object folders persist, so an
# unchanged design is not compiled again, and ccache is used when it is installed.
CCACHE := $(if $(shell command -v ccache),-MAKEFLAGS OBJCACHE=ccache,)

VERILATOR_FLAGS := --binary --timing -j $(JOBS) $(CCACHE) --top-module tb_top --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
  -O3 --x-assign unique --x-initial unique \
  -CFLAGS "-O2 -std=c++17 -I$(ROOT)/tb/model -I$(ROOT)/refmodel" \
  -I$(ROOT)/sim/ecp5

# REFERENCE MODEL
$(REFMODEL): $(REFMODEL_SOURCES)
	@$(MAKE) --no-print-directory -s -C $(ROOT)/refmodel BUILD=$(BUILD)/refmodel lib

define simulation_build
$(BUILD)/$(1)/Vtb_top: $(RTL_FILES) $(PRIMITIVES) $(TB_FILES) $(TB_MODELS) $(TB_HEADERS) $(REFMODEL)
	@mkdir -p $(BUILD)/$(1)
	@echo "verilator: building $(BUILD)/$(1)"
	@verilator $(VERILATOR_FLAGS) $(2) --Mdir $(BUILD)/$(1) -o Vtb_top \
	  $(RTL_FILES) $(PRIMITIVES) $(TB_FILES) $(TB_MODELS) $(REFMODEL) > $(BUILD)/$(1)/build.log 2>&1 \
	  || (tail -n 40 $(BUILD)/$(1)/build.log; exit 1)
endef

$(eval $(call simulation_build,A,-GVARIANT=0))
$(eval $(call simulation_build,B,-GVARIANT=1))
$(eval $(call simulation_build,A-coverage,-GVARIANT=0 --coverage-line))
$(eval $(call simulation_build,B-coverage,-GVARIANT=1 --coverage-line))
$(eval $(call simulation_build,A-trace,-GVARIANT=0 --trace-fst))

RUN = $(PYTHON) $(ROOT)/tb/run_cases.py --build $(BUILD) --jobs $(JOBS)

# TARGETS
smoke: $(BUILD)/A/Vtb_top
	$(RUN) --variant A $(SMOKE_CASES)

cases: $(BUILD)/A/Vtb_top $(BUILD)/B/Vtb_top
	$(RUN) $(DIRECTED)

long: $(BUILD)/A/Vtb_top $(BUILD)/B/Vtb_top
	$(RUN) --timeout 36000 $(LONG_CASES)

coverage: $(BUILD)/A-coverage/Vtb_top $(BUILD)/B-coverage/Vtb_top
	$(RUN) --coverage $(SMOKE_CASES) $(DIRECTED) || true
	$(PYTHON) $(ROOT)/tb/line_coverage.py --root $(ROOT) $(BUILD)/coverage/*.dat

# One case with a waveform in build/tb/runs/<case>.fst, for debugging
CASE ?= $(SMOKE_CASES)

trace: $(BUILD)/A-trace/Vtb_top
	mkdir -p $(BUILD)/runs
	$(BUILD)/A-trace/Vtb_top +case=$(abspath $(CASE)) +trace=$(BUILD)/runs/$(basename $(notdir $(CASE))).fst \
	  > $(BUILD)/runs/$(basename $(notdir $(CASE))).log; tail -n 3 $(BUILD)/runs/$(basename $(notdir $(CASE))).log

# FOUR-STATE RUN FROM RESET
# Icarus does not read every construct of the RTL, so yosys elaborates it first and writes it
# out as processes and memories in plain Verilog. The ECP5 cells stay instances and run on the
# models of sim/ecp5.
ECP5_CELLS = $(shell yosys-config --datdir)/ecp5/cells_bb.v

$(BUILD)/xcheck/toe_top_rtl.v: $(RTL_FILES)
	@mkdir -p $(BUILD)/xcheck
	@echo "yosys: elaborating toe_top for Icarus"
	@yosys -q -l $(BUILD)/xcheck/yosys.log -p "read_slang $(ECP5_CELLS) $(RTL_FILES) --top toe_top -G VARIANT=0; \
	  proc; bwmuxmap; demuxmap; opt_clean; write_verilog -noattr $@.tmp" > /dev/null \
	  || (grep -A3 -m3 'error' $(BUILD)/xcheck/yosys.log; exit 1)
	@mv $@.tmp $@

xcheck: $(BUILD)/xcheck/toe_top_rtl.v
	@echo "iverilog: building the four-state run"
	@iverilog -g2012 -o $(BUILD)/xcheck/xcheck -s xcheck_top \
	  $(BUILD)/xcheck/toe_top_rtl.v $(PRIMITIVES) $(ROOT)/tb/xcheck_top.sv > $(BUILD)/xcheck/build.log 2>&1 \
	  || (tail -n 40 $(BUILD)/xcheck/build.log; exit 1)
	@vvp -n $(BUILD)/xcheck/xcheck | tee $(BUILD)/xcheck/run.log
	@grep -q '^xcheck passed' $(BUILD)/xcheck/run.log

# Link codes of the host-link document, checked without the design
selftest:
	@mkdir -p $(BUILD)/selftest
	@g++ -O2 -std=c++17 -I$(ROOT)/tb/model -o $(BUILD)/selftest/selftest $(ROOT)/tb/selftest.cpp \
	  $(ROOT)/tb/model/common.cpp $(ROOT)/tb/model/link.cpp
	@$(BUILD)/selftest/selftest | grep -v ' us  '

clean:
	rm -rf $(BUILD)/refmodel $(BUILD)/A $(BUILD)/B $(BUILD)/A-coverage $(BUILD)/B-coverage $(BUILD)/A-trace $(BUILD)/runs \
	  $(BUILD)/runs-coverage $(BUILD)/coverage $(BUILD)/xcheck $(BUILD)/selftest
