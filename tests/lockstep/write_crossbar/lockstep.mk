# ============================================================================
# lockstep.mk: write crossbar against release 2.1
# ============================================================================

WRITE_CROSSBAR_DIR   := tests/lockstep/write_crossbar
WRITE_CROSSBAR_BUILD := build/lockstep/write_crossbar
WRITE_CROSSBAR_TOP   := write_crossbar_lockstep_tb

.PHONY: lockstep-write_crossbar lockstep-write_crossbar-bad

lockstep-write_crossbar: THREADS := 4
lockstep-write_crossbar:
	@mkdir -p $(WRITE_CROSSBAR_BUILD)
	$(call run_simulation,$(WRITE_CROSSBAR_DIR)/write_crossbar.f,$(WRITE_CROSSBAR_TOP)) \
	  > $(WRITE_CROSSBAR_BUILD)/run.log 2>&1; \
	  status=$$?; cat $(WRITE_CROSSBAR_BUILD)/run.log; \
	  test $$status -eq 0 && tail -n 1 $(WRITE_CROSSBAR_BUILD)/run.log | grep -qx 'BENCH PASS'

# ----------------------------------------------------------------------------
# Wrong copies
# ----------------------------------------------------------------------------
# Each copy must end in BENCH FAIL, so a copy that does not build is not
# taken as caught.
WRITE_CROSSBAR_BAD := $(WRITE_CROSSBAR_BUILD)/bad

# $(call write_crossbar_bad,NAME,RTL_FILE,SED_SCRIPT)
define write_crossbar_bad
	@rm -rf $(WRITE_CROSSBAR_BAD)/$(1) && mkdir -p $(WRITE_CROSSBAR_BAD)/$(1)
	sed -e '$(3)' $(2) > $(WRITE_CROSSBAR_BAD)/$(1)/$(notdir $(2))
	! cmp -s $(2) $(WRITE_CROSSBAR_BAD)/$(1)/$(notdir $(2))
	sed 's#^$(2)$$#$(WRITE_CROSSBAR_BAD)/$(1)/$(notdir $(2))#' $(WRITE_CROSSBAR_DIR)/write_crossbar.f \
	  > $(WRITE_CROSSBAR_BAD)/$(1)/write_crossbar.f
	work=$(WRITE_CROSSBAR_BAD)/$(1); \
	  $(call run_simulation,$$work/write_crossbar.f,$(WRITE_CROSSBAR_TOP)) > $$work/run.log 2>&1; \
	  status=$$?; tail -n 4 $$work/run.log; \
	  test $$status -ne 0 && grep -q '^BENCH FAIL' $$work/run.log
	@echo "The bench rejects the $(1) copy"
endef

# The bank sum takes the chunk bits in place of the fragment bits, and the
# head register misses a word pushed into the entry that it moves to
lockstep-write_crossbar-bad: THREADS := 4
lockstep-write_crossbar-bad:
	$(call write_crossbar_bad,bank_sum,rtl/sre_allocator.sv,s/port_addr\[q\]\[6:5\]/port_addr[q][8:7]/)
	$(call write_crossbar_bad,head_bypass,rtl/sre_source_queue.sv,s/head_row  <= push_row/head_row  <= entry_row[read_next]/;s/head_data <= push_data/head_data <= entry_data[read_next]/)
