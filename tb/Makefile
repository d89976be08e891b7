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
CI_CASES    := $(SMOKE_CASES) $(ROOT)/tests/cases/tb_reset_core_mdio.txt
LONG_CASES  := $(sort $(wildcard $(ROOT)/tests/cases/tb_long_*.txt))
DIRECTED    := $(filter-out $(SMOKE_CASES) $(LONG_CASES),$(sort $(wildcard $(ROOT)/tests/cases/tb_*.txt)))

.PHONY: all smoke cases long coverage trace xcheck dp16kd-check netlist-smoke selftest clean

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
# The CI run, both cases side by side
smoke: $(BUILD)/A/Vtb_top
	$(RUN) --variant A $(CI_CASES)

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
# models of sim/ecp5. A second copy has the PHY_CONTROL register reset to unknown, and the run
# must fail on it with phy_reset_n named. Yosys reads the RTL's asynchronous resets as $aldff
# cells, so the fault is planted on the load value of that cell.
ECP5_CELLS = $(shell yosys-config --datdir)/ecp5/cells_bb.v
XCHECK := $(BUILD)/xcheck
PLANTED_FLOP = mdio_master*/w:phy_hold %ci1 mdio_master*/t:\$$aldff %i

$(XCHECK)/toe_top.il: $(RTL_FILES)
	@mkdir -p $(XCHECK)
	@echo "yosys: elaborating toe_top for Icarus"
	@yosys -q -l $(XCHECK)/yosys.log -p "read_slang $(ECP5_CELLS) $(RTL_FILES) --top toe_top -G VARIANT=0; \
	  proc; write_rtlil $@.tmp" > /dev/null || (grep -A3 -m3 'error' $(XCHECK)/yosys.log; exit 1)
	@mv $@.tmp $@

$(XCHECK)/toe_top_rtl.v: $(XCHECK)/toe_top.il
	@yosys -q -p "read_rtlil $<; bwmuxmap; demuxmap; opt_clean; write_verilog -noattr $@.tmp" > /dev/null
	@mv $@.tmp $@

$(XCHECK)/toe_top_planted.v: $(XCHECK)/toe_top.il
	@yosys -q -l $(XCHECK)/planted-yosys.log -p "read_rtlil $<; select -assert-count 1 $(PLANTED_FLOP); \
	  connect -port \$$driver\$$phy_hold AD 4'bxxxx mdio_master*; bwmuxmap; demuxmap; opt_clean; \
	  write_verilog -noattr $@.tmp" > /dev/null || (tail -n 5 $(XCHECK)/planted-yosys.log; exit 1)
	@mv $@.tmp $@

$(XCHECK)/%.vvp: $(XCHECK)/toe_top_%.v $(PRIMITIVES) $(ROOT)/tb/xcheck_top.sv
	@echo "iverilog: building the four-state run on $(notdir $<)"
	@iverilog -g2012 -o $@ -s xcheck_top $< $(PRIMITIVES) $(ROOT)/tb/xcheck_top.sv > $(XCHECK)/$*.build.log 2>&1 \
	  || (tail -n 40 $(XCHECK)/$*.build.log; exit 1)

xcheck: $(XCHECK)/rtl.vvp $(XCHECK)/planted.vvp
	@vvp -n $(XCHECK)/rtl.vvp > $(XCHECK)/rtl.log 2>&1; cat $(XCHECK)/rtl.log
	@vvp -n $(XCHECK)/planted.vvp > $(XCHECK)/planted.log 2>&1; grep 'unknown (\|^xcheck' $(XCHECK)/planted.log
	@grep -q '^xcheck passed' $(XCHECK)/rtl.log
	@grep -q '^xcheck failed' $(XCHECK)/planted.log && grep -q 'phy_reset_n is unknown' $(XCHECK)/planted.log
	@echo "xcheck: design passed, planted fault caught"

# NETLIST SMOKE
# The smoke case runs on the synthesized netlist of variant A. Cells run on the yosys models,
# read from the install, and the I/O and clock primitives on those of sim/ecp5. The install
# declares DP16KD as an empty box, so it is read as a library and the model in tb/ takes over.
# Tristate pins stay yosys gates ($_TBUF_) until placement, so the gate library is read too.
# The reset copies are kept and short sums built from LUTs as in the synthesis of the
# top-level Makefile.
ECP5_SIM = $(shell yosys-config --datdir)/ecp5/cells_sim.v
YOSYS_GATES = $(shell yosys-config --datdir)/simcells.v
NETLIST  := $(BUILD)/netlist

$(NETLIST)/toe_top.v: $(RTL_FILES)
	@mkdir -p $(NETLIST)
	@echo "yosys: synthesizing toe_top, variant A"
	@yosys -l $(NETLIST)/yosys.log -p "read_slang $(ECP5_CELLS) $(RTL_FILES) --top toe_top -G VARIANT=0; \
	  setattr -set keep 1 toe_top/w:u_core.g_reset*u_copy.rst_out %ci:+\$$dff[Q] t:\$$dff %i; \
	  synth_ecp5 -nowidelut -top toe_top -run :map_gates; \
	  techmap -map +/techmap.v t:\$$alu r:Y_WIDTH<=16 %i a:src=*rtl/alloc/* %d a:src=*rtl/mac/* %d \
	    a:src=*rtl/link/* %d a:src=*rtl/rx/* %d; \
	  synth_ecp5 -nowidelut -top toe_top -run map_gates:; write_verilog -noattr $@.tmp" > /dev/null \
	  || (grep -i -A3 -m3 'error' $(NETLIST)/yosys.log; exit 1)
	@mv $@.tmp $@

$(BUILD)/A-netlist/Vtb_top: $(NETLIST)/toe_top.v $(PRIMITIVES) $(ROOT)/tb/dp16kd_model.v $(TB_FILES) $(TB_MODELS) \
  $(TB_HEADERS) $(REFMODEL)
	@mkdir -p $(BUILD)/A-netlist
	@echo "verilator: building $(BUILD)/A-netlist"
	@test -f $(ECP5_SIM) && test -f $(YOSYS_GATES)
	@verilator $(VERILATOR_FLAGS) -DNETLIST -DNO_INCLUDES -GVARIANT=0 -Wno-SPECIFYIGN -Wno-MODDUP \
	  --Mdir $(BUILD)/A-netlist -o Vtb_top -I$(dir $(ECP5_SIM)) -v $(ECP5_SIM) -v $(YOSYS_GATES) $(PRIMITIVES) \
	  $(ROOT)/tb/dp16kd_model.v $(NETLIST)/toe_top.v \
	  $(TB_FILES) $(TB_MODELS) $(REFMODEL) > $(BUILD)/A-netlist/build.log 2>&1 \
	  || (tail -n 40 $(BUILD)/A-netlist/build.log; exit 1)

# The DP16KD model runs random traffic against the RTL RAM in every width that yosys uses
$(NETLIST)/dp16kd_shapes.v: $(ROOT)/tb/dp16kd_check.sv $(RTL)/common/ram_sdp.sv
	@mkdir -p $(NETLIST)
	@yosys -q -l $(NETLIST)/dp16kd_shapes.log -p "read_slang $(RTL)/common/ram_sdp.sv $(ROOT)/tb/dp16kd_check.sv \
	  --top dp16kd_shapes; synth_ecp5 -nowidelut -top dp16kd_shapes; rename dp16kd_shapes dp16kd_shapes_netlist; \
	  write_verilog -noattr $@.tmp" > /dev/null || (tail -n 5 $(NETLIST)/dp16kd_shapes.log; exit 1)
	@mv $@.tmp $@

dp16kd-check: $(NETLIST)/dp16kd_shapes.v $(ROOT)/tb/dp16kd_model.v
	@mkdir -p $(BUILD)/dp16kd
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MODDUP -DNO_INCLUDES \
	  --top-module dp16kd_check --Mdir $(BUILD)/dp16kd -o Vdp16kd_check -I$(dir $(ECP5_SIM)) -v $(ECP5_SIM) \
	  $(RTL)/common/ram_sdp.sv $(ROOT)/tb/dp16kd_check.sv $(ROOT)/tb/dp16kd_model.v $< \
	  > $(BUILD)/dp16kd/build.log 2>&1 || (tail -n 40 $(BUILD)/dp16kd/build.log; exit 1)
	@$(BUILD)/dp16kd/Vdp16kd_check +verilator+rand+reset+2 | tee $(BUILD)/dp16kd/run.log
	@grep -q '^dp16kd check passed' $(BUILD)/dp16kd/run.log

netlist-smoke: dp16kd-check $(BUILD)/A-netlist/Vtb_top
	$(RUN) --netlist --timeout 36000 --variant A $(SMOKE_CASES)

# Link codes of the host-link document, checked without the design
selftest:
	@mkdir -p $(BUILD)/selftest
	@g++ -O2 -std=c++17 -I$(ROOT)/tb/model -o $(BUILD)/selftest/selftest $(ROOT)/tb/selftest.cpp \
	  $(ROOT)/tb/model/common.cpp $(ROOT)/tb/model/link.cpp
	@$(BUILD)/selftest/selftest | grep -v ' us  '

clean:
	rm -rf $(BUILD)/refmodel $(BUILD)/A $(BUILD)/B $(BUILD)/A-coverage $(BUILD)/B-coverage $(BUILD)/A-trace $(BUILD)/runs \
	  $(BUILD)/runs-coverage $(BUILD)/coverage $(BUILD)/xcheck $(BUILD)/selftest \
	  $(BUILD)/netlist $(BUILD)/A-netlist $(BUILD)/runs-netlist $(BUILD)/dp16kd
