ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/sdram_channel
RTL   ?= $(ROOT)/rtl

MAKEFLAGS += --no-print-directory

VERILATOR ?= verilator
RUN_LIMIT := 80

FILES  := $(RTL)/common/toe_pkg.sv $(RTL)/sdram/sdram_pkg.sv -y $(RTL)/sdram -y $(RTL)/common \
          $(RTL)/sdram/sdram_channel.sv $(CURDIR)/sdram_channel_tb.sv
VFLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 -O2 --top-module sdram_channel_tb

.PHONY: test clean

# A build failure, a crash, a run past the limit or a missing DONE line adds a FAIL line,
# so such a run never counts as passed.
test: $(BUILD)/sdram_channel.log
	@grep -E '^(PASS|FAIL) ' $<
	@passed=$$(grep -c '^PASS ' $<) ; failed=$$(grep -c '^FAIL ' $<) ; \
	  echo "$$passed passed, $$failed failed" ; \
	  test $$failed -eq 0 && test $$passed -gt 0

$(BUILD)/sdram_channel.log: FORCE
	@mkdir -p $(BUILD)/obj
	@rm -f $@
	@if ! $(VERILATOR) $(VFLAGS) -Mdir $(BUILD)/obj -o sdram_channel_tb $(FILES) \
	    > $(BUILD)/build.log 2>&1 ; then \
	  echo "FAIL sdram_channel: testbench does not build, see $(BUILD)/build.log" > $@ ; \
	else \
	  timeout $(RUN_LIMIT) $(BUILD)/obj/sdram_channel_tb > $@.run 2>&1 ; status=$$? ; \
	  cp $@.run $@ ; \
	  if [ $$status -ne 0 ] ; then echo "FAIL sdram_channel: run ended with status $$status" >> $@ ; fi ; \
	  if ! grep -q '^DONE sdram_channel_tb' $@.run ; then echo "FAIL sdram_channel: run stopped before its end" >> $@ ; fi ; \
	fi

FORCE:

clean:
	rm -rf $(BUILD)/obj $(BUILD)/build.log $(BUILD)/sdram_channel.log $(BUILD)/sdram_channel.log.run
