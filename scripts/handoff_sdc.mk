# ============================================================================
# handoff_sdc.mk: hand-off constraints of both levels, read back
# ============================================================================

HANDOFF_SDC_OUT     := build/handoff
HANDOFF_SDC_WORK    := build/handoff_work/sdc
HANDOFF_SDC_SCRIPTS := scripts/handoff
HANDOFF_SDC_THREADS ?= 4

# ----------------------------------------------------------------------------
# Routed levels
# ----------------------------------------------------------------------------
# The top is timed with the partition's views of each corner, as sign-off
# times it, so that the mean core clock arrival counts the top's own
# registers.
handoff_$(PARTITION)_NETLIST  := build/$(PARTITION)/final.v
handoff_$(PARTITION)_SPEF     := build/$(PARTITION)/final.spef
handoff_$(PARTITION)_MACROS   := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
handoff_$(PARTITION)_VIEWS_SS :=
handoff_$(PARTITION)_VIEWS_FF :=
handoff_$(PARTITION)_KIND     := partition

handoff_$(TOP)_NETLIST  := $(HANDOFF_TOP_BUILD)/final.v
handoff_$(TOP)_SPEF     := $(HANDOFF_TOP_BUILD)/final.spef
handoff_$(TOP)_MACROS   := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
handoff_$(TOP)_VIEWS_SS := $(PARTITION_LIB_SS)
handoff_$(TOP)_VIEWS_FF := $(PARTITION_LIB_FF)
handoff_$(TOP)_KIND     := top

handoff_func_TEXT  := functional mode
handoff_shift_TEXT := scan shift mode
handoff_1062_TEXT  := 1.0625 GHz
handoff_1200_TEXT  := 1.2 GHz

# $(call handoff_session,SCRIPT,LEVEL,SDC,LOG,SETTINGS): one session of the
# level at both corners. A session that stops leaves no output, which the
# comparison then reports.
define handoff_session
	HANDOFF_TOP=$(2) HANDOFF_NETLIST=$(handoff_$(2)_NETLIST) HANDOFF_SPEF=$(handoff_$(2)_SPEF) \
	HANDOFF_MACRO_LIBS="$(handoff_$(2)_MACROS)" HANDOFF_VIEWS_SS="$(handoff_$(2)_VIEWS_SS)" \
	HANDOFF_VIEWS_FF="$(handoff_$(2)_VIEWS_FF)" HANDOFF_SDC=$(3) PLATFORM_DIR=$(PLATFORM_DIR) $(5) \
	$(let THREADS,$(HANDOFF_SDC_THREADS),$(call run_layout,$(HANDOFF_SDC_SCRIPTS)/$(1))) > $(4) 2>&1 \
	  || grep -h '^FAIL' $(4) || tail -n 5 $(4)
endef

# $(call handoff_readback,LEVEL,SDC,NAME,LABEL,GRADE): worst slacks and the
# constraints as read, in build/handoff_work/sdc/NAME.*
define handoff_readback
	@rm -f $(HANDOFF_SDC_WORK)/$(3).tsv $(HANDOFF_SDC_WORK)/$(3).timer.sdc $(HANDOFF_SDC_WORK)/$(3).warnings
	$(call handoff_session,read_back.tcl,$(1),$(2),$(HANDOFF_SDC_WORK)/$(3).log,\
	  SRE_GRADE=$(5) HANDOFF_LABEL=$(4) HANDOFF_TABLE=$(HANDOFF_SDC_WORK)/$(3).tsv)
endef

# $(call handoff_write,LEVEL,MODE,GRADE,OUT,LOG): the hand-off file of one
# level, mode and grade from the project's file. The grade's core period is
# written out, so each hand-off file holds one grade.
define handoff_write
	@rm -f $(4)
	$(call handoff_session,write_sdc.tcl,$(1),constraints/$(1)_$(2).sdc,$(5),\
	  SRE_GRADE=$(3) HANDOFF_OUT=$(4) \
	  HANDOFF_DESCRIPTION="$(handoff_$(1)_KIND) constraints in $(handoff_$(2)_TEXT) at $(handoff_$(3)_TEXT)")
endef

# $(call handoff_level_mode,LEVEL,MODE,GRADE)
define handoff_level_mode
	@mkdir -p $(HANDOFF_SDC_OUT)/$(1) $(HANDOFF_SDC_WORK)
	$(call handoff_write,$(1),$(2),$(3),$(HANDOFF_SDC_OUT)/$(1)/$(1)_$(2)_$(3).sdc,$(HANDOFF_SDC_WORK)/$(1)_$(2)_$(3)_write.log)
	$(call handoff_readback,$(1),constraints/$(1)_$(2).sdc,$(1)_$(2)_$(3)_project,project,$(3))
	$(call handoff_readback,$(1),$(HANDOFF_SDC_OUT)/$(1)/$(1)_$(2)_$(3).sdc,$(1)_$(2)_$(3)_handoff,hand-off,$(3))
endef

handoff_pair = --pair $(1) '$(2) $(3)' $(HANDOFF_SDC_WORK)/$(1)_$(2)_$(3)_project.tsv \
  $(HANDOFF_SDC_WORK)/$(1)_$(2)_$(3)_handoff.tsv

.PHONY: handoff-sdc handoff-sdc-bad

# ----------------------------------------------------------------------------
# Hand-off constraints and their read-back
# ----------------------------------------------------------------------------
# Shift mode does not depend on the core period, but each grade gets both
# modes, so that an integrator takes one grade's files as a set
handoff-sdc:
	$(call handoff_level_mode,$(PARTITION),func,1062)
	$(call handoff_level_mode,$(PARTITION),shift,1062)
	$(call handoff_level_mode,$(PARTITION),func,1200)
	$(call handoff_level_mode,$(PARTITION),shift,1200)
	$(call handoff_level_mode,$(TOP),func,1062)
	$(call handoff_level_mode,$(TOP),shift,1062)
	$(call handoff_level_mode,$(TOP),func,1200)
	$(call handoff_level_mode,$(TOP),shift,1200)
	python3 $(HANDOFF_SDC_SCRIPTS)/compare_sdc.py --out $(HANDOFF_SDC_OUT)/sdc_check.txt \
	  $(foreach level,$(PARTITION) $(TOP),$(foreach grade,$(HANDOFF_GRADES),\
	    $(call handoff_pair,$(level),func,$(grade)) $(call handoff_pair,$(level),shift,$(grade))))

# ----------------------------------------------------------------------------
# Faulty hand-off files
# ----------------------------------------------------------------------------
# A copy of the partition's functional file of the grade in use with the
# input budget of the core ports raised to 700 ps, then a copy cut short
# inside a bracket, each compared with the project's file. The budget is 60%
# of the core period that the file declares (565 ps at 1062, 500 ps at 1200).
HANDOFF_SDC_BAD := $(HANDOFF_SDC_WORK)/bad
HANDOFF_BAD_PAIR = --pair $(PARTITION) 'func $(GRADE)' $(HANDOFF_SDC_BAD)/project.tsv

handoff-sdc-bad:
	@rm -rf $(HANDOFF_SDC_BAD) && mkdir -p $(HANDOFF_SDC_BAD)
	$(call handoff_write,$(PARTITION),func,$(GRADE),$(HANDOFF_SDC_BAD)/written.sdc,$(HANDOFF_SDC_BAD)/written.log)
	$(call handoff_readback,$(PARTITION),constraints/$(PARTITION)_func.sdc,bad/project,project,$(GRADE))
	budget=$$(awk '/^create_clock .*-name core_clk/ { for (i = 1; i < NF; i++) if ($$i == "-period") \
	  printf "%d", $$(i + 1) * 0.6 + 0.5 }' $(HANDOFF_SDC_BAD)/written.sdc); \
	echo "core port budget of the written file: $$budget ps"; \
	sed "0,/ -max $$budget /s// -max 700 /" $(HANDOFF_SDC_BAD)/written.sdc > $(HANDOFF_SDC_BAD)/budget.sdc
	test "$$(diff $(HANDOFF_SDC_BAD)/written.sdc $(HANDOFF_SDC_BAD)/budget.sdc | grep -c '^>')" -eq 1
	$(call handoff_readback,$(PARTITION),$(HANDOFF_SDC_BAD)/budget.sdc,bad/budget,hand-off,$(GRADE))
	$(call expect_rejection,python3 $(HANDOFF_SDC_SCRIPTS)/compare_sdc.py --out $(HANDOFF_SDC_BAD)/budget_check.txt \
	  $(HANDOFF_BAD_PAIR) $(HANDOFF_SDC_BAD)/budget.tsv,$(HANDOFF_SDC_BAD)/budget.txt,\
	  '$(PARTITION) func $(GRADE) SS: setup slack' '$(PARTITION) func $(GRADE): constraints as read differ')
	head -n 60 $(HANDOFF_SDC_BAD)/written.sdc > $(HANDOFF_SDC_BAD)/cut.sdc
	printf 'set_load 5 [all_outputs\n' >> $(HANDOFF_SDC_BAD)/cut.sdc
	$(call handoff_readback,$(PARTITION),$(HANDOFF_SDC_BAD)/cut.sdc,bad/cut,hand-off,$(GRADE))
	$(call expect_rejection,python3 $(HANDOFF_SDC_SCRIPTS)/compare_sdc.py --out $(HANDOFF_SDC_BAD)/cut_check.txt \
	  $(HANDOFF_BAD_PAIR) $(HANDOFF_SDC_BAD)/cut.tsv,$(HANDOFF_SDC_BAD)/cut.txt,\
	  '$(PARTITION) func $(GRADE) hand-off: no table')
	@echo "The hand-off constraint check rejects a changed port budget and a file that can't be read"
