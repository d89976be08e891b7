ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/conn_table
RTL   ?= $(ROOT)/rtl

MAKEFLAGS += --no-print-directory --jobs=2

VERILATOR ?= verilator
RUN_LIMIT := 60

FILES  := $(RTL)/common/toe_pkg.sv $(RTL)/common/secded_pkg.sv $(RTL)/conntab/conntab_pkg.sv \
          -y $(RTL)/conntab -y $(RTL)/common $(RTL)/conntab/conn_table.sv $(CURDIR)/conn_table_tb.sv
VFLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 -O2 --top-module conn_table_tb

VARIANTS := a b
a_PARAMS := -GVARIANT=0
b_PARAMS := -GVARIANT=1

.PHONY: test clean

# Each variant leaves PASS and FAIL lines in its log. A build failure, a crash, a run past the
# limit or a missing DONE line adds a FAIL line, so such a run never counts as passed.
test: $(addprefix $(BUILD)/,$(addsuffix .log,$(VARIANTS)))
	@cat $^ | grep -E '^(PASS|FAIL) '
	@passed=$$(cat $^ | grep -c '^PASS ') ; failed=$$(cat $^ | grep -c '^FAIL ') ; \
	  echo "$$passed passed, $$failed failed" ; \
	  test $$failed -eq 0 && test $$passed -gt 0

$(BUILD)/%.log: FORCE
	@mkdir -p $(BUILD)/$*
	@rm -f $@
	@if ! $(VERILATOR) $(VFLAGS) $($*_PARAMS) -Mdir $(BUILD)/$* -o conn_table_tb $(FILES) \
	    > $(BUILD)/$*/build.log 2>&1 ; then \
	  echo "FAIL conn_table_$*: testbench does not build, see $(BUILD)/$*/build.log" > $@ ; \
	else \
	  timeout $(RUN_LIMIT) $(BUILD)/$*/conn_table_tb > $@.run 2>&1 ; status=$$? ; \
	  cp $@.run $@ ; \
	  if [ $$status -ne 0 ] ; then echo "FAIL conn_table_$*: run ended with status $$status" >> $@ ; fi ; \
	  if ! grep -q "^DONE conn_table_$*_tb" $@.run ; then echo "FAIL conn_table_$*: run stopped before its end" >> $@ ; fi ; \
	fi

FORCE:

clean:
	rm -rf $(addprefix $(BUILD)/,$(VARIANTS)) $(BUILD)/*.log $(BUILD)/*.log.run
