ROOT  := $(abspath ../..)
BUILD ?= $(ROOT)/build/unit
RTL   ?= $(ROOT)/rtl

# Tests build and run in parallel, each into its own log
MAKEFLAGS += --jobs=4 --no-print-directory

VERILATOR ?= verilator
VFLAGS    := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 -O2
RUN_LIMIT := 120

TESTS := secded fifo_sync async_fifo cdc_value sync_cells mac rx_parser link_counters mdio_master

# SOURCES
COMMON_PKG := $(RTL)/common/toe_pkg.sv $(RTL)/common/secded_pkg.sv

secded_FILES     := $(COMMON_PKG) $(RTL)/common/secded_enc.sv $(RTL)/common/secded_dec.sv common/secded_tb.sv
fifo_sync_FILES  := $(RTL)/common/fifo_sync.sv common/fifo_sync_tb.sv
async_fifo_FILES := -y $(RTL)/common $(RTL)/common/async_fifo.sv common/async_fifo_tb.sv
cdc_value_FILES  := -y $(RTL)/common $(RTL)/common/cdc_value.sv common/cdc_value_tb.sv
sync_cells_FILES := $(RTL)/common/sync_level.sv $(RTL)/common/reset_sync.sv common/sync_cells_tb.sv
mac_FILES        := $(COMMON_PKG) $(RTL)/mac/mac_pkg.sv -y $(RTL)/mac -y $(RTL)/common \
                    $(RTL)/mac/mac.sv mac/mac_tb.sv
rx_parser_FILES  := $(COMMON_PKG) $(RTL)/rx/rx_pkg.sv -y $(RTL)/rx -y $(RTL)/common \
                    $(RTL)/rx/rx_parser.sv rx_parser/rx_parser_tb.sv
link_counters_FILES := $(RTL)/link/link_pkg.sv -y $(RTL)/common $(RTL)/link/link_counters.sv \
                       link/link_counters_tb.sv
mdio_master_FILES   := $(COMMON_PKG) -y $(RTL)/common $(RTL)/io/mdio_master.sv io/mdio_master_tb.sv

.PHONY: all clean $(TESTS)

all: $(addprefix $(BUILD)/,$(addsuffix .log,$(TESTS)))
	@cat $^ | grep -E '^(PASS|FAIL) '
	@passed=$$(cat $^ | grep -c '^PASS ') ; failed=$$(cat $^ | grep -c '^FAIL ') ; \
	  echo "$$passed passed, $$failed failed" ; \
	  test $$failed -eq 0 && test $$passed -gt 0

$(TESTS): %: $(BUILD)/%.log
	@grep -E '^(PASS|FAIL) ' $<
	@! grep -q '^FAIL ' $<

# RUN ONE TEST
# A test that does not build, crashes, runs past the limit or stops before its DONE line
# adds a FAIL line, so it is never counted as passed.
$(BUILD)/%.log: FORCE
	@mkdir -p $(BUILD)/$*
	@rm -f $@
	@if ! $(VERILATOR) $(VFLAGS) --top-module $*_tb -Mdir $(BUILD)/$* -o $*_tb $($*_FILES) \
	    > $(BUILD)/$*/build.log 2>&1 ; then \
	  echo "FAIL $*: testbench does not build, see $(BUILD)/$*/build.log" > $@ ; \
	else \
	  timeout $(RUN_LIMIT) $(BUILD)/$*/$*_tb > $@.run 2>&1 ; status=$$? ; \
	  cp $@.run $@ ; \
	  if [ $$status -ne 0 ] ; then echo "FAIL $*: run ended with status $$status" >> $@ ; fi ; \
	  if ! grep -q "^DONE $*_tb" $@.run ; then echo "FAIL $*: run stopped before its end" >> $@ ; fi ; \
	fi

FORCE:

clean:
	rm -rf $(BUILD)
include seg_builder/unit.mk
include sdram_channel/unit.mk
include conn_table/unit.mk
include tcp_control/unit.mk
include page_alloc/unit.mk
