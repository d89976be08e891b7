ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/page_alloc
RTL   ?= $(ROOT)/rtl

MAKEFLAGS += --no-print-directory

VERILATOR ?= verilator
RUN_LIMIT := 100

RTL_FILES := $(RTL)/common/toe_pkg.sv $(RTL)/common/secded_pkg.sv $(RTL)/alloc/alloc_pkg.sv \
             $(RTL)/alloc/page_alloc.sv
VFLAGS    := --cc --exe --build -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module page_alloc \
             -y $(RTL)/alloc -y $(RTL)/common
CFLAGS    := -std=c++17 -O1 -I$(ROOT)/refmodel
LIBRARY   := $(BUILD)/refmodel/librefmodel.a

VARIANTS := a b
a_PARAMS := -GVARIANT=0
b_PARAMS := -GVARIANT=1
a_DEFINES := -DTB_VARIANT=0
b_DEFINES := -DTB_VARIANT=1

.PHONY: test clean $(LIBRARY)

# Each variant leaves PASS and FAIL lines in its log. A build failure, a crash, a run past the
# limit or a missing DONE line adds a FAIL line, so such a run never counts as passed.
test: $(addprefix $(BUILD)/,$(addsuffix .log,$(VARIANTS)))
	@cat $^ | grep -E '^(PASS|FAIL) '
	@passed=$$(cat $^ | grep -c '^PASS ') ; failed=$$(cat $^ | grep -c '^FAIL ') ; \
	  echo "$$passed passed, $$failed failed" ; \
	  test $$failed -eq 0 && test $$passed -gt 0

$(LIBRARY):
	@$(MAKE) --no-print-directory -C $(ROOT)/refmodel BUILD=$(BUILD)/refmodel lib > /dev/null

$(BUILD)/%.log: $(LIBRARY) FORCE
	@mkdir -p $(BUILD)/$*
	@rm -f $@
	@if ! $(VERILATOR) $(VFLAGS) $($*_PARAMS) -CFLAGS "$(CFLAGS) $($*_DEFINES)" \
	    -LDFLAGS $(LIBRARY) -Mdir $(BUILD)/$* -o page_alloc_tb \
	    $(RTL_FILES) $(CURDIR)/page_alloc.vlt $(CURDIR)/page_alloc_tb.cpp > $(BUILD)/$*/build.log 2>&1 ; then \
	  echo "FAIL page_alloc_$*: testbench does not build, see $(BUILD)/$*/build.log" > $@ ; \
	else \
	  timeout $(RUN_LIMIT) $(BUILD)/$*/page_alloc_tb > $@.run 2>&1 ; status=$$? ; \
	  cp $@.run $@ ; \
	  if [ $$status -gt 1 ] ; then echo "FAIL page_alloc_$*: run ended with status $$status" >> $@ ; fi ; \
	  if ! grep -q "^DONE page_alloc_$*" $@.run ; then echo "FAIL page_alloc_$*: run stopped before its end" >> $@ ; fi ; \
	fi

FORCE:

clean:
	rm -rf $(BUILD)/a $(BUILD)/b $(BUILD)/*.log $(BUILD)/*.run $(BUILD)/refmodel
