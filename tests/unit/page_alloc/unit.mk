# PAGE ALLOCATOR
# The testbench is C++ around the reference model's send buffer, so its own Makefile builds and runs it.
all: $(BUILD)/page_alloc.log

.PHONY: page_alloc

page_alloc: $(BUILD)/page_alloc.log
	@grep -E '^(PASS|FAIL) ' $<

$(BUILD)/page_alloc.log: FORCE
	@mkdir -p $(BUILD)/page_alloc
	@$(MAKE) -C page_alloc test BUILD=$(BUILD)/page_alloc RTL=$(RTL) > $@.run 2>&1 ; \
	  status=$$? ; grep -E '^(PASS|FAIL) ' $@.run > $@ ; \
	  if [ $$status -ne 0 ] && ! grep -q '^FAIL ' $@ ; then \
	    echo "FAIL page_alloc: make ended with status $$status" >> $@ ; \
	  fi
