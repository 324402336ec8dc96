# ============================================================================
# eco.mk: release 2.1, DISCARD mask bit 8 as a metal-only ECO
# ============================================================================

ECO_NAME    := discard_mask
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_DIR     := build/eco/$(ECO_NAME)
ECO_SRC     := $(ECO_DIR)/src
ECO_DESIGN  := $(ECO_SRC)/design.json

.PHONY: eco-sources

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# The released rtl, tb and model are copied and patched; design.json of the
# copy names the patched files
ECO_SOURCE_INPUTS := $(sort $(wildcard rtl/*.sv tb/* model/*)) design.json $(ECO_PATCHES) \
                     scripts/eco_design.py

$(eval $(call stamp_rule,$(ECO_DIR)/sources.sha,$(ECO_SOURCE_INPUTS),))

eco-sources: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_DIR)/sources.sha
	@test -n "$(ECO_PATCHES)" || { echo "FAIL: eco/$(ECO_NAME) holds no patch"; exit 1; }
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch_file in $(ECO_PATCHES); do \
	  patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch_file || \
	    { echo "FAIL: $$patch_file does not apply"; exit 1; }; \
	done
	python3 scripts/eco_design.py --design design.json --copy $(ECO_SRC) --out $@

# ----------------------------------------------------------------------------
# Reference netlist
# ----------------------------------------------------------------------------
# The patched top is synthesized with the settings of the 2.0 top, into a
# folder of its own, as the reference for equivalence.
ECO_TOP     := $(CURDIR)/$(ECO_DIR)/$(TOP)
ECO_NETLIST := $(ECO_TOP)/synth/netlist.v
ECO_RTL      = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))

.PHONY: eco-synth eco-synth-run

eco-synth: $(ECO_DESIGN)
	$(MAKE) LEVEL=$(PARTITION) THREADS=$(THREADS) views
	$(MAKE) LEVEL=$(TOP) THREADS=$(THREADS) eco-synth-run

ifeq ($(LEVEL),$(TOP))
ECO_SYNTH_INPUTS = $(ECO_RTL) $(filter-out $(RTL_FILES),$(SYNTH_INPUTS))

$(eval $(call stamp_rule,$(ECO_TOP)/synth/inputs.sha,$(ECO_SYNTH_INPUTS),$(SYNTH_PARAMETERS) $(SLVT_LEAK_PRICE)))

eco-synth-run: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_TOP)/synth/inputs.sha
	@mkdir -p $(ECO_TOP)/logs
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(ECO_TOP)/synth SYNTH_THREADS=$(THREADS) \
	SYNTH_RTL="$(ECO_RTL)" SYNTH_SDC=$(FLOW_SDC) \
	SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" \
	SYNTH_MACRO_LIBS="$(MACRO_LIBS) $(PARTITION_LIB_SS)" \
	SYNTH_MACRO_LEFS="$(MACRO_LEFS) $(PARTITION_LEF)" \
	SYNTH_LEAK_PRICE=$(SLVT_LEAK_PRICE) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	$(TIME) $(call run_synthesis,$(ECO_TOP)/synth) 2>&1 | tee $(ECO_TOP)/logs/synth.log
	python3 scripts/cell_mix.py --netlist $@ --top $(TOP) --max-slvt 28 | tee $(ECO_TOP)/synth/cell_mix.txt
endif


# ----------------------------------------------------------------------------
# ECO stage on the routed 2.0 top, final checks and GDS
# ----------------------------------------------------------------------------
# The change is routed in a session of its own, with the wiring around it
# fixed, and only the changed nets are spliced into the 2.0 layout. Its
# outputs stand in a folder of their own, as the 2.0 top's do in build/.
ECO_START_DB  := $(CURDIR)/build/$(TOP)/final/final.odb
ECO_START_DEF := $(CURDIR)/build/$(TOP)/final.def

.PHONY: eco-layout

eco-layout: eco-synth
	$(MAKE) LEVEL=$(TOP) THREADS=$(THREADS) gds
	$(MAKE) LEVEL=$(TOP) THREADS=$(THREADS) $(ECO_TOP)/final.gds

ifeq ($(LEVEL),$(TOP))
ECO_LAYOUT_ENV := BUILD_DIR=$(ECO_TOP) ECO_START_DB=$(ECO_START_DB) ECO_HOOKS=$(TOOLS_DIR)/eco_hooks.tcl
ECO_SCRIPTS    := eco/$(ECO_NAME)/eco.tcl eco/$(ECO_NAME)/eco_finish.tcl eco/$(ECO_NAME)/joined_paths.tcl \
                  eco/$(ECO_NAME)/splice_def.py tools/eco_hooks.tcl

$(eval $(call stamp_rule,$(ECO_TOP)/eco/inputs.sha,$(ECO_START_DB) $(ECO_START_DEF) $(FLOW_SDC) $(FLOW_COMMON) $(ECO_SCRIPTS) $(LEVEL_VIEWS),))
$(eval $(call stamp_rule,$(ECO_TOP)/final/inputs.sha,$(ECO_TOP)/eco/eco.odb $(FLOW_SDC) $(FLOW_COMMON) flow/final.tcl $(LEVEL_VIEWS),))
$(eval $(call stamp_rule,$(ECO_TOP)/gds/inputs.sha,$(ECO_TOP)/final.def flow/gds.py $(GDS_FILES),$(GDS_ALLOW_EMPTY)))

$(ECO_TOP)/eco/eco.odb: $(ECO_TOP)/eco/inputs.sha
	@mkdir -p $(ECO_TOP)/logs
	$(ECO_LAYOUT_ENV) $(TIME) $(call run_layout,eco/$(ECO_NAME)/eco.tcl) 2>&1 | tee $(ECO_TOP)/logs/eco.log
	$(call check_layout_log,$(ECO_TOP)/logs/eco.log)
	python3 eco/$(ECO_NAME)/splice_def.py --start $(ECO_START_DEF) --routed $(ECO_TOP)/eco/change_routed.def \
	  --nets $(ECO_TOP)/eco/changed_nets.txt --out $(ECO_TOP)/eco/eco_spliced.def | tee -a $(ECO_TOP)/logs/eco.log
	$(ECO_LAYOUT_ENV) $(TIME) $(call run_layout,eco/$(ECO_NAME)/eco_finish.tcl) 2>&1 | tee $(ECO_TOP)/logs/eco_finish.log
	$(call check_layout_log,$(ECO_TOP)/logs/eco_finish.log)

$(ECO_TOP)/final.def: $(ECO_TOP)/final/inputs.sha
	$(ECO_LAYOUT_ENV) $(TIME) $(call run_layout,flow/final.tcl) 2>&1 | tee $(ECO_TOP)/logs/final.log
	$(call check_layout_log,$(ECO_TOP)/logs/final.log)

# Views of the ECO top for the hand-off of release 2.1, each mode and corner
# in a session of its own, as the 2.0 levels' views are written
$(eval $(call stamp_rule,$(ECO_TOP)/abstract/inputs.sha,$(ECO_TOP)/final.def $(ABSTRACT_SDC) $(ABSTRACT_SHIFT_SDC) $(FLOW_COMMON) flow/abstract.tcl flow/abstract_timing.tcl $(SHIFT_VIEWS),))

$(ECO_TOP)/abstract/views.done: $(ECO_TOP)/abstract/inputs.sha
	$(ECO_LAYOUT_ENV) $(TIME) $(call run_layout,flow/abstract.tcl) 2>&1 | tee $(ECO_TOP)/logs/abstract.log
	$(call check_layout_log,$(ECO_TOP)/logs/abstract.log)
	for view in $(VIEW_NAMES); do \
	  case $$view in shift_*) mode=shift;; *) mode=func;; esac; \
	  $(ECO_LAYOUT_ENV) ABSTRACT_MODE=$$mode ABSTRACT_CORNER=$${view#shift_} $(call run_layout,flow/abstract_timing.tcl) 2>&1 \
	    | tee $(ECO_TOP)/logs/abstract_$$view.log || exit 1; \
	  $(call check_layout_log,$(ECO_TOP)/logs/abstract_$$view.log) || exit 1; \
	done
	touch $@

$(ECO_TOP)/final.gds: $(ECO_TOP)/gds/inputs.sha
	$(TIME) klayout -zz -r flow/gds.py -rd design=$(TOP) -rd def_file=$(ECO_TOP)/final.def \
	  -rd lef_files="$(KIT_LEFS) $(MACRO_LEFS) $(PARTITION_LEF)" \
	  -rd gds_files="$(GDS_FILES)" -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd out_file=$@ -rd allow_empty='$(GDS_ALLOW_EMPTY)' 2>&1 | tee $(ECO_TOP)/logs/gds.log
endif

# ----------------------------------------------------------------------------
# Own checks of the design that ships: the ECO top with its partitions
# ----------------------------------------------------------------------------
ECO_SIGNOFF   := $(SIGNOFF_OUT)/$(TOP)_eco
ECO_CHECK_DIR := $(CURDIR)/build/checks_eco

.PHONY: own-checks-eco
own-checks-eco:
	$(MAKE) own-checks CHECK_STAGE=final CHECK_DIR=$(ECO_CHECK_DIR) \
	  TOP_NETLIST=$(ECO_SIGNOFF)/layout/final.v \
	  TOP_SPEF_SS=$(ECO_SIGNOFF)/parasitics/SS.spef TOP_SPEF_FF=$(ECO_SIGNOFF)/parasitics/FF.spef \
	  TOP_REPORT=$(ECO_SIGNOFF)/report.json \
	  REBUILD_DESIGN=$(ECO_DESIGN) REBUILD_RTL=$(ECO_SRC)/rtl
