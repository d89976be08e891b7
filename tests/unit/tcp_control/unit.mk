# TRANSPORT CONTROL
# The testbench is C++ and moves the unit's millisecond clock, so its own Makefile builds and runs it.
all: $(BUILD)/tcp_control.log

.PHONY: tcp_control

tcp_control: $(BUILD)/tcp_control.log
	@grep -E '^(PASS|FAIL) ' $<

$(BUILD)/tcp_control.log: FORCE
	@mkdir -p $(BUILD)/tcp_control
	@$(MAKE) -C tcp_control test BUILD=$(BUILD)/tcp_control RTL=$(RTL) > $@.run 2>&1 ; \
	  status=$$? ; grep -E '^(PASS|FAIL) ' $@.run > $@ ; \
	  if [ $$status -ne 0 ] && ! grep -q '^FAIL ' $@ ; then \
	    echo "FAIL tcp_control: make ended with status $$status" >> $@ ; \
	  fi
