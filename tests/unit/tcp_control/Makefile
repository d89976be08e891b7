ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/tcp_control
RTL   ?= $(ROOT)/rtl

MAKEFLAGS += --no-print-directory

VERILATOR ?= verilator

RTL_FILES := $(RTL)/common/toe_pkg.sv $(RTL)/common/secded_pkg.sv $(RTL)/tcp/tcp_pkg.sv \
             $(RTL)/tcp/tcp_control.sv
VFLAGS    := --cc --exe --build -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tcp_control \
             -y $(RTL)/tcp -y $(RTL)/common
CFLAGS    := -std=c++17 -O1

VARIANTS := a b
a_PARAMS := -GVARIANT=0
b_PARAMS := -GVARIANT=1
a_DEFINES := -DTB_VARIANT=0
b_DEFINES := -DTB_VARIANT=1

# The long run repeats these timer cases on the unit's own millisecond divider
LONG_TESTS := rto_from_samples,persist_760_window_bytes_stored_s1

.PHONY: test long clean

# Each run leaves PASS and FAIL lines in its log. A build failure, a crash, a run past the
# limit or a missing DONE line adds a FAIL line, so such a run never counts as passed.
test: $(addprefix $(BUILD)/,$(addsuffix .log,$(VARIANTS)))
	@cat $^ | grep -E '^(PASS|FAIL) '
	@passed=$$(cat $^ | grep -c '^PASS ') ; failed=$$(cat $^ | grep -c '^FAIL ') ; \
	  echo "$$passed passed, $$failed failed" ; \
	  test $$failed -eq 0 && test $$passed -gt 0

long: $(addprefix $(BUILD)/long_,$(addsuffix .log,$(VARIANTS)))
	@cat $^ | grep -E '^(PASS|FAIL) '
	@passed=$$(cat $^ | grep -c '^PASS ') ; failed=$$(cat $^ | grep -c '^FAIL ') ; \
	  echo "$$passed passed, $$failed failed" ; \
	  test $$failed -eq 0 && test $$passed -gt 0

# $(1) variant, $(2) log, $(3) plusargs, $(4) time limit in seconds
define run_variant
	@mkdir -p $(BUILD)/$(1)
	@rm -f $(2)
	@if ! $(VERILATOR) $(VFLAGS) $($(1)_PARAMS) -CFLAGS "$(CFLAGS) $($(1)_DEFINES)" \
	    -Mdir $(BUILD)/$(1) -o tcp_control_tb \
	    $(RTL_FILES) $(CURDIR)/tcp_control.vlt $(CURDIR)/tcp_control_tb.cpp > $(BUILD)/$(1)/build.log 2>&1 ; then \
	  echo "FAIL tcp_control_$(1): testbench does not build, see $(BUILD)/$(1)/build.log" > $(2) ; \
	else \
	  timeout $(4) $(BUILD)/$(1)/tcp_control_tb $(3) > $(2).run 2>&1 ; status=$$? ; \
	  cp $(2).run $(2) ; \
	  if [ $$status -gt 1 ] ; then echo "FAIL tcp_control_$(1): run ended with status $$status" >> $(2) ; fi ; \
	  if ! grep -q "^DONE tcp_control_$(1)" $(2).run ; then \
	    echo "FAIL tcp_control_$(1): run stopped before its end" >> $(2) ; \
	  fi ; \
	fi
endef

$(BUILD)/%.log: FORCE
	$(call run_variant,$*,$@,,100)

$(BUILD)/long_%.log: FORCE
	$(call run_variant,$*,$@,+real_time +only=$(LONG_TESTS),3600)

FORCE:

clean:
	rm -rf $(BUILD)/a $(BUILD)/b $(BUILD)/*.log $(BUILD)/*.run
