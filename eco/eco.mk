# ============================================================================
# eco.mk
# Release 1.1 functional ECO on the release 1.0 top database
# ============================================================================

ECO_DIR     := $(BUILD)/eco1
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED  := $(sort $(wildcard rtl/*.v tb/*.sv tb/*.v sim/*.v))
ECO_RTL     := $(addprefix $(ECO_SRC)/,$(RTL_TOP))

.PHONY: eco-src eco-synth

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------

$(ECO_DIR)/src.stamp: FORCE
	@$(STAMP) $@ $(ECO_PATCHES) $(ECO_COPIED)

$(ECO_SRC)/patched: $(ECO_DIR)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb sim $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

eco-src: $(ECO_SRC)/patched

# ----------------------------------------------------------------------------
# Synthesis of the patched top, with the release's settings
# ----------------------------------------------------------------------------

$(ECO_DIR)/synth.stamp: FORCE
	@STAMP_VARS="$(THREADS)" $(STAMP) $@ $(ECO_DIR)/src.stamp flow/synth.tcl

$(ECO_DIR)/1_synth.v: $(ECO_SRC)/patched $(ECO_DIR)/synth.stamp
	DESIGN=$(TOP) OUT=$(ECO_DIR) RTL="$(ECO_RTL)" YOSYS_MAX_THREADS=1 $(YOSYS) -c flow/synth.tcl > $(ECO_DIR)/1_synth.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/1_synth.log; exit 1; }

eco-synth: $(ECO_DIR)/1_synth.v
