# ============================================================================
# views.mk: timing views of both levels against flat timing
# ============================================================================

# ----------------------------------------------------------------------------
# Views and their flat counterparts
# ----------------------------------------------------------------------------
# Each view is timed twice at each corner and grade: flat, with the
# partition's netlist and parasitics in each instance, and with the view.
# Both read the routed databases in build/, so the difference is that of the
# view alone. The partition's views are timed on the top along named paths
# through the partition pins. The top's views are timed at every port, in a
# wrapper that holds the view alone.
VIEW_CHECK  := $(HANDOFF_WORK)/views/check
VIEW_GRADES := $(HANDOFF_GRADES)
VIEW_PARTS  := channel_func channel_shift top_func top_shift

# A view may be pessimistic by up to 15 ps: the functional view leaves
# scan_clk free, so the early lane clock takes the faster input of the lane
# clock mux (7 to 11 ps on lane paths). A view held to scan_clk low matched
# flat timing within 0.3 ps, but would lose the shift arcs of the lane pins.
# The top's functional view is written with the partition's functional
# views inside, so its lane ports carry the same pessimism.
VIEW_OPTIMISM_PS  := 5
VIEW_PESSIMISM_PS := 15

TOP_ABSTRACT := $(HANDOFF_TOP_BUILD)/abstract

view_channel_func_MODE      := func
view_channel_func_KIND      := paths
view_channel_func_VIEWS      = $(PARTITION_ABSTRACT)/$(PARTITION)_CORNER.lib
view_channel_func_CORNERS   := SS FF TT
view_channel_shift_MODE     := shift
view_channel_shift_KIND     := paths
view_channel_shift_VIEWS     = $(PARTITION_ABSTRACT)/$(PARTITION)_shift_CORNER.lib
view_channel_shift_CORNERS  := SS FF
view_top_func_MODE          := func
view_top_func_KIND          := ports
view_top_func_VIEWS          = $(TOP_ABSTRACT)/$(TOP)_CORNER.lib
view_top_func_CORNERS       := SS FF TT
view_top_shift_MODE         := shift
view_top_shift_KIND         := ports
view_top_shift_VIEWS         = $(TOP_ABSTRACT)/$(TOP)_shift_CORNER.lib
view_top_shift_CORNERS      := SS FF

view_paths_SCRIPT := scripts/view_paths.tcl
view_ports_SCRIPT := scripts/view_ports.tcl

# The constraints are read before the clocks are propagated, so that both
# sides take the port budgets from the clock edge. The mean arrival that
# sign-off takes them from is not the same once registers are hidden in a
# view. The scripts propagate the clocks after reading.
VIEW_CLOCKS := ideal

VIEW_TOP_NETLIST     = $(HANDOFF_TOP_BUILD)/final.v
VIEW_TOP_SPEF        = $(HANDOFF_TOP_BUILD)/final.spef
VIEW_CHANNEL_NETLIST = $(CURDIR)/build/$(PARTITION)/final.v
VIEW_CHANNEL_SPEF    = $(CURDIR)/build/$(PARTITION)/final.spef

# ----------------------------------------------------------------------------
# Timing sessions
# ----------------------------------------------------------------------------
# A session that stops leaves no table, which the comparison reports

# $(call view_session_end,TABLE)
view_session_end = > $(1:.tsv=.log) 2>&1 || grep -h '^FAIL' $(1:.tsv=.log) || tail -n 5 $(1:.tsv=.log)

# $(call view_flat,PART,CORNER,TABLE): the top with the partition's netlist
# and parasitics in each instance
define view_flat
	CHECK_TOP=$(TOP) CHECK_NETLISTS="$(VIEW_CHANNEL_NETLIST) $(VIEW_TOP_NETLIST)" \
	CHECK_SPEF=$(VIEW_TOP_SPEF) CHECK_BLOCK_SPEF=$(VIEW_CHANNEL_SPEF) \
	CHECK_BLOCK_INSTANCES="$(flat_INSTANCES)" CHECK_SDC="$(flat_SDC_$(view_$(1)_MODE))" \
	CHECK_MACRO_LIBS="$(BANK_LIB) $(FIFO_LIB)" CHECK_CLOCKS=$(VIEW_CLOCKS) \
	CHECK_MODE=$(view_$(1)_MODE) CHECK_CORNER=$(2) CHECK_OUT=$(3) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(call check_layout,$(view_$(view_$(1)_KIND)_SCRIPT)) $(call view_session_end,$(3))
endef

# $(call view_timed,PART,CORNER,LIBERTY,TABLE): the top with the partition's
# view, or the top's view in its wrapper
define view_timed
	$(if $(filter paths,$(view_$(1)_KIND)),\
	  CHECK_TOP=$(TOP) CHECK_NETLISTS="$(VIEW_TOP_NETLIST)" CHECK_SPEF=$(VIEW_TOP_SPEF) \
	  CHECK_MACRO_LIBS="$(BANK_LIB) $(3)",\
	  CHECK_TOP=$(TOP)_view CHECK_VIEW_CELL=$(TOP) CHECK_VIEW=$(3) CHECK_NETLISTS="$(VIEW_TOP_NETLIST)" \
	  CHECK_MACRO_LIBS="$(BANK_LIB)") \
	CHECK_SDC="constraints/$(TOP)_$(view_$(1)_MODE).sdc" CHECK_CLOCKS=$(VIEW_CLOCKS) \
	CHECK_MODE=$(view_$(1)_MODE) CHECK_CORNER=$(2) CHECK_OUT=$(4) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(call check_layout,$(view_$(view_$(1)_KIND)_SCRIPT)) $(call view_session_end,$(4))
endef

# $(call view_part_arguments,PART,VIEWS,CORNERS)
view_part_arguments = --part $(1) $(view_$(1)_MODE) $(view_$(1)_KIND) '$(2)' $(3)

# ----------------------------------------------------------------------------
# Check of both grades
# ----------------------------------------------------------------------------
.PHONY: views-check views-check-grade views-check-bad $(addprefix views-check-,$(VIEW_PARTS))

# Every session of one grade, GRADE setting the constraints' core period
VIEW_GRADE_CHECK = $(VIEW_CHECK)/$(GRADE)

views-check-grade: $(addprefix views-check-,$(VIEW_PARTS))

$(addprefix views-check-,$(VIEW_PARTS)): views-check-%:
	@rm -rf $(VIEW_GRADE_CHECK)/$* && mkdir -p $(VIEW_GRADE_CHECK)/$*
	for corner in $(view_$*_CORNERS); do \
	  $(call view_flat,$*,$$corner,$(VIEW_GRADE_CHECK)/$*/flat_$$corner.tsv); \
	  $(call view_timed,$*,$$corner,$(subst CORNER,$$corner,$(view_$*_VIEWS)),$(VIEW_GRADE_CHECK)/$*/view_$$corner.tsv); \
	done

views-check:
	@rm -rf $(VIEW_CHECK) $(HANDOFF)/views_check.txt && mkdir -p $(VIEW_CHECK) $(HANDOFF)
	for grade in $(VIEW_GRADES); do \
	  $(MAKE) --no-print-directory views-check-grade GRADE=$$grade || exit 1; \
	done
	python3 scripts/views_check.py --dir $(VIEW_CHECK) --grades $(VIEW_GRADES) --top $(TOP) \
	  $(foreach part,$(VIEW_PARTS),$(call view_part_arguments,$(part),$(view_$(part)_VIEWS),$(view_$(part)_CORNERS))) \
	  --optimism $(VIEW_OPTIMISM_PS) --pessimism $(VIEW_PESSIMISM_PS) \
	  --details $(VIEW_CHECK)/differences.tsv --out $(HANDOFF)/views_check.txt

# ----------------------------------------------------------------------------
# Views of the wrong corner and mode
# ----------------------------------------------------------------------------
# The slow views read at the fast corner, as views written with several
# corners loaded would be: the partition's functional and shift views along
# the named paths, and the top's functional view at its ports. Then the
# top's shift view timed in functional mode, where its lane and stream arcs
# belong to the scan clock. The check must name the paths and port groups
# that they move, and the ports that the view leaves untimed.
VIEW_CHECK_BAD := $(VIEW_CHECK)_bad
VIEW_BAD_PARTS := channel_func channel_shift top_func

view_top_mode_MODE    := func
view_top_mode_KIND    := ports
view_top_mode_VIEWS    = $(TOP_ABSTRACT)/$(TOP)_shift_CORNER.lib
view_top_mode_CORNERS := SS

views-check-bad:
	@rm -rf $(VIEW_CHECK_BAD) && mkdir -p $(addprefix $(VIEW_CHECK_BAD)/$(GRADE)/,$(VIEW_BAD_PARTS) top_mode)
	$(foreach part,$(VIEW_BAD_PARTS),\
	  $(call view_flat,$(part),FF,$(VIEW_CHECK_BAD)/$(GRADE)/$(part)/flat_FF.tsv); \
	  $(call view_timed,$(part),FF,$(subst CORNER,SS,$(view_$(part)_VIEWS)),$(VIEW_CHECK_BAD)/$(GRADE)/$(part)/view_FF.tsv);)
	$(call view_flat,top_mode,SS,$(VIEW_CHECK_BAD)/$(GRADE)/top_mode/flat_SS.tsv)
	$(call view_timed,top_mode,SS,$(subst CORNER,SS,$(view_top_mode_VIEWS)),$(VIEW_CHECK_BAD)/$(GRADE)/top_mode/view_SS.tsv)
	$(call expect_rejection,python3 scripts/views_check.py --dir $(VIEW_CHECK_BAD) --grades $(GRADE) --top $(TOP) \
	  $(foreach part,$(VIEW_BAD_PARTS),$(call view_part_arguments,$(part),$(subst CORNER,SS,$(view_$(part)_VIEWS)) at FF,FF)) \
	  $(call view_part_arguments,top_mode,$(subst CORNER,SS,$(view_top_mode_VIEWS)) in func,SS) \
	  --optimism $(VIEW_OPTIMISM_PS) --pessimism $(VIEW_PESSIMISM_PS) --out $(VIEW_CHECK_BAD)/views_check.txt,\
	  $(VIEW_CHECK_BAD)/rejection.txt,\
	  'channel_func $(GRADE): write_valid2 setup at FF' 'channel_func $(GRADE): write_valid2 hold at FF' \
	  'channel_func $(GRADE): write_credit2 setup at FF' \
	  'channel_shift $(GRADE): scan_out2_0 hold at FF' 'channel_shift $(GRADE): write_valid2 hold at FF' \
	  'top_func $(GRADE): m_axis_tdata setup at FF' 'top_func $(GRADE): m_axis_tdata hold at FF' \
	  'top_mode $(GRADE): cmd_data setup at SS: 45 not timed with the view' \
	  'top_mode $(GRADE): m_axis_tdata hold at SS: 256 not timed with the view')
	@echo "The view check rejects the slow views at the fast corner and the shift view in functional mode"
