ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/seg_builder
RTL   ?= $(ROOT)/rtl

MAKEFLAGS += --no-print-directory

VERILATOR ?= verilator
RUN_LIMIT := 100

RTL_FILES := $(RTL)/common/toe_pkg.sv $(RTL)/tx/seg_pkg.sv $(RTL)/tx/seg_builder.sv
VFLAGS    := --cc --exe --build -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module seg_builder \
             -y $(RTL)/tx -y $(RTL)/common
CFLAGS    := -std=c++17 -O1 -I$(ROOT)/refmodel
LIBRARY   := $(BUILD)/refmodel/librefmodel.a

VARIANTS := a b
a_PARAMS := -GVARIANT=0 -GPORT=1
b_PARAMS := -GVARIANT=1 -GPORT=2
a_DEFINES := -DTB_VARIANT=0 -DTB_PORT=1
b_DEFINES := -DTB_VARIANT=1 -DTB_PORT=2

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
	    -LDFLAGS $(LIBRARY) -Mdir $(BUILD)/$* -o seg_builder_tb \
	    $(RTL_FILES) $(CURDIR)/seg_builder_tb.cpp > $(BUILD)/$*/build.log 2>&1 ; then \
	  echo "FAIL seg_builder_$*: testbench does not build, see $(BUILD)/$*/build.log" > $@ ; \
	else \
	  timeout $(RUN_LIMIT) $(BUILD)/$*/seg_builder_tb > $@.run 2>&1 ; status=$$? ; \
	  cp $@.run $@ ; \
	  if [ $$status -gt 1 ] ; then echo "FAIL seg_builder_$*: run ended with status $$status" >> $@ ; fi ; \
	  if ! grep -q "^DONE seg_builder_$*" $@.run ; then echo "FAIL seg_builder_$*: run stopped before its end" >> $@ ; fi ; \
	fi

FORCE:

clean:
	rm -rf $(BUILD)/a $(BUILD)/b $(BUILD)/*.log $(BUILD)/*.run $(BUILD)/refmodel
