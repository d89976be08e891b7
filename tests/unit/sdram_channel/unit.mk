# SDRAM CHANNEL
# The testbench keeps its own Makefile, which builds and runs it.
all: $(BUILD)/sdram_channel.log

.PHONY: sdram_channel

sdram_channel: $(BUILD)/sdram_channel.log
	@grep -E '^(PASS|FAIL) ' $<
	@! grep -q '^FAIL ' $<

$(BUILD)/sdram_channel.log: FORCE
	@mkdir -p $(BUILD)/sdram_channel
	@$(MAKE) -C sdram_channel test BUILD=$(BUILD)/sdram_channel RTL=$(RTL) > $@.run 2>&1 ; \
	  status=$$? ; grep -E '^(PASS|FAIL) ' $@.run > $@ ; \
	  if [ $$status -ne 0 ] && ! grep -q '^FAIL ' $@ ; then \
	    echo "FAIL sdram_channel: make ended with status $$status" >> $@ ; \
	  fi
