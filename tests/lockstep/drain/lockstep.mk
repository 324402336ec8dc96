# ============================================================================
# lockstep.mk: drain against release 2.1
# ============================================================================

DRAIN_DIR   := tests/lockstep/drain
DRAIN_BUILD := build/lockstep/drain
DRAIN_TOP   := drain_lockstep_tb

.PHONY: lockstep-drain lockstep-drain-bad

lockstep-drain: THREADS := 4
lockstep-drain:
	@mkdir -p $(DRAIN_BUILD)
	$(call run_simulation,$(DRAIN_DIR)/drain.f,$(DRAIN_TOP)) \
	  > $(DRAIN_BUILD)/run.log 2>&1; \
	  status=$$?; cat $(DRAIN_BUILD)/run.log; \
	  test $$status -eq 0 && tail -n 1 $(DRAIN_BUILD)/run.log | grep -qx 'BENCH PASS'

# ----------------------------------------------------------------------------
# Wrong copies
# ----------------------------------------------------------------------------
# Each copy must end in BENCH FAIL, so a copy that does not build is not
# taken as caught.
DRAIN_BAD := $(DRAIN_BUILD)/bad

# $(call drain_bad,NAME,SED_SCRIPT)
define drain_bad
	@rm -rf $(DRAIN_BAD)/$(1) && mkdir -p $(DRAIN_BAD)/$(1)
	sed -e '$(2)' rtl/sre_drain.sv > $(DRAIN_BAD)/$(1)/sre_drain.sv
	! cmp -s rtl/sre_drain.sv $(DRAIN_BAD)/$(1)/sre_drain.sv
	sed 's#^rtl/sre_drain.sv$$#$(DRAIN_BAD)/$(1)/sre_drain.sv#' $(DRAIN_DIR)/drain.f > $(DRAIN_BAD)/$(1)/drain.f
	$(call run_simulation,$(DRAIN_BAD)/$(1)/drain.f,$(DRAIN_TOP)) \
	  > $(DRAIN_BAD)/$(1)/run.log 2>&1; \
	  status=$$?; tail -n 4 $(DRAIN_BAD)/$(1)/run.log; \
	  test $$status -ne 0 && grep -q '^BENCH FAIL' $(DRAIN_BAD)/$(1)/run.log
	@echo "The bench rejects the $(1) copy"
endef

# A chunk counts as drained when its last beat enters the buffer, not when
# the port takes it; and a pipeline word passes words waiting in the store
lockstep-drain-bad: THREADS := 4
lockstep-drain-bad:
	$(call drain_bad,drained_on_load,s/drained_valid <= handshake & m_axis_tlast/drained_valid <= buffer_load \& source_last/)
	$(call drain_bad,pipe_overtakes,s/buffer_open & (store_count == 3.d0) & push_word/buffer_open \& push_word/)
