# ============================================================================
# checks.mk: the project's own checks of both levels
# ============================================================================

CHECK_DIR     := $(CURDIR)/build/checks
CHECK_SCRIPTS := scripts/checks
CHECK_CASES   := tests/cases/checks
CHECK_THREADS ?= 4

# final: the sign-off run's netlists and extracted parasitics.
# place: netlists and estimated parasitics of the placed levels, with ideal
# clocks, for use until the levels are routed.
CHECK_STAGE ?= final

SIGNOFF_OUT := build/signoff

FIFO_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
BANK_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# ----------------------------------------------------------------------------
# Inputs by stage
# ----------------------------------------------------------------------------
ifeq ($(CHECK_STAGE),final)
CHANNEL_NETLIST  ?= $(SIGNOFF_OUT)/$(PARTITION)/layout/final.v
TOP_NETLIST      ?= $(SIGNOFF_OUT)/$(TOP)/layout/final.v
CHANNEL_SPEF_SS  ?= $(SIGNOFF_OUT)/$(PARTITION)/parasitics/SS.spef
CHANNEL_SPEF_FF  ?= $(SIGNOFF_OUT)/$(PARTITION)/parasitics/FF.spef
TOP_SPEF_SS      ?= $(SIGNOFF_OUT)/$(TOP)/parasitics/SS.spef
TOP_SPEF_FF      ?= $(SIGNOFF_OUT)/$(TOP)/parasitics/FF.spef
CHECK_CLOCKS     ?= propagated
CHECK_PREPARE    :=
else ifeq ($(CHECK_STAGE),place)
STANDIN_DIR      := $(CHECK_DIR)/standin
CHANNEL_NETLIST  ?= $(STANDIN_DIR)/$(PARTITION)/netlist.v
TOP_NETLIST      ?= $(STANDIN_DIR)/$(TOP)/netlist.v
CHANNEL_SPEF_SS  ?= $(STANDIN_DIR)/$(PARTITION)/estimated.spef
CHANNEL_SPEF_FF  ?= $(CHANNEL_SPEF_SS)
TOP_SPEF_SS      ?= $(STANDIN_DIR)/$(TOP)/estimated.spef
TOP_SPEF_FF      ?= $(TOP_SPEF_SS)
CHECK_CLOCKS     ?= ideal
CHECK_PREPARE    := check-standins
else
$(error CHECK_STAGE must be final or place)
endif

# ----------------------------------------------------------------------------
# Timing views by level
# ----------------------------------------------------------------------------
# A key names the design that a timing session reads: the partition alone,
# or the top with the partition's netlist and parasitics in each instance.
channel_TOP        := $(PARTITION)
channel_NETLISTS    = $(CHANNEL_NETLIST)
channel_SPEF_SS     = $(CHANNEL_SPEF_SS)
channel_SPEF_FF     = $(CHANNEL_SPEF_FF)
channel_SDC_func   := constraints/$(PARTITION)_func.sdc
channel_SDC_shift  := constraints/$(PARTITION)_shift.sdc
channel_MACRO_LIBS := $(FIFO_LIB)
channel_CLOCKS      = $(CHECK_CLOCKS)
channel_LANES      := 4

flat_TOP            := $(TOP)
flat_NETLISTS        = $(CHANNEL_NETLIST) $(TOP_NETLIST)
flat_SPEF_SS         = $(TOP_SPEF_SS)
flat_SPEF_FF         = $(TOP_SPEF_FF)
flat_BLOCK_SPEF_SS   = $(CHANNEL_SPEF_SS)
flat_BLOCK_SPEF_FF   = $(CHANNEL_SPEF_FF)
flat_INSTANCES      := u_channel0 u_channel1 u_channel2 u_channel3
flat_SDC_func       := constraints/$(TOP)_func.sdc $(CHECK_SCRIPTS)/flat_common.sdc \
                       $(CHECK_SCRIPTS)/flat_crossings.sdc
flat_SDC_shift      := constraints/$(TOP)_shift.sdc $(CHECK_SCRIPTS)/flat_common.sdc
flat_MACRO_LIBS     := $(BANK_LIB) $(FIFO_LIB)
flat_CLOCKS          = $(CHECK_CLOCKS)
flat_LANES          := 16

check_key_$(PARTITION) := channel
check_key_$(TOP)       := flat

# Every session of the layout tool and every simulation takes the checks'
# own thread count, whatever the flow's is
check_layout = $(let THREADS,$(CHECK_THREADS),$(call run_layout,$(1)))

# $(call timing_session,SCRIPT,KEY,CORNER,MODE,TABLE): one corner of one
# design in a fresh session. A session that stops leaves no table, which the
# judge then reports.
define timing_session
	@rm -f $(5)
	CHECK_TOP=$($(2)_TOP) CHECK_NETLISTS="$($(2)_NETLISTS)" \
	CHECK_SPEF=$($(2)_SPEF_$(3)) CHECK_BLOCK_SPEF=$($(2)_BLOCK_SPEF_$(3)) \
	CHECK_BLOCK_INSTANCES="$($(2)_INSTANCES)" CHECK_SDC="$($(2)_SDC_$(4))" \
	CHECK_MACRO_LIBS="$($(2)_MACRO_LIBS)" CHECK_CLOCKS=$($(2)_CLOCKS) CHECK_LANES=$($(2)_LANES) \
	CHECK_CORNER=$(3) CHECK_MODE=$(4) CHECK_OUT=$(5) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(call check_layout,$(1)) > $(5:.tsv=.log) 2>&1 || grep -h '^FAIL' $(5:.tsv=.log) || tail -n 5 $(5:.tsv=.log)
endef

# $(call expect_rejection,COMMAND,REPORT,FAULTS): the command must fail
# and name every fault
define expect_rejection
	$(1) > $(2); status=$$?; cat $(2); test $$status -ne 0
	for fault in $(3); do \
	  grep -q "^FAIL: $$fault" $(2) || { echo "not caught: $$fault"; exit 1; }; \
	done
endef

CHECK_TARGETS := check-lane-window check-core-clock check-gray-buses check-flat-timing check-slvt check-lockstep \
                 check-ir-sum check-reset-sim check-scan-shift check-rebuild
BAD_TARGETS   := check-lane-window-bad check-core-clock-bad check-gray-buses-bad check-flat-timing-bad \
                 check-slvt-bad check-ir-sum-bad check-reset-sim-bad check-scan-shift-bad check-rebuild-bad

.PHONY: own-checks checks-bad check-standins $(CHECK_TARGETS) $(BAD_TARGETS)

# Every check runs, and the run fails if any of them does
own-checks:
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/*.figures
	$(MAKE) -k CHECK_STAGE=$(CHECK_STAGE) $(CHECK_TARGETS); \
	status=$$?; \
	echo "Own checks, stage $(CHECK_STAGE):"; \
	for file in $(CHECK_DIR)/*.figures; do \
	  printf '  %-26s %-5s %s\n' "$$(basename $$file .figures)" "$$(sed -n 's/^RESULT //p' $$file)" \
	    "$$(sed -n '0,/^FAIL /s/^FAIL //p' $$file)"; \
	done; \
	exit $$status

checks-bad:
	$(MAKE) -k $(BAD_TARGETS)

# The other grade: only flat timing depends on the core period, so it alone
# runs again, into a folder of its own
.PHONY: own-checks-1062
own-checks-1062:
	$(MAKE) own-checks GRADE=1062 CHECK_DIR=$(CURDIR)/build/checks_1062 CHECK_TARGETS=check-flat-timing

# ----------------------------------------------------------------------------
# Placed stand-ins
# ----------------------------------------------------------------------------
check-standins: $(CHECK_DIR)/standin/$(PARTITION)/netlist.v $(CHECK_DIR)/standin/$(TOP)/netlist.v

$(CHECK_DIR)/standin/%/netlist.v: FORCE
	@mkdir -p $(@D)
	@if [ ! -f $@ ] || [ build/$*/place/place.odb -nt $@ ]; then \
	  STANDIN_DB=build/$*/place/place.odb STANDIN_OUT=$(@D) PLATFORM_DIR=$(PLATFORM_DIR) \
	  STANDIN_LIBS="$(FIFO_LIB) $(BANK_LIB) $(wildcard $(PARTITION_LIB_SS))" \
	  $(call check_layout,$(CHECK_SCRIPTS)/standin.tcl) > $(@D).log 2>&1 || \
	  { grep -h '^FAIL' $(@D).log || tail -n 5 $(@D).log; exit 1; }; \
	fi

# ----------------------------------------------------------------------------
# 1. Lane capture window, lane clock insertion and skew
# ----------------------------------------------------------------------------
check-lane-window: lane-window-$(PARTITION) lane-window-$(TOP)

.PHONY: lane-window-$(PARTITION) lane-window-$(TOP)
lane-window-$(PARTITION) lane-window-$(TOP): lane-window-%: $(CHECK_PREPARE)
	@mkdir -p $(CHECK_DIR)/lane_window_$*
	@rm -f $(CHECK_DIR)/lane_window_$*/lane_report.txt
	$(call timing_session,$(CHECK_SCRIPTS)/lane_window.tcl,$(check_key_$*),SS,func,$(CHECK_DIR)/lane_window_$*/SS.tsv)
	$(call timing_session,$(CHECK_SCRIPTS)/lane_window.tcl,$(check_key_$*),FF,func,$(CHECK_DIR)/lane_window_$*/FF.tsv)
	python3 $(CHECK_SCRIPTS)/timing_judge.py lane-window --name lane_window_$* --stage $(CHECK_STAGE) --level $* \
	  --figures $(CHECK_DIR)/lane_window_$*.figures \
	  --tables $(CHECK_DIR)/lane_window_$*/SS.tsv $(CHECK_DIR)/lane_window_$*/FF.tsv

# Three faulty lanes: a slow tree with a late register, late data, no tree
bad_lane_TOP        := lane_window_bad
bad_lane_NETLISTS   := $(CHECK_CASES)/lane_window/bad.v
bad_lane_SPEF_SS    := $(CHECK_CASES)/lane_window/bad.spef
bad_lane_SPEF_FF    := $(CHECK_CASES)/lane_window/bad.spef
bad_lane_SDC_func   := $(CHECK_CASES)/lane_window/bad.sdc
bad_lane_CLOCKS     := propagated
bad_lane_LANES      := 3

check-lane-window-bad:
	@mkdir -p $(CHECK_DIR)/tests/lane_window
	@rm -f $(CHECK_DIR)/tests/lane_window/lane_report.txt
	$(call timing_session,$(CHECK_SCRIPTS)/lane_window.tcl,bad_lane,SS,func,$(CHECK_DIR)/tests/lane_window/SS.tsv)
	$(call timing_session,$(CHECK_SCRIPTS)/lane_window.tcl,bad_lane,FF,func,$(CHECK_DIR)/tests/lane_window/FF.tsv)
	$(call expect_rejection,python3 $(CHECK_SCRIPTS)/timing_judge.py lane-window --name lane_window_bad \
	  --level lane_window_bad --figures $(CHECK_DIR)/tests/lane_window.figures \
	  --tables $(CHECK_DIR)/tests/lane_window/SS.tsv $(CHECK_DIR)/tests/lane_window/FF.tsv,\
	  $(CHECK_DIR)/tests/lane_window.txt,\
	  'lane 0: hold margin' 'lane 0: clock insertion' 'lane 0: skew' 'lane 1: setup margin' 'lane 2: 3 of 3')
	@echo "The lane window check rejects the faulty lanes"

# ----------------------------------------------------------------------------
# 2. Core clock insertion and skew, on flat timing
# ----------------------------------------------------------------------------
check-core-clock: $(CHECK_PREPARE)
	@mkdir -p $(CHECK_DIR)/core_clock
	$(call timing_session,$(CHECK_SCRIPTS)/core_clock.tcl,flat,SS,func,$(CHECK_DIR)/core_clock/SS.tsv)
	python3 $(CHECK_SCRIPTS)/timing_judge.py core-clock --name core_clock --stage $(CHECK_STAGE) --level $(TOP) \
	  --figures $(CHECK_DIR)/core_clock.figures --tables $(CHECK_DIR)/core_clock/SS.tsv

# ----------------------------------------------------------------------------
# 3. Gray pointer buses of every lane
# ----------------------------------------------------------------------------
check-gray-buses: $(CHECK_PREPARE)
	@mkdir -p $(CHECK_DIR)/gray_buses
	$(call timing_session,$(CHECK_SCRIPTS)/gray_buses.tcl,channel,SS,func,$(CHECK_DIR)/gray_buses/SS.tsv)
	python3 $(CHECK_SCRIPTS)/timing_judge.py gray-buses --name gray_buses --stage $(CHECK_STAGE) --level $(PARTITION) \
	  --figures $(CHECK_DIR)/gray_buses.figures --tables $(CHECK_DIR)/gray_buses/SS.tsv

# ----------------------------------------------------------------------------
# 4. Flat timing across the hierarchy, both modes at SS and FF
# ----------------------------------------------------------------------------
check-flat-timing: $(CHECK_PREPARE)
	@mkdir -p $(CHECK_DIR)/flat_timing
	$(call timing_session,$(CHECK_SCRIPTS)/flat_timing.tcl,flat,SS,func,$(CHECK_DIR)/flat_timing/func_SS.tsv)
	$(call timing_session,$(CHECK_SCRIPTS)/flat_timing.tcl,flat,FF,func,$(CHECK_DIR)/flat_timing/func_FF.tsv)
	$(call timing_session,$(CHECK_SCRIPTS)/flat_timing.tcl,flat,SS,shift,$(CHECK_DIR)/flat_timing/shift_SS.tsv)
	$(call timing_session,$(CHECK_SCRIPTS)/flat_timing.tcl,flat,FF,shift,$(CHECK_DIR)/flat_timing/shift_FF.tsv)
	python3 $(CHECK_SCRIPTS)/timing_judge.py flat-timing --name flat_timing --stage $(CHECK_STAGE) --level $(TOP) \
	  --figures $(CHECK_DIR)/flat_timing.figures \
	  --tables $(foreach run,func_SS func_FF shift_SS shift_FF,$(CHECK_DIR)/flat_timing/$(run).tsv)

# ----------------------------------------------------------------------------
# Faulty cases of checks 2 to 4
# ----------------------------------------------------------------------------
# A slow trunk and a late partition register, and a top register on the pin
bad_core_TOP            := core_bad
bad_core_NETLISTS       := $(CHECK_CASES)/core_clock/bad.v
bad_core_SPEF_SS        := $(CHECK_CASES)/core_clock/bad_top.spef
bad_core_BLOCK_SPEF_SS  := $(CHECK_CASES)/core_clock/bad_block.spef
bad_core_INSTANCES      := u_channel0
bad_core_SDC_func       := $(CHECK_CASES)/core_clock/bad.sdc
bad_core_CLOCKS         := propagated

check-core-clock-bad:
	@mkdir -p $(CHECK_DIR)/tests/core_clock
	$(call timing_session,$(CHECK_SCRIPTS)/core_clock.tcl,bad_core,SS,func,$(CHECK_DIR)/tests/core_clock/SS.tsv)
	$(call expect_rejection,python3 $(CHECK_SCRIPTS)/timing_judge.py core-clock --name core_clock_bad \
	  --level core_bad --partitions 1 --figures $(CHECK_DIR)/tests/core_clock.figures \
	  --tables $(CHECK_DIR)/tests/core_clock/SS.tsv,$(CHECK_DIR)/tests/core_clock.txt,\
	  'core insertion' 'core skew across' 'core skew in u_channel0' 'top: 1 of 1')
	@echo "The core clock check rejects the faulty tree"

# One slow bit of the write pointer, and no read pointer
bad_gray_TOP       := gray_bad
bad_gray_NETLISTS  := $(CHECK_CASES)/gray_buses/bad.v
bad_gray_SPEF_SS   := $(CHECK_CASES)/gray_buses/bad.spef
bad_gray_SDC_func  := $(CHECK_CASES)/gray_buses/bad.sdc
bad_gray_CLOCKS    := propagated
bad_gray_LANES     := 1

check-gray-buses-bad:
	@mkdir -p $(CHECK_DIR)/tests/gray_buses
	$(call timing_session,$(CHECK_SCRIPTS)/gray_buses.tcl,bad_gray,SS,func,$(CHECK_DIR)/tests/gray_buses/SS.tsv)
	$(call expect_rejection,python3 $(CHECK_SCRIPTS)/timing_judge.py gray-buses --name gray_buses_bad \
	  --level gray_bad --lanes 1 --figures $(CHECK_DIR)/tests/gray_buses.figures \
	  --tables $(CHECK_DIR)/tests/gray_buses/SS.tsv,$(CHECK_DIR)/tests/gray_buses.txt,\
	  'lane 0: write pointer bit 3' 'lane 0: write pointer bits spread' 'lane 0: no register of the read')
	@echo "The Gray bus check rejects the faulty buses"

# A partition path longer than the core period, then the same design with
# its partition parasitics missing
bad_flat_TOP            := flat_bad
bad_flat_NETLISTS       := $(CHECK_CASES)/flat_timing/bad.v
bad_flat_SPEF_SS        := $(CHECK_CASES)/flat_timing/bad_top.spef
bad_flat_SPEF_FF        := $(CHECK_CASES)/flat_timing/bad_top.spef
bad_flat_BLOCK_SPEF_SS  := $(CHECK_CASES)/flat_timing/bad_block.spef
bad_flat_BLOCK_SPEF_FF  := $(CHECK_CASES)/flat_timing/bad_block.spef
bad_flat_INSTANCES      := u_channel0
bad_flat_SDC_func       := $(CHECK_CASES)/flat_timing/bad_func.sdc
bad_flat_SDC_shift      := $(CHECK_CASES)/flat_timing/bad_shift.sdc
bad_flat_CLOCKS         := propagated

bad_unread_TOP            := flat_bad
bad_unread_NETLISTS       := $(CHECK_CASES)/flat_timing/bad.v
bad_unread_SPEF_SS        := $(CHECK_CASES)/flat_timing/bad_top.spef
bad_unread_BLOCK_SPEF_SS  := $(CHECK_CASES)/flat_timing/missing.spef
bad_unread_INSTANCES      := u_channel0
bad_unread_SDC_func       := $(CHECK_CASES)/flat_timing/bad_func.sdc
bad_unread_CLOCKS         := propagated

check-flat-timing-bad:
	@mkdir -p $(CHECK_DIR)/tests/flat_timing
	$(call timing_session,$(CHECK_SCRIPTS)/flat_timing.tcl,bad_flat,SS,func,$(CHECK_DIR)/tests/flat_timing/func_SS.tsv)
	$(call timing_session,$(CHECK_SCRIPTS)/flat_timing.tcl,bad_flat,FF,func,$(CHECK_DIR)/tests/flat_timing/func_FF.tsv)
	$(call timing_session,$(CHECK_SCRIPTS)/flat_timing.tcl,bad_flat,SS,shift,$(CHECK_DIR)/tests/flat_timing/shift_SS.tsv)
	$(call timing_session,$(CHECK_SCRIPTS)/flat_timing.tcl,bad_flat,FF,shift,$(CHECK_DIR)/tests/flat_timing/shift_FF.tsv)
	$(call expect_rejection,python3 $(CHECK_SCRIPTS)/timing_judge.py flat-timing --name flat_timing_bad \
	  --level flat_bad --figures $(CHECK_DIR)/tests/flat_timing.figures \
	  --tables $(foreach run,func_SS func_FF shift_SS shift_FF,$(CHECK_DIR)/tests/flat_timing/$(run).tsv),\
	  $(CHECK_DIR)/tests/flat_timing.txt,\
	  'setup slack')
	$(call timing_session,$(CHECK_SCRIPTS)/flat_timing.tcl,bad_unread,SS,func,$(CHECK_DIR)/tests/flat_timing/unread.tsv)
	grep -q '^FAIL: parasitics .*missing.spef does not exist' $(CHECK_DIR)/tests/flat_timing/unread.log
	test ! -e $(CHECK_DIR)/tests/flat_timing/unread.tsv
	@echo "The flat timing check rejects a negative slack and missing parasitics"

# ----------------------------------------------------------------------------
# 5. SLVT share of each level
# ----------------------------------------------------------------------------
slvt_netlist_$(PARTITION) = $(CHANNEL_NETLIST)
slvt_netlist_$(TOP)       = $(TOP_NETLIST)

check-slvt: slvt-$(PARTITION) slvt-$(TOP)

.PHONY: slvt-$(PARTITION) slvt-$(TOP)
slvt-$(PARTITION) slvt-$(TOP): slvt-%: $(CHECK_PREPARE)
	python3 $(CHECK_SCRIPTS)/slvt_share.py --name slvt_$* --stage $(CHECK_STAGE) --level $* \
	  --input $(slvt_netlist_$*) --figures $(CHECK_DIR)/slvt_$*.figures

check-slvt-bad:
	@mkdir -p $(CHECK_DIR)/tests
	$(call expect_rejection,python3 $(CHECK_SCRIPTS)/slvt_share.py --name slvt_bad --level slvt_bad \
	  --input $(CHECK_CASES)/slvt_share/bad.v --figures $(CHECK_DIR)/tests/slvt.figures,\
	  $(CHECK_DIR)/tests/slvt.txt,'SLVT cells are 40.0%')
	@echo "The SLVT check rejects the faulty level"

# ----------------------------------------------------------------------------
# 6. Static IR drop of the two levels added per rail
# ----------------------------------------------------------------------------
CHANNEL_REPORT ?= $(SIGNOFF_OUT)/$(PARTITION)/report.json
TOP_REPORT     ?= $(SIGNOFF_OUT)/$(TOP)/report.json

check-ir-sum:
	@mkdir -p $(CHECK_DIR)
	python3 $(CHECK_SCRIPTS)/ir_sum.py --name ir_sum --partition $(CHANNEL_REPORT) --top $(TOP_REPORT) \
	  --figures $(CHECK_DIR)/ir_sum.figures

# Drops that add to 3.3% on one rail, then a report of an early run
check-ir-sum-bad:
	@mkdir -p $(CHECK_DIR)/tests
	$(call expect_rejection,python3 $(CHECK_SCRIPTS)/ir_sum.py --name ir_sum_bad \
	  --partition $(CHECK_CASES)/ir_sum/partition.json --top $(CHECK_CASES)/ir_sum/top.json \
	  --figures $(CHECK_DIR)/tests/ir_sum.figures,$(CHECK_DIR)/tests/ir_sum.txt,'rail VDD')
	$(call expect_rejection,python3 $(CHECK_SCRIPTS)/ir_sum.py --name ir_sum_early \
	  --partition $(CHECK_CASES)/ir_sum/partition.json --top $(CHECK_CASES)/ir_sum/early.json \
	  --figures $(CHECK_DIR)/tests/ir_sum_early.figures,$(CHECK_DIR)/tests/ir_sum_early.txt,'.*early run')
	@echo "The IR check rejects the faulty reports"

# ----------------------------------------------------------------------------
# Netlist simulations
# ----------------------------------------------------------------------------
# The simulator's command comes from the tool commands. Without it the
# simulations fail and say so.
SIMULATE = $(if $(value run_simulation),$(let THREADS,$(CHECK_THREADS),$(call run_simulation,$(1),$(2))),\
  echo "FAIL: the tool commands define no run_simulation"; false)

sim_tb_$(PARTITION)     := channel_tb
sim_tb_$(TOP)           := top_tb
sim_macros_$(PARTITION) := macros/fakeregfile_64x64.v
sim_macros_$(TOP)       := macros/fakeregfile_64x64.v macros/fakeram_256x128.v
sim_scan_$(PARTITION)   := $(PARTITION)=1
sim_scan_$(TOP)         := $(PARTITION)=4 $(TOP)=1

# $(call netlist_simulation,NAME,TESTBENCH,NETLISTS,MACROS,VERDICT,OPTIONS,FIGURES)
define netlist_simulation
	@rm -rf $(CHECK_DIR)/$(1) && mkdir -p $(CHECK_DIR)/$(1)
	python3 $(CHECK_SCRIPTS)/simulation.py prepare --platform $(PLATFORM_DIR) --out $(CHECK_DIR)/$(1) \
	  --netlists $(3) --macros $(4) --testbench $(CHECK_SCRIPTS)/scan_flush.sv $(CHECK_SCRIPTS)/$(2).sv \
	  $(6) > $(CHECK_DIR)/$(1)/prepare.log; \
	prepared=$$?; cat $(CHECK_DIR)/$(1)/prepare.log; \
	if [ $$prepared -eq 0 ]; then \
	  ( cd $(CHECK_DIR)/$(1) && $(call SIMULATE,files.f,$(2)) ) > $(CHECK_DIR)/$(1)/simulation.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|FIGURE|[A-Z]+ CHECK)' $(CHECK_DIR)/$(1)/simulation.log; \
	else status=1; fi; \
	python3 $(CHECK_SCRIPTS)/simulation.py judge --name $(1) --stage $(CHECK_STAGE) --verdict '$(5)' \
	  --status $$status --figures $(7) --scan-count $(CHECK_DIR)/$(1)/scan.count \
	  --log $(CHECK_DIR)/$(1)/prepare.log $$( [ $$prepared -eq 0 ] && echo $(CHECK_DIR)/$(1)/simulation.log )
endef

# ----------------------------------------------------------------------------
# 7. Four-state reset simulation of each level's netlist
# ----------------------------------------------------------------------------
ifeq ($(CHECK_STAGE),final)
RESET_CHANNEL_NETLIST ?= $(CHANNEL_NETLIST)
RESET_TOP_NETLIST     ?= $(TOP_NETLIST)
else
RESET_CHANNEL_NETLIST ?= build/$(PARTITION)/synth/netlist.v
RESET_TOP_NETLIST     ?= build/$(TOP)/synth/netlist.v
endif
reset_netlists_$(PARTITION) = $(RESET_CHANNEL_NETLIST)
reset_netlists_$(TOP)       = $(RESET_CHANNEL_NETLIST) $(RESET_TOP_NETLIST)

check-reset-sim: reset-sim-$(PARTITION) reset-sim-$(TOP)

.PHONY: reset-sim-$(PARTITION) reset-sim-$(TOP)
reset-sim-$(PARTITION) reset-sim-$(TOP): reset-sim-%:
	$(call netlist_simulation,reset_$*,$(sim_tb_$*),$(reset_netlists_$*),$(sim_macros_$*),RESET CHECK,,\
	  $(CHECK_DIR)/reset_sim_$*.figures)

# A partition whose lane0_credit comes from a flop without reset
check-reset-sim-bad:
	$(call expect_rejection,$(MAKE) --no-print-directory reset-sim-bad-run,$(CHECK_DIR)/tests/reset_sim.txt,\
	  'lane0_credit is x')
	@echo "The reset simulation rejects the faulty partition"

.PHONY: reset-sim-bad-run
reset-sim-bad-run:
	@mkdir -p $(CHECK_DIR)/tests
	$(call netlist_simulation,tests/reset_sim,channel_tb,$(CHECK_CASES)/netlist_sim/bad.v,\
	  macros/fakeregfile_64x64.v,RESET CHECK,,$(CHECK_DIR)/tests/reset_sim.figures)

# ----------------------------------------------------------------------------
# 8. Scan shift through every chain of each level
# ----------------------------------------------------------------------------
scan_netlists_$(PARTITION) = $(CHANNEL_NETLIST)
scan_netlists_$(TOP)       = $(CHANNEL_NETLIST) $(TOP_NETLIST)

check-scan-shift: scan-shift-$(PARTITION) scan-shift-$(TOP)

.PHONY: scan-shift-$(PARTITION) scan-shift-$(TOP)
scan-shift-$(PARTITION) scan-shift-$(TOP): scan-shift-%: $(CHECK_PREPARE)
	$(call netlist_simulation,scan_$*,$(sim_tb_$*),$(scan_netlists_$*),$(sim_macros_$*),SCAN CHECK,\
	  --scan $(sim_scan_$*),$(CHECK_DIR)/scan_shift_$*.figures)

# A partition whose second chain is open after its first flop, with a spare
# flop on no chain
check-scan-shift-bad:
	@mkdir -p $(CHECK_DIR)/tests
	$(call expect_rejection,$(MAKE) --no-print-directory scan-shift-bad-run,$(CHECK_DIR)/tests/scan_shift.txt,\
	  'chain 1: scan_out.1. stays unknown' '2 of 8 scan flops have no scan input' \
	  'chain 1: the netlist chain to scan_out.1. is open' '1 of 2 spare flops are on no chain')
	@echo "The scan shift simulation rejects the faulty chains"

.PHONY: scan-shift-bad-run
scan-shift-bad-run:
	@mkdir -p $(CHECK_DIR)/tests
	$(call netlist_simulation,tests/scan_shift,channel_tb,$(CHECK_CASES)/netlist_sim/bad.v,\
	  macros/fakeregfile_64x64.v,SCAN CHECK,--scan $(PARTITION)=1,$(CHECK_DIR)/tests/scan_shift.figures)

# ----------------------------------------------------------------------------
# 9. Rebuild time and start rules, checker bound into the RTL testbench
# ----------------------------------------------------------------------------
# The bench runs that rebuild, and the kit's clock gate cell, which the RTL
# instantiates
REBUILD_RUNS     := erasure conflict backpressure header_errors repeats framing config lane_reset test_mode
REBUILD_BAD_RUNS := erasure conflict
REBUILD_BENCH    := sre_tb
REBUILD_CELLS    := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
REBUILD_CHECKER  := $(CHECK_SCRIPTS)/rebuild_checker.sv
# The design and RTL that the bench runs on: those of release 1.0 unless a
# patched copy is named
REBUILD_DESIGN   ?= design.json
REBUILD_RTL      ?= rtl

# $(call rebuild_simulation,OUT_DIR,RTL_DIR,RUNS,NAME,FIGURES)
define rebuild_simulation
	python3 $(CHECK_SCRIPTS)/rebuild_runs.py prepare --design $(REBUILD_DESIGN) --rtl $(2) \
	  --cells $(REBUILD_CELLS) --macros $(sim_macros_$(TOP)) --checker $(REBUILD_CHECKER) \
	  --runs $(3) --out $(1) > $(1)/prepare.log; \
	prepared=$$?; cat $(1)/prepare.log; \
	for run in $(3); do \
	  [ $$prepared -eq 0 ] || break; \
	  ( cd $(1)/$$run && $(call SIMULATE,files.f,$(REBUILD_BENCH)) ) > $(1)/$$run/simulation.log 2>&1; \
	  echo $$? > $(1)/$$run/status; \
	  grep -E '^(FAIL|REBUILD (FAIL|CHECK)|BENCH)' $(1)/$$run/simulation.log | sed "s/^/$$run: /"; \
	done; \
	python3 $(CHECK_SCRIPTS)/rebuild_runs.py judge --name $(4) --dir $(1) --runs $(3) \
	  --log $(1)/prepare.log --figures $(5)
endef

check-rebuild:
	@rm -rf $(CHECK_DIR)/rebuild && mkdir -p $(CHECK_DIR)/rebuild
	$(call rebuild_simulation,$(CHECK_DIR)/rebuild,$(REBUILD_RTL),$(REBUILD_RUNS),rebuild,$(CHECK_DIR)/rebuild.figures)

# Copies of the RTL with the sequencer slowed to one credit of its source
# queue, and with its start held three cycles after each rebuild
check-rebuild-bad:
	@mkdir -p $(CHECK_DIR)/tests
	$(call expect_rejection,$(MAKE) --no-print-directory rebuild-bad-run REBUILD_FAULT=slow,\
	  $(CHECK_DIR)/tests/rebuild_slow.txt,'erasure: rebuild time' 'conflict: rebuild time')
	$(call expect_rejection,$(MAKE) --no-print-directory rebuild-bad-run REBUILD_FAULT=late_start,\
	  $(CHECK_DIR)/tests/rebuild_late_start.txt,'erasure: queued start' 'conflict: queued start')
	@echo "The rebuild check rejects the slow rebuild and the late queued start"

.PHONY: rebuild-bad-run
rebuild-bad-run: REBUILD_COPY = $(CHECK_DIR)/tests/rebuild_$(REBUILD_FAULT)
rebuild-bad-run:
	@rm -rf $(REBUILD_COPY) && mkdir -p $(REBUILD_COPY)
	cp -r rtl $(REBUILD_COPY)/rtl
	patch -s -d $(REBUILD_COPY) -p1 < $(CHECK_CASES)/rebuild/$(REBUILD_FAULT).patch
	$(call rebuild_simulation,$(REBUILD_COPY),$(REBUILD_COPY)/rtl,$(REBUILD_BAD_RUNS),rebuild_$(REBUILD_FAULT),\
	  $(REBUILD_COPY).figures)

# ----------------------------------------------------------------------------
# Lockstep benches against release 2.1
# ----------------------------------------------------------------------------
# Each unit whose logic moved across a register runs its lockstep bench, and
# each wrong copy of the unit must fail it. Sign-off runs the benches too, as
# extra benches, but not at a release.
LOCKSTEP_UNITS := $(notdir $(patsubst %/,%,$(dir $(wildcard tests/lockstep/*/lockstep.mk))))

check-lockstep:
	@mkdir -p $(CHECK_DIR)/lockstep
	@test -n "$(LOCKSTEP_UNITS)" || { echo "FAIL: no lockstep bench"; exit 1; }
	@{ echo "STAGE rtl"; status=0; \
	for unit in $(LOCKSTEP_UNITS); do \
	  if $(MAKE) --no-print-directory lockstep-$$unit > $(CHECK_DIR)/lockstep/$$unit.log 2>&1; then \
	    echo "FIGURE lockstep_$$unit pass"; \
	  else echo "FAIL lockstep bench of $$unit"; status=1; fi; \
	  if $(MAKE) --no-print-directory lockstep-$$unit-bad > $(CHECK_DIR)/lockstep/$$unit-bad.log 2>&1; then \
	    echo "FIGURE lockstep_$${unit}_wrong_copies rejected"; \
	  else echo "FAIL wrong copy of $$unit not rejected"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "RESULT PASS"; else echo "RESULT FAIL"; fi; } > $(CHECK_DIR)/lockstep.figures
	@cat $(CHECK_DIR)/lockstep.figures
	@grep -qx 'RESULT PASS' $(CHECK_DIR)/lockstep.figures
