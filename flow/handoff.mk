# ============================================================================
# handoff.mk
# Chip hand-off from the final databases of both levels
# ============================================================================

# make handoff RUN=N, after make signoff. Included at the end of the Makefile.

HANDOFF_TOP  := $(TOP_DIR)
HANDOFF      := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)_work
HANDOFF_ENV   = TOP_DIR=$(HANDOFF_TOP) PORT_DIR=$(PORT_DIR)

.PHONY: handoff

ifneq ($(filter handoff,$(MAKECMDGOALS)),)
ifeq ($(RUN),)
$(error make handoff needs the run number that made the databases, as in RUN=22)
endif
endif

# ----------------------------------------------------------------------------
# Final files of both levels
# ----------------------------------------------------------------------------

# The final files are read but never named as prerequisites, so that the
# hand-off never starts a flow stage. A stamp of their content redoes the
# hand-off when a later run replaces them.
HANDOFF_INPUTS := $(HANDOFF_TOP)/6_final.odb $(HANDOFF_TOP)/6_final.v $(HANDOFF_TOP)/6_final.spef \
                  $(HANDOFF_TOP)/6_final.gds $(PORT_DIR)/6_final.odb $(PORT_DIR)/6_final.v \
                  $(PORT_DIR)/6_final.spef $(PORT_DIR)/$(PORT).lef $(PORT_VIEWS) \
                  $(PORT_DIR)/pins.txt $(HANDOFF_TOP)/pins.txt

$(HANDOFF_WORK)/inputs.stamp: FORCE
	@$(STAMP) $@ $(HANDOFF_INPUTS)

# ----------------------------------------------------------------------------
# Copies of the built views
# ----------------------------------------------------------------------------

HANDOFF_COPIES := $(HANDOFF)/top/$(TOP).gds $(HANDOFF)/top/$(TOP).v \
                  $(HANDOFF)/top/$(TOP)_ss.spef $(HANDOFF)/top/$(TOP)_ff.spef \
                  $(HANDOFF)/port/$(PORT).lef $(HANDOFF)/port/$(PORT).v $(HANDOFF)/port/$(PORT).spef \
                  $(foreach view,slow typical fast,$(HANDOFF)/port/$(PORT)_$(view).lib)

# The kit has one set of extraction rules, so the SS and FF parasitics of
# the top are one extraction written twice, as the flow reads it
$(HANDOFF_COPIES) &: $(HANDOFF_WORK)/inputs.stamp
	mkdir -p $(HANDOFF)/top $(HANDOFF)/port
	cp $(HANDOFF_TOP)/6_final.gds $(HANDOFF)/top/$(TOP).gds
	cp $(HANDOFF_TOP)/6_final.v $(HANDOFF)/top/$(TOP).v
	cp $(HANDOFF_TOP)/6_final.spef $(HANDOFF)/top/$(TOP)_ss.spef
	cp $(HANDOFF_TOP)/6_final.spef $(HANDOFF)/top/$(TOP)_ff.spef
	cp $(PORT_DIR)/$(PORT).lef $(HANDOFF)/port/$(PORT).lef
	cp $(PORT_DIR)/6_final.v $(HANDOFF)/port/$(PORT).v
	cp $(PORT_DIR)/6_final.spef $(HANDOFF)/port/$(PORT).spef
	cp $(PORT_VIEWS) $(HANDOFF)/port/

# ----------------------------------------------------------------------------
# Top timing models and abstract
# ----------------------------------------------------------------------------

HANDOFF_VIEWS := $(foreach view,slow typical fast,$(HANDOFF)/top/$(TOP)_$(view).lib)

$(HANDOFF_WORK)/views.stamp: FORCE
	@$(STAMP) $@ flow/handoff_views.tcl constraints/$(TOP).sdc $(FLOW_COMMON)

# The slow session also writes the abstract
$(HANDOFF_VIEWS): $(HANDOFF)/top/$(TOP)_%.lib: $(HANDOFF_WORK)/inputs.stamp $(HANDOFF_WORK)/views.stamp
	mkdir -p $(HANDOFF)/top
	DESIGN=$(TOP) $(HANDOFF_ENV) OUT=$(HANDOFF)/top VIEW=$* $(OR_RUN) flow/handoff_views.tcl \
	    > $(HANDOFF_WORK)/views_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/views_$*.log; exit 1; }

$(HANDOFF)/top/$(TOP).lef: $(HANDOFF)/top/$(TOP)_slow.lib

# ----------------------------------------------------------------------------
# Flat timing in every mode and corner
# ----------------------------------------------------------------------------

$(HANDOFF_WORK)/flat.stamp: FORCE
	@$(STAMP) $@ scripts/flat_timing.sh scripts/flat_timing.tcl scripts/flat_excerpt.py \
	    constraints/$(TOP).sdc $(FLOW_COMMON)

$(HANDOFF)/flat/excerpt.txt: $(HANDOFF_WORK)/inputs.stamp $(HANDOFF_WORK)/flat.stamp
	$(HANDOFF_ENV) OUT=$(HANDOFF)/flat sh scripts/flat_timing.sh
	python3 scripts/flat_excerpt.py $(HANDOFF)/flat > $@

# ----------------------------------------------------------------------------
# Standalone constraints
# ----------------------------------------------------------------------------

$(HANDOFF_WORK)/sdc.stamp: FORCE
	@$(STAMP) $@ scripts/handoff_sdc.sh flow/handoff_sdc.tcl scripts/standalone_sdc.py \
	    scripts/sdc_check.tcl constraints/$(TOP).sdc constraints/$(PORT).sdc $(FLOW_COMMON)

# The top's files are checked against the flat timing, the partition's
# against its own SDC timed in the session that evaluates it
$(HANDOFF)/sdc/check_%.txt: $(HANDOFF_WORK)/inputs.stamp $(HANDOFF_WORK)/sdc.stamp $(HANDOFF)/flat/excerpt.txt
	mkdir -p $(HANDOFF)/sdc
	$(HANDOFF_ENV) OUT=$(HANDOFF) WORK=$(HANDOFF_WORK)/sdc FLAT=$(HANDOFF)/flat \
	    sh scripts/handoff_sdc.sh $* > $@.log 2>&1 || { cat $@.log; exit 1; }
	mv $@.log $@
	cat $@

# ----------------------------------------------------------------------------
# Pin orders
# ----------------------------------------------------------------------------

# Written by the level's build (flow/handoff_pins.tcl), and held by sign-off
# to the committed copies in doc/pins
$(HANDOFF)/pins/$(PORT).txt: $(HANDOFF_WORK)/inputs.stamp
	mkdir -p $(HANDOFF)/pins
	cp $(PORT_DIR)/pins.txt $@

$(HANDOFF)/pins/$(TOP).txt: $(HANDOFF_WORK)/inputs.stamp
	mkdir -p $(HANDOFF)/pins
	cp $(HANDOFF_TOP)/pins.txt $@

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

HANDOFF_FILES := $(HANDOFF_COPIES) $(HANDOFF_VIEWS) $(HANDOFF)/top/$(TOP).lef \
                 $(HANDOFF)/flat/excerpt.txt $(HANDOFF)/sdc/check_$(PORT).txt \
                 $(HANDOFF)/sdc/check_$(TOP).txt $(HANDOFF)/pins/$(PORT).txt $(HANDOFF)/pins/$(TOP).txt

# Written on every call, because the commit and the run may change while
# the files stay
$(HANDOFF)/MANIFEST.tsv: $(HANDOFF_FILES) FORCE
	python3 scripts/handoff_manifest.py "$(RUN)" $(HANDOFF)

handoff: $(HANDOFF)/MANIFEST.tsv
