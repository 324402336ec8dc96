# ============================================================================
# lockstep.mk: command port against release 2.1
# ============================================================================

COMMAND_DIR   := tests/lockstep/command
COMMAND_BUILD := build/lockstep/command
COMMAND_TOP   := command_lockstep_tb

.PHONY: lockstep-command lockstep-command-bad

lockstep-command: THREADS := 4
lockstep-command:
	@mkdir -p $(COMMAND_BUILD)
	$(call run_simulation,$(COMMAND_DIR)/command.f,$(COMMAND_TOP)) \
	  > $(COMMAND_BUILD)/run.log 2>&1; \
	  status=$$?; cat $(COMMAND_BUILD)/run.log; \
	  test $$status -eq 0 && tail -n 1 $(COMMAND_BUILD)/run.log | grep -qx 'BENCH PASS'

# ----------------------------------------------------------------------------
# Wrong copy
# ----------------------------------------------------------------------------
# The copy judges a captured beat by the reset alone, so it takes a beat
# offered in the cycle before cmd_ready rises. It must end in BENCH FAIL,
# so a copy that does not build is not taken as caught.
COMMAND_BAD := $(COMMAND_BUILD)/bad

lockstep-command-bad: THREADS := 4
lockstep-command-bad:
	@rm -rf $(COMMAND_BAD) && mkdir -p $(COMMAND_BAD)
	sed -e 's/command_enable <= rst_n & accept_ready;/command_enable <= rst_n;/' \
	  rtl/sre_command.sv > $(COMMAND_BAD)/sre_command.sv
	! cmp -s rtl/sre_command.sv $(COMMAND_BAD)/sre_command.sv
	sed 's#^rtl/sre_command.sv$$#$(COMMAND_BAD)/sre_command.sv#' $(COMMAND_DIR)/command.f > $(COMMAND_BAD)/command.f
	$(call run_simulation,$(COMMAND_BAD)/command.f,$(COMMAND_TOP)) \
	  > $(COMMAND_BAD)/run.log 2>&1; \
	  status=$$?; tail -n 4 $(COMMAND_BAD)/run.log; \
	  test $$status -ne 0 && grep -q '^BENCH FAIL' $(COMMAND_BAD)/run.log
	@echo "The bench rejects the wrong copy"
