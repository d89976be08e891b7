# CONNECTION TABLE
# Both variants are built and run by the testbench's own Makefile.
all: $(BUILD)/conn_table.log

.PHONY: conn_table

conn_table: $(BUILD)/conn_table.log
	@grep -E '^(PASS|FAIL) ' $<
	@! grep -q '^FAIL ' $<

$(BUILD)/conn_table.log: FORCE
	@mkdir -p $(BUILD)/conn_table
	@$(MAKE) -C conn_table test BUILD=$(BUILD)/conn_table RTL=$(RTL) > $@.run 2>&1 ; \
	  status=$$? ; grep -E '^(PASS|FAIL) ' $@.run > $@ ; \
	  if [ $$status -ne 0 ] && ! grep -q '^FAIL ' $@ ; then \
	    echo "FAIL conn_table: make ended with status $$status" >> $@ ; \
	  fi
