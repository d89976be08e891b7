# SEGMENT BUILDER
# The testbench is C++ around the reference model, so its own Makefile builds and runs it.
all: $(BUILD)/seg_builder.log

.PHONY: seg_builder

seg_builder: $(BUILD)/seg_builder.log
	@grep -E '^(PASS|FAIL) ' $<
	@! grep -q '^FAIL ' $<

$(BUILD)/seg_builder.log: FORCE
	@mkdir -p $(BUILD)/seg_builder
	@$(MAKE) -C seg_builder test BUILD=$(BUILD)/seg_builder RTL=$(RTL) > $@.run 2>&1 ; \
	  status=$$? ; grep -E '^(PASS|FAIL) ' $@.run > $@ ; \
	  if [ $$status -ne 0 ] && ! grep -q '^FAIL ' $@ ; then \
	    echo "FAIL seg_builder: make ended with status $$status" >> $@ ; \
	  fi
