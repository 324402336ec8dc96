# ============================================================================
# Makefile: synthesis and layout flow of both levels
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

LEVEL   ?= sre_channel
THREADS ?= 8
# Bank count of the top: eight banks already exceed 107,000 placed cells
# with the hold buffers counted, so the smallest accepted count is taken
BANKS   ?= 8

# Speed grade of the constraints: the layout is built and repaired at the
# 1.2 GHz grade, and sign-off times the same database at both
GRADE ?= 1200
export SRE_GRADE := $(GRADE)

PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_SDC_DIR ?= /opt/signoff
PARTITION       := sre_channel
TOP             := sre_top

include tools/tools.mk

B    := $(CURDIR)/build/$(LEVEL)
LOGS := $(B)/logs
TIME := /usr/bin/time -f 'elapsed %e s, peak %M kB'

# ----------------------------------------------------------------------------
# Inputs by level
# ----------------------------------------------------------------------------
RTL_FILES    ?= $(sort $(wildcard rtl/*.sv))
FLOW_SDC     := $(CURDIR)/constraints/$(LEVEL)_flow.sdc
REPORT_SDC   := $(firstword $(wildcard $(CURDIR)/constraints/$(LEVEL)_func.sdc) $(FLOW_SDC))
ABSTRACT_SDC := $(firstword $(wildcard $(CURDIR)/constraints/$(LEVEL)_views.sdc) $(REPORT_SDC))
ABSTRACT_SHIFT_SDC := $(CURDIR)/constraints/$(LEVEL)_shift_views.sdc

PARTITION_ABSTRACT := $(CURDIR)/build/$(PARTITION)/abstract
PARTITION_LEF      := $(PARTITION_ABSTRACT)/$(PARTITION).lef
PARTITION_LIB_SS   := $(PARTITION_ABSTRACT)/$(PARTITION)_SS.lib
PARTITION_LIB_FF   := $(PARTITION_ABSTRACT)/$(PARTITION)_FF.lib
PARTITION_LIB_TT   := $(PARTITION_ABSTRACT)/$(PARTITION)_TT.lib
PARTITION_SHIFT_LIBS := $(PARTITION_ABSTRACT)/$(PARTITION)_shift_SS.lib $(PARTITION_ABSTRACT)/$(PARTITION)_shift_FF.lib

# Timing views of each level, by mode and corner
VIEW_NAMES := SS FF TT shift_SS shift_FF

ifeq ($(LEVEL),$(PARTITION))
MACRO_MASTERS    := fakeregfile_64x64
SYNTH_PARAMETERS :=
SYNTH_BLACKBOXES :=
LEVEL_VIEWS      :=
SHIFT_VIEWS      :=
else ifeq ($(LEVEL),$(TOP))
MACRO_MASTERS    := fakeram_256x128
SYNTH_PARAMETERS := BANKS=$(BANKS)
SYNTH_BLACKBOXES := $(PARTITION)
LEVEL_VIEWS      := $(PARTITION_LEF) $(PARTITION_LIB_SS) $(PARTITION_LIB_FF)
SHIFT_VIEWS      := $(PARTITION_SHIFT_LIBS)
else
$(error LEVEL must be $(PARTITION) or $(TOP))
endif

MACRO_LEFS := $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)

# Cell layouts for the GDS merge. The kit's SRAMs have no layout and stay
# empty cells, which signoff takes as black boxes.
GDS_FILES       := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
                   $(if $(filter $(TOP),$(LEVEL)),$(CURDIR)/build/$(PARTITION)/final.gds)
GDS_ALLOW_EMPTY := fake.*
MACRO_LIBS := $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# SLVT pricing in synthesis, held so that SLVT stays under 28% of the cells
SLVT_LEAK_PRICE ?= 0.04

export LEVEL THREADS PLATFORM_DIR FLOW_SDC REPORT_SDC ABSTRACT_SDC ABSTRACT_SHIFT_SDC
export FLOW_DIR     := $(CURDIR)/flow
export BUILD_DIR    := $(B)
export FLOW_THREADS := $(THREADS)
export NETLIST      := $(B)/synth/netlist.v
export PARTITION_LEF PARTITION_LIB_SS PARTITION_LIB_FF PARTITION_LIB_TT
export REPORT_STAGE := place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage reruns when the content of its inputs or settings changes, not
# their dates: each stamp is rewritten only when its hash moves.
define stamp_rule
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) | cut -d' ' -f1; echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "inputs changed: $$@"; fi
endef

FLOW_COMMON := flow/common.tcl flow/settings/$(LEVEL).tcl tools/tools.mk tools/layout_hooks.tcl

SYNTH_INPUTS     := $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl tools/tools.mk \
                    $(MACRO_LIBS) $(MACRO_LEFS) $(if $(SYNTH_BLACKBOXES),$(PARTITION_LIB_SS))
FLOORPLAN_INPUTS := $(NETLIST) $(FLOW_SDC) $(FLOW_COMMON) flow/floorplan.tcl \
                    flow/floorplan/$(LEVEL).tcl $(LEVEL_VIEWS)
PDN_INPUTS       := $(B)/floorplan/floorplan.odb $(FLOW_COMMON) flow/pdn.tcl flow/pdn/$(LEVEL).tcl
SCAN_INPUTS      := $(B)/pdn/pdn.odb $(FLOW_COMMON) flow/scan.tcl
PLACE_INPUTS     := $(B)/scan/scan.odb $(FLOW_SDC) $(FLOW_COMMON) flow/place.tcl
CTS_INPUTS       := $(B)/place/place.odb $(FLOW_SDC) $(FLOW_COMMON) flow/cts.tcl \
                    flow/cts/$(LEVEL).tcl $(LEVEL_VIEWS)
STITCH_INPUTS    := $(B)/cts/cts.odb $(FLOW_SDC) $(FLOW_COMMON) flow/stitch.tcl \
                    flow/stitch/$(LEVEL).tcl $(LEVEL_VIEWS)
GRT_INPUTS       := $(B)/stitch/stitch.odb $(FLOW_SDC) $(FLOW_COMMON) flow/grt.tcl $(LEVEL_VIEWS)
ROUTE_INPUTS     := $(B)/grt/grt.odb $(FLOW_SDC) $(FLOW_COMMON) flow/route.tcl $(LEVEL_VIEWS)
ECO_INPUTS       := $(B)/route/route.odb $(FLOW_SDC) $(FLOW_COMMON) flow/eco.tcl $(LEVEL_VIEWS)
FINAL_INPUTS     := $(B)/eco/eco.odb $(FLOW_SDC) $(FLOW_COMMON) flow/final.tcl $(LEVEL_VIEWS)
GDS_INPUTS       := $(B)/final.def flow/gds.py $(GDS_FILES)
REPORT_INPUTS    := $(B)/place/place.odb $(REPORT_SDC) $(FLOW_COMMON) flow/report.tcl
ABSTRACT_INPUTS  := $(B)/final.def $(sort $(wildcard constraints/$(LEVEL)_*.sdc)) constraints/sre_grade.sdc \
                    $(FLOW_COMMON) \
                    flow/abstract.tcl flow/abstract_timing.tcl $(SHIFT_VIEWS)

$(eval $(call stamp_rule,$(B)/synth/inputs.sha,$(SYNTH_INPUTS),$(SYNTH_PARAMETERS) $(SLVT_LEAK_PRICE)))
$(eval $(call stamp_rule,$(B)/floorplan/inputs.sha,$(FLOORPLAN_INPUTS),))
$(eval $(call stamp_rule,$(B)/pdn/inputs.sha,$(PDN_INPUTS),))
$(eval $(call stamp_rule,$(B)/scan/inputs.sha,$(SCAN_INPUTS),))
$(eval $(call stamp_rule,$(B)/place/inputs.sha,$(PLACE_INPUTS),))
$(eval $(call stamp_rule,$(B)/cts/inputs.sha,$(CTS_INPUTS),))
$(eval $(call stamp_rule,$(B)/stitch/inputs.sha,$(STITCH_INPUTS),))
$(eval $(call stamp_rule,$(B)/grt/inputs.sha,$(GRT_INPUTS),))
$(eval $(call stamp_rule,$(B)/route/inputs.sha,$(ROUTE_INPUTS),))
$(eval $(call stamp_rule,$(B)/eco/inputs.sha,$(ECO_INPUTS),))
$(eval $(call stamp_rule,$(B)/final/inputs.sha,$(FINAL_INPUTS),))
$(eval $(call stamp_rule,$(B)/gds/inputs.sha,$(GDS_INPUTS),$(GDS_ALLOW_EMPTY)))
$(eval $(call stamp_rule,$(B)/reports/inputs.sha,$(REPORT_INPUTS),))
$(eval $(call stamp_rule,$(B)/abstract/inputs.sha,$(ABSTRACT_INPUTS),))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
.PHONY: FORCE synth floorplan pdn scan place stitch cts grt route eco final gds report abstract partition-views

synth:     $(NETLIST)
floorplan: $(B)/floorplan/floorplan.odb
pdn:       $(B)/pdn/pdn.odb
scan:      $(B)/scan/scan.odb
place:     $(B)/reports/place.figures
cts:       $(B)/cts/cts.odb
stitch:    $(B)/stitch/stitch.odb
grt:       $(B)/grt/grt.odb
route:     $(B)/route/route.odb
eco:       $(B)/eco/eco.odb
final:     $(B)/final.def
gds:       $(B)/final.gds
abstract:
	$(MAKE) LEVEL=$(PARTITION) THREADS=$(THREADS) partition-views

# The top reads the partition's views, which its own flow keeps current
ifeq ($(LEVEL),$(TOP))
$(PARTITION_LEF) $(PARTITION_LIB_SS) $(PARTITION_LIB_FF) $(PARTITION_LIB_TT) $(PARTITION_SHIFT_LIBS): partition-views
partition-views:
	$(MAKE) LEVEL=$(PARTITION) THREADS=$(THREADS) $(PARTITION_ABSTRACT)/views.done

# The top's GDS takes in the partition's
$(CURDIR)/build/$(PARTITION)/final.gds: FORCE
	$(MAKE) LEVEL=$(PARTITION) THREADS=$(THREADS) gds
else
partition-views: $(B)/abstract/views.done
endif

$(NETLIST): $(B)/synth/inputs.sha
	@mkdir -p $(LOGS)
	SYNTH_TOP=$(LEVEL) SYNTH_OUT=$(B)/synth SYNTH_THREADS=$(THREADS) \
	SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(FLOW_SDC) \
	SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" \
	SYNTH_MACRO_LIBS="$(MACRO_LIBS) $(if $(SYNTH_BLACKBOXES),$(PARTITION_LIB_SS))" \
	SYNTH_MACRO_LEFS="$(MACRO_LEFS) $(if $(SYNTH_BLACKBOXES),$(PARTITION_LEF))" \
	SYNTH_LEAK_PRICE=$(SLVT_LEAK_PRICE) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	$(TIME) $(call run_synthesis,$(B)/synth) 2>&1 | tee $(LOGS)/synth.log
	python3 scripts/cell_mix.py --netlist $@ --top $(LEVEL) --max-slvt 28 | tee $(B)/synth/cell_mix.txt

# $(call layout_stage,SCRIPT,LOG)
define layout_stage
	@mkdir -p $(LOGS)
	$(TIME) $(call run_layout,$(1)) 2>&1 | tee $(LOGS)/$(2).log
	$(call check_layout_log,$(LOGS)/$(2).log)
endef

$(B)/floorplan/floorplan.odb: $(B)/floorplan/inputs.sha
	$(call layout_stage,flow/floorplan.tcl,floorplan)

$(B)/pdn/pdn.odb: $(B)/pdn/inputs.sha
	$(call layout_stage,flow/pdn.tcl,pdn)

$(B)/scan/scan.odb: $(B)/scan/inputs.sha
	$(call layout_stage,flow/scan.tcl,scan)

$(B)/place/place.odb: $(B)/place/inputs.sha
	$(call layout_stage,flow/place.tcl,place)

$(B)/cts/cts.odb: $(B)/cts/inputs.sha
	$(call layout_stage,flow/cts.tcl,cts)

$(B)/stitch/stitch.odb: $(B)/stitch/inputs.sha
	$(call layout_stage,flow/stitch.tcl,stitch)

$(B)/grt/grt.odb: $(B)/grt/inputs.sha
	$(call layout_stage,flow/grt.tcl,grt)

$(B)/route/route.odb: $(B)/route/inputs.sha
	$(call layout_stage,flow/route.tcl,route)

$(B)/eco/eco.odb: $(B)/eco/inputs.sha
	$(call layout_stage,flow/eco.tcl,eco)

$(B)/final.def: $(B)/final/inputs.sha
	$(call layout_stage,flow/final.tcl,final)

# The merge reads every view by its full path: the technology file would
# look for its LEF beside the DEF
$(B)/final.gds: $(B)/gds/inputs.sha
	@mkdir -p $(LOGS)
	$(TIME) klayout -zz -r flow/gds.py -rd design=$(LEVEL) -rd def_file=$(B)/final.def \
	  -rd lef_files="$(KIT_LEFS) $(MACRO_LEFS) $(if $(filter $(TOP),$(LEVEL)),$(PARTITION_LEF))" \
	  -rd gds_files="$(GDS_FILES)" -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd out_file=$@ -rd allow_empty='$(GDS_ALLOW_EMPTY)' 2>&1 | tee $(LOGS)/gds.log

$(B)/reports/place.figures: $(B)/reports/inputs.sha
	$(call layout_stage,flow/report.tcl,report)

# Views of the routed level: the LEF, then Liberty of each mode and corner
# in a session of its own
$(B)/abstract/views.done: $(B)/abstract/inputs.sha
	$(call layout_stage,flow/abstract.tcl,abstract)
	for view in $(VIEW_NAMES); do \
	  case $$view in shift_*) mode=shift;; *) mode=func;; esac; \
	  ABSTRACT_MODE=$$mode ABSTRACT_CORNER=$${view#shift_} $(call run_layout,flow/abstract_timing.tcl) 2>&1 \
	    | tee $(LOGS)/abstract_$$view.log || exit 1; \
	  $(call check_layout_log,$(LOGS)/abstract_$$view.log) || exit 1; \
	done
	touch $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
.PHONY: check-floorplan check-floorplan-bad ci-flow equiv

KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

check-floorplan: $(B)/reports/place.figures
	python3 scripts/check_floorplan.py --level $(LEVEL) --def $(B)/place/place.def \
	  --lef $(KIT_LEFS) $(MACRO_LEFS) $(if $(filter $(TOP),$(LEVEL)),$(PARTITION_LEF)) \
	  --settings flow/settings/$(LEVEL).tcl | tee $(B)/reports/check_floorplan.txt

# The checker must reject a small floorplan with known faults: a FIFO macro
# turned away from its lane, a cell and a row in a keep-out, a lane pin on
# the north edge, two pins one track apart, no M6 bands, a scan flop
# without scan enable, and two spare flops, one without scan enable and one
# with its data input open
BAD_FLOORPLAN := tests/cases/floorplan_bad/bad.def

check-floorplan-bad:
	@mkdir -p $(B)/tests
	python3 scripts/check_floorplan.py --level $(PARTITION) --def $(BAD_FLOORPLAN) \
	  --lef $(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
	  --settings flow/settings/$(PARTITION).tcl > $(B)/tests/floorplan_bad.txt; \
	  status=$$?; cat $(B)/tests/floorplan_bad.txt; test $$status -eq 1
	for check in 'macro orientation' 'keep-outs' 'rows beside macros' 'pin sides' 'pin spacing' \
	    'M6 bands' 'scan enable' 'spare flops'; do \
	  grep -q "^FAIL $$check:" $(B)/tests/floorplan_bad.txt || { echo "not caught: $$check"; exit 1; }; \
	done
	grep -q '^FAIL spare flops: .* 1 without scan enable, 1 with D not tied' $(B)/tests/floorplan_bad.txt || \
	  { echo "not caught: a spare flop without scan enable and one with D open"; exit 1; }
	@echo "The floorplan check rejects the faulty floorplan"

ci-flow:
	$(MAKE) LEVEL=$(PARTITION) THREADS=$(THREADS) place check-floorplan check-floorplan-bad

# The last netlist of the continuous-integration flow against the RTL. The
# ports named are the clocks of the partition; scan enable is held low.
EQUIV_CLOCKS ?= core_clk, lane0_clk, lane1_clk, lane2_clk, lane3_clk, scan_clk
EQUIV_WALL_S ?= 1800

equiv:
	$(MAKE) LEVEL=$(PARTITION) THREADS=$(THREADS) place
	$(MAKE) LEVEL=$(PARTITION) THREADS=$(THREADS) equiv-run

.PHONY: equiv-run
equiv-run:
	RTL_FILES="$(RTL_FILES)" MACRO_LIBS="$(MACRO_LIBS)" EQUIV_CLOCKS="$(EQUIV_CLOCKS)" \
	EQUIV_WALL_S=$(EQUIV_WALL_S) \
	$(TIME) $(call run_equivalence,$(realpath build)/$(LEVEL)/equiv,$(LEVEL)) 2>&1 | tee $(LOGS)/equiv.log

# ----------------------------------------------------------------------------
# Views of the current level and hand-off
# ----------------------------------------------------------------------------
.PHONY: views handoff handoff-level handoff-lanes handoff-manifest handoff-manifest-bad views-check \
        views-check-bad

views: $(B)/abstract/views.done

HANDOFF      := $(CURDIR)/build/handoff
HANDOFF_WORK := $(CURDIR)/build/handoff_work

# Release of the hand-off: the 1.2 GHz grade of release 3.2, with the
# constraints of both grades. Earlier releases are built from their own
# commits (README, release table).
HANDOFF_RELEASE     := 3.2
HANDOFF_GRADES      := 1062 1200
HANDOFF_TOP_BUILD   := $(CURDIR)/build/$(TOP)
HANDOFF_TOP_SIGNOFF := build/signoff/$(TOP)_1200
HANDOFF_CHANGE      :=
HANDOFF_LEVEL_BUILD = $(if $(filter $(TOP),$(LEVEL)),$(HANDOFF_TOP_BUILD),$(B))

# Stand-alone constraints of both modes, target handoff-sdc
-include scripts/handoff_sdc.mk

# Layouts, views and constraints from the routed databases in build/, then
# the view check, the lane report and the manifest. A failing check does
# not stop the later steps, so the folder is complete, and the target fails
# at the end.
handoff:
	@grep -Eqs '^handoff-sdc *:' scripts/handoff_sdc.mk || \
	  { echo "FAIL hand-off: scripts/handoff_sdc.mk defines no handoff-sdc target," \
	    "so the constraints of the func and shift modes cannot be written"; exit 1; }
	$(MAKE) LEVEL=$(PARTITION) THREADS=$(THREADS) handoff-level
	$(MAKE) LEVEL=$(TOP) THREADS=$(THREADS) handoff-level
	$(MAKE) THREADS=$(THREADS) handoff-sdc
	$(if $(HANDOFF_CHANGE),cp $(HANDOFF_CHANGE) $(HANDOFF)/change.txt)
	@status=0; \
	$(MAKE) views-check || status=1; \
	$(MAKE) handoff-lanes || status=1; \
	$(MAKE) handoff-manifest || status=1; \
	exit $$status

handoff-level: $(HANDOFF_LEVEL_BUILD)/final.gds $(HANDOFF_LEVEL_BUILD)/abstract/views.done
	rm -rf $(HANDOFF)/$(LEVEL)
	mkdir -p $(HANDOFF)/$(LEVEL)
	cd $(HANDOFF_LEVEL_BUILD) && cp final.gds final.v final.spef final.def $(HANDOFF)/$(LEVEL)/
	cd $(HANDOFF_LEVEL_BUILD)/abstract && cp $(LEVEL).lef $(foreach view,$(VIEW_NAMES),$(LEVEL)_$(view).lib) \
	  $(HANDOFF)/$(LEVEL)/

# Timing views of both levels against flat timing, target views-check
include scripts/views.mk

# ----------------------------------------------------------------------------
# Lane report and manifest
# ----------------------------------------------------------------------------
# The lane window check runs on the signed-off netlists and the parasitics
# of each corner, as sign-off extracted them, into a folder of its own. Its
# report is collected whatever its verdict, which the manifest gives.
LANE_CHECK_DIR := $(HANDOFF_WORK)/checks

handoff-lanes:
	@mkdir -p $(HANDOFF)
	@rm -f $(HANDOFF)/lane_report.txt
	$(MAKE) --no-print-directory lane-window-$(TOP) CHECK_STAGE=final CHECK_DIR=$(LANE_CHECK_DIR) \
	  TOP_NETLIST=$(HANDOFF_TOP_SIGNOFF)/layout/final.v TOP_SPEF_SS=$(HANDOFF_TOP_SIGNOFF)/parasitics/SS.spef \
	  TOP_SPEF_FF=$(HANDOFF_TOP_SIGNOFF)/parasitics/FF.spef; \
	status=$$?; \
	cp $(LANE_CHECK_DIR)/lane_window_$(TOP)/lane_report.txt $(HANDOFF)/lane_report.txt || status=1; \
	exit $$status

HANDOFF_MANIFEST_LEVELS = --report $(PARTITION)=build/signoff/$(PARTITION)/report.json \
  $(TOP)=$(HANDOFF_TOP_SIGNOFF)/report.json \
  --source $(PARTITION)=build/$(PARTITION) $(TOP)=$(patsubst $(CURDIR)/%,%,$(HANDOFF_TOP_BUILD)) \
  $(if $(HANDOFF_CHANGE),--change change.txt)

handoff-manifest:
	python3 scripts/handoff_manifest.py --handoff $(HANDOFF) --release $(HANDOFF_RELEASE) $(HANDOFF_MANIFEST_LEVELS) \
	  --levels $(PARTITION) $(TOP) --grades $(HANDOFF_GRADES) --partition $(PARTITION) --top $(TOP) --lanes 16 \
	  --lane-figures $(LANE_CHECK_DIR)/lane_window_$(TOP).figures

# A copy of the hand-off folder, as links, without the top's fast shift view
# and with the last lane cut from the lane report
MANIFEST_BAD := $(HANDOFF_WORK)/manifest_bad

handoff-manifest-bad:
	@rm -rf $(MANIFEST_BAD) && mkdir -p $(MANIFEST_BAD)
	cp -rs $(HANDOFF)/. $(MANIFEST_BAD)/
	rm $(MANIFEST_BAD)/$(TOP)/$(TOP)_shift_FF.lib $(MANIFEST_BAD)/lane_report.txt $(MANIFEST_BAD)/MANIFEST
	grep -v '^  15 ' $(HANDOFF)/lane_report.txt > $(MANIFEST_BAD)/lane_report.txt
	$(call expect_rejection,python3 scripts/handoff_manifest.py --handoff $(MANIFEST_BAD) --release $(HANDOFF_RELEASE) \
	  $(HANDOFF_MANIFEST_LEVELS) \
	  --levels $(PARTITION) $(TOP) --grades $(HANDOFF_GRADES) --partition $(PARTITION) --top $(TOP) --lanes 16 \
	  --lane-figures $(LANE_CHECK_DIR)/lane_window_$(TOP).figures,$(MANIFEST_BAD)/rejection.txt,\
	  '$(TOP)/$(TOP)_shift_FF.lib is missing' 'lane report has no row of lane 15 at SS')
	@echo "The manifest rejects a missing view and a lane report without lane 15"

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Both levels of release 2.0 are rebuilt to GDS and the change of release
# Both levels are built once, at the 1.2 GHz grade. The partition is signed
# off in both grades side by side, since each top reads the partition's run
# of its grade, then both tops side by side. The project's own checks then
# run on the sign-off results: all of them in the 1.2 GHz grade, and flat
# timing again in the 1.0625 GHz grade. Each run's output is kept in
# build/logs and printed when it ends. A failing step does not stop the
# later ones; the target fails at the end if any did.
.PHONY: signoff signoff-build

SIGNOFF_TOP_CORES       ?= $(THREADS)
SIGNOFF_PARTITION_CORES ?= $(THREADS)
# --record renews runs/signoff.csv, which the record check compares with
SIGNOFF_ARGS      ?=

signoff-build:
	$(MAKE) LEVEL=$(PARTITION) THREADS=$(THREADS) gds views
	$(MAKE) LEVEL=$(TOP) THREADS=$(THREADS) gds

# The two grades of a level are signed off side by side, each with half the
# cores: the partition's pair first, then the tops'
signoff_pair = \
	  for config in $(1) $(1)_1200; do \
	    signoff run signoff/$$config.toml -j $(2) $(SIGNOFF_ARGS) > build/logs/signoff_$$config.log 2>&1 & \
	  done; \
	  for config in $(1) $(1)_1200; do wait -n || status=1; done; \
	  cat build/logs/signoff_$(1).log build/logs/signoff_$(1)_1200.log;

signoff: signoff-build
	@mkdir -p build/logs
	@status=0; \
	$(call signoff_pair,$(PARTITION),$(SIGNOFF_PARTITION_CORES)) \
	$(call signoff_pair,$(TOP),$(SIGNOFF_TOP_CORES)) \
	if grep -q '^own-checks:' scripts/checks.mk 2>/dev/null; then \
	  $(MAKE) own-checks GRADE=1200 > build/logs/own_checks.log 2>&1 & \
	  checks_run=$$!; \
	  $(MAKE) own-checks-1062 GRADE=1062 > build/logs/own_checks_1062.log 2>&1 & \
	  grade_checks_run=$$!; \
	  wait $$checks_run || status=1; \
	  wait $$grade_checks_run || status=1; \
	  cat build/logs/own_checks.log build/logs/own_checks_1062.log; \
	else \
	  echo "FAIL own checks: scripts/checks.mk has no own-checks target"; status=1; \
	fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
.PHONY: picture picture-final
PICTURE_LEFS = $(KIT_LEFS) $(MACRO_LEFS) $(if $(filter $(TOP),$(LEVEL)),$(PARTITION_LEF))

picture: $(B)/place/place.odb
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(B)/place/place.def PICTURE_PNG=$(B)/reports/place.png \
	QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl

# The routed level, as doc/LEVEL.png shows it
picture-final: $(B)/final.def
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(B)/final.def PICTURE_PNG=$(B)/reports/final.png \
	QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl

# ----------------------------------------------------------------------------
# Run records
# ----------------------------------------------------------------------------
.PHONY: record-run
record-run: $(B)/reports/place.figures
	test -n "$(RUN)" || { echo "name the run: make record-run RUN=NAME"; exit 1; }
	python3 scripts/record_run.py --run $(RUN) --level $(LEVEL) --stage place --figures $<

# ----------------------------------------------------------------------------
# Project checks and continuous integration
# ----------------------------------------------------------------------------
-include scripts/checks.mk
-include scripts/ci.mk

# Lockstep benches of the units changed across a register, against release 2.1
include $(sort $(wildcard tests/lockstep/*/lockstep.mk))
