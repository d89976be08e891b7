# BUILD SETTINGS
SHELL   := /bin/bash
BUILD   ?= build
VARIANT ?= A
SEED    ?= 1
PYTHON  ?= python3

variant_index = $(if $(filter B,$(1)),1,0)

RTL_PKG   := rtl/common/toe_pkg.sv rtl/common/secded_pkg.sv $(filter-out rtl/common/%,$(sort $(wildcard rtl/*/*_pkg.sv)))
RTL_FILES := $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(wildcard rtl/*/*.sv)))

.PHONY: all lint sim sim-cases synth tied pnr pack model release clean check-pins check-resets refmodel-test unit-test \
  fault-check faults ci

all: lint sim synth

# LINT
LINT_WAIVERS := -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-TIMESCALEMOD

lint:
	verilator --lint-only -Wall $(LINT_WAIVERS) -Isim/ecp5 $(RTL_FILES) sim/ecp5/*.v --top-module toe_top

# SYNTHESIS
# Stages are redone when the content of their inputs changes, not their dates. The hash
# covers the RTL and this section of the Makefile.
SYNTH_DIR = $(BUILD)/synth/$(VARIANT)
RTL_HASH  = $(shell (cat $(RTL_FILES) ; sed -n '/^\# SYNTHESIS/,/^\# NETLIST/p' Makefile) | sha1sum | cut -c1-16)

# Black boxes of the ECP5 primitives come from the yosys install
ECP5_CELLS = $(shell yosys-config --datdir)/ecp5/cells_bb.v

# Copies of the core reset and of the board reset would be merged into one flop each
# without the keep attribute
RESET_COPIES = toe_top/w:u_core.g_reset*u_copy.rst_out toe_top/w:u_clocks.g_hold*u_board_copy.rst_out %u \
  %ci:+\$$dff[Q] t:\$$dff %i
KEEP_RESET_COPIES = select -assert-count 34 $(RESET_COPIES); setattr -set keep 1 $(RESET_COPIES)

# Sums and compares of up to 16 bits are built from LUTs, because a carry chain takes an
# extra cell at each end and costs more sites than the logic it replaces. The allocator,
# the MACs, the host link and the parsers keep their chains, since their counter and
# length sums sit on the critical paths of the routed design.
SOFT_ALU = t:\$$alu r:Y_WIDTH<=16 %i a:src=*rtl/alloc/* %d a:src=*rtl/mac/* %d a:src=*rtl/link/* %d \
  a:src=*rtl/rx/* %d
SYNTH_ECP5 = synth_ecp5 -nowidelut -top toe_top -run :map_gates; techmap -map +/techmap.v $(SOFT_ALU); \
  synth_ecp5 -nowidelut -top toe_top -run map_gates:

SYNTH_JSON = $(SYNTH_DIR)/$(RTL_HASH).json

synth: $(SYNTH_JSON)

$(SYNTH_JSON):
	mkdir -p $(SYNTH_DIR)
	yosys -l $(SYNTH_DIR)/yosys.log -p "read_slang $(ECP5_CELLS) $(abspath $(RTL_FILES)) --top toe_top -G VARIANT=$(call variant_index,$(VARIANT)); $(KEEP_RESET_COPIES); $(SYNTH_ECP5) -json $@.tmp" > /dev/null
	mv $@.tmp $@
	ln -sf $(notdir $@) $(SYNTH_DIR)/toe_top.json

# NETLIST FOR THE DEVICE
# Constant inputs of each LUT RAM get a driver of their own beside it, because nextpnr
# would drive all of them from one LUT, a net of thousands of loads across the device
TIE_HASH = $(shell cat scripts/tie_constants.py | sha1sum | cut -c1-8)
TIED_JSON = $(SYNTH_DIR)/$(RTL_HASH)-tied-$(TIE_HASH).json

tied: $(TIED_JSON)

$(TIED_JSON): $(SYNTH_JSON)
	$(PYTHON) scripts/tie_constants.py $< $@.tmp
	mv $@.tmp $@

# MODEL CHECKING
# Each result is named by the content of its model, so a changed model runs again
MODELS := $(basename $(notdir $(wildcard models/*.m)))
model_hash = $(shell sha1sum models/$(1).m | cut -c1-12)
MODEL_RESULTS := $(foreach model,$(MODELS),$(BUILD)/model/$(model)-$(call model_hash,$(model)).result)

# Models run one after another, because each uses every core and has five minutes
model:
	$(MAKE) -j1 model-results

model-results: $(MODEL_RESULTS)

# A model that does not finish inside five minutes fails
$(BUILD)/model/%.result:
	mkdir -p $(BUILD)/model
	rumur --output $(BUILD)/model/$*.c models/$(firstword $(subst -, ,$*)).m
	cc -std=c11 -O2 -mcx16 -o $(BUILD)/model/$*.bin $(BUILD)/model/$*.c -lpthread
	timeout 300 $(BUILD)/model/$*.bin > $(BUILD)/model/$*.log 2>&1 ; status=$$? ; \
	tail -n 20 $(BUILD)/model/$*.log ; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/model/$*.log ; then \
	  echo "model $* failed (exit $$status)" ; exit 1 ; fi
	cp $(BUILD)/model/$*.log $@

clean:
	rm -rf $(BUILD)/model $(BUILD)/synth $(BUILD)/pnr $(BUILD)/sim

# PLACE AND ROUTE
PNR_DIR = $(BUILD)/pnr/$(VARIANT)-$(SEED)
CLOCK_TARGETS = --expect clk_core=90 --expect clk_mem=125 --expect clk_lrx=150 --expect clk_ltx=150

# router1 after timing-driven placement, because router2 does not converge on this design.
# The shell regions of scripts/floorplan.py are left out, because with them router1 stalls.
# nextpnr stops with an error when a clock fails, after writing its report and configuration.
pnr: tied
	mkdir -p $(PNR_DIR)
	PLACEMENT_CSV=$(PNR_DIR)/placement.csv \
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer static --router router1 --seed $(SEED) \
	  --json $(TIED_JSON) --lpf constraints/toe.lpf --pre-route scripts/placement_dump.py \
	  --textcfg $(PNR_DIR)/toe_top.config --report $(PNR_DIR)/report.json --detailed-timing-report \
	  --write $(PNR_DIR)/routed.json \
	  --log $(PNR_DIR)/nextpnr.log > /dev/null ; echo $$? > $(PNR_DIR)/nextpnr.status
	$(PYTHON) scripts/placement_png.py $(PNR_DIR)/placement.csv $(PNR_DIR)/placement.png
	ecppack --compress $(PNR_DIR)/toe_top.config $(PNR_DIR)/toe_top.bit
	$(PYTHON) scripts/check_timing.py $(PNR_DIR)/report.json $(PNR_DIR)/nextpnr.log $(CLOCK_TARGETS) \
	  > $(PNR_DIR)/timing.txt ; status=$$? ; cat $(PNR_DIR)/timing.txt ; \
	  test $$status -eq 0 && test "$$(cat $(PNR_DIR)/nextpnr.status)" -eq 0

# Packing checks every cell and pin against the device without placing
pack: tied
	mkdir -p $(BUILD)/pack/$(VARIANT)
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --pack-only \
	  --json $(TIED_JSON) --lpf constraints/toe.lpf \
	  --log $(BUILD)/pack/$(VARIANT)/nextpnr.log > /dev/null
	$(call judged,pack-$(VARIANT),$(PYTHON) scripts/check_utilization.py pack-$(VARIANT) $(BUILD)/pack/$(VARIANT)/nextpnr.log)

# CHECKS WITHOUT SIMULATION
# Each bad case in tests/cases must be refused
check-pins:
	$(PYTHON) scripts/check_pins.py
	$(PYTHON) scripts/check_flow.py
	for lpf in tests/cases/pins_*.lpf; do \
	  if $(PYTHON) scripts/check_pins.py --lpf $$lpf > /dev/null; then echo "$$lpf passed the pin check" ; exit 1 ; fi ; \
	done
	! $(PYTHON) scripts/check_flow.py tests/cases/flow_slow_core.lpf > /dev/null
	! $(PYTHON) scripts/check_flow.py constraints/toe.lpf tests/cases/flow_allow_fail.mk > /dev/null
	! $(PYTHON) scripts/judge.py unit tests/cases/judge_unlisted.log > /dev/null
	! $(PYTHON) scripts/judge.py unit tests/cases/judge_no_summary.log > /dev/null
	! $(PYTHON) scripts/check_utilization.py bad tests/cases/util_no_table.log > /dev/null
	! $(PYTHON) scripts/check_utilization.py bad tests/cases/util_over.log > /dev/null

# Far-side resets and unsynchronized crossings, on the elaborated netlist of both variants.
# The good cases must pass and each bad case in tests/cases must be refused. A far-reset reader
# passes only with a waiver in tests/reset_waivers.txt, and a waiver that waives nothing fails.
DOMAIN_RESETS = --board-reset u_clocks.rst_board --domain-reset u_clocks.rst_osc --domain-reset u_clocks.rst_core \
  --domain-reset u_clocks.rst_mem --domain-reset u_clocks.rst_rx --domain-reset u_core.u_link.rst_lrx \
  --domain-reset u_core.u_link.rst_ltx
CASE_RESETS = --board-reset rst_board --domain-reset rst_a --domain-reset rst_b

check-resets:
	$(PYTHON) scripts/check_resets.py --work $(BUILD)/resets/cases --top good_resets_level $(CASE_RESETS) \
	  tests/cases/good_resets_level.sv
	for case in tests/cases/resets_*.sv; do \
	  if $(PYTHON) scripts/check_resets.py --work $(BUILD)/resets/cases --top $$(basename $$case .sv) $(CASE_RESETS) \
	    $$case > /dev/null; then echo "$$case passed the reset check" ; exit 1 ; fi ; \
	done
	! $(PYTHON) scripts/check_resets.py --netlist tests/cases/resets_truncated.json > /dev/null
	$(PYTHON) scripts/check_resets.py --work $(BUILD)/resets/cases --top resets_waived_data $(CASE_RESETS) \
	  --waivers tests/cases/resets_waived_data.txt tests/cases/resets_waived_data.sv
	for waivers in tests/cases/resets_waiver_*.txt; do \
	  if $(PYTHON) scripts/check_resets.py --work $(BUILD)/resets/cases --top resets_waived_data $(CASE_RESETS) \
	    --waivers $$waivers tests/cases/resets_waived_data.sv > /dev/null; then echo "$$waivers passed the reset check" ; exit 1 ; fi ; \
	done
	status=0 ; for index in 0 1 ; do \
	  $(PYTHON) scripts/check_resets.py --work $(BUILD)/resets/variant-$$index -G VARIANT=$$index $(DOMAIN_RESETS) \
	    --waivers tests/reset_waivers.txt $(RTL_FILES) || status=1 ; \
	done ; exit $$status

# TESTS
# A failing test passes CI only as a listed miss in tests/known_misses.txt
judged = mkdir -p $(BUILD)/logs ; $(2) 2>&1 | tee $(BUILD)/logs/$(1).log ; \
  $(PYTHON) scripts/judge.py $(1) $(BUILD)/logs/$(1).log --status $${PIPESTATUS[0]}

refmodel-test:
	$(call judged,refmodel,$(MAKE) -C refmodel test BUILD=$(abspath $(BUILD))/refmodel)

unit-test:
	$(call judged,unit,$(MAKE) -C tests/unit BUILD=$(abspath $(BUILD))/unit)

sim:
	$(call judged,tb,$(MAKE) -C tb smoke BUILD=$(abspath $(BUILD))/tb)

sim-cases:
	$(call judged,tb-cases,$(MAKE) -C tb cases BUILD=$(abspath $(BUILD))/tb)

# BOTH VARIANTS
synth-%:
	$(MAKE) synth VARIANT=$*

pack-%: synth-%
	$(MAKE) pack VARIANT=$*

# PLANTED FAULTS
# Each row of tests/faults.tsv is planted in a copy of the tree, where fault-check must fail
fault-check: check-pins lint unit-test

faults:
	$(call judged,faults,$(PYTHON) scripts/plant_faults.py run --build $(abspath $(BUILD))/faults)

# CI
ci: check-pins check-resets lint refmodel-test unit-test sim pack-A pack-B faults

# RELEASE
# Every full-size run, from a clean checkout; nextpnr uses one core, so seeds run side by side
SEEDS := 1 2 3 4
PNR_RUNS := $(foreach variant,A B,$(foreach seed,$(SEEDS),pnr-$(variant)-$(seed)))

pnr-%:
	$(MAKE) pnr VARIANT=$(word 1,$(subst -, ,$*)) SEED=$(word 2,$(subst -, ,$*))

release: model sim-cases $(PNR_RUNS)
	$(MAKE) -C tb long xcheck coverage netlist-smoke BUILD=$(abspath $(BUILD))/tb
