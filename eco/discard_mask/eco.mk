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

