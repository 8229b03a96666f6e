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

# The stamp holds the patched RTL alone, so a bench change resynthesizes
# nothing
$(ECO_DIR)/synth.stamp: $(ECO_SRC)/patched FORCE
	@STAMP_VARS="$(THREADS)" $(STAMP) $@ $(ECO_RTL) flow/synth.tcl

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/synth.stamp
	DESIGN=$(TOP) OUT=$(ECO_DIR) RTL="$(ECO_RTL)" YOSYS_MAX_THREADS=1 $(YOSYS) -c flow/synth.tcl > $(ECO_DIR)/1_synth.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/1_synth.log; exit 1; }

eco-synth: $(ECO_DIR)/1_synth.v

# ----------------------------------------------------------------------------
# Cone plan against the release's routed netlist
# ----------------------------------------------------------------------------

# The RTL ties the spine's scan outputs, which scan stitching drives, so
# they are no endpoint of the ECO. The release's configuration word
# multiplexer finds the word to send from the dirty bits; the patch keeps
# the one-hot word that it sends as u_cfg_tx.pick, and the multiplexer reads
# it in the dirty bits' place, so that only the choice of word is new logic.
KIT_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBS := $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT RVT SLVT, \
                $(wildcard $(KIT_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
            $(KIT_NLDM)/fakeregfile_64x64.lib $(KIT_NLDM)/fakeregfile_128x64.lib

$(ECO_DIR)/plan.stamp: FORCE
	@$(STAMP) $@ flow/eco_cones.py

$(ECO_DIR)/eco_plan.tcl: $(TOP_DIR)/6_final.odb $(ECO_DIR)/1_synth.v $(PORT_DIR)/$(PORT)_slow.lib $(ECO_DIR)/plan.stamp
	python3 flow/eco_cones.py $(TOP_DIR)/6_final.v $(ECO_DIR)/1_synth.v $@.tmp $(ECO_DIR)/eco_plan.txt \
	    --ignore='port:scan_out*' --feed='u_cfg_tx.dirty[*]_reg=u_cfg_tx.pick[*]' \
	    $(ECO_LIBS) $(PORT_DIR)/$(PORT)_slow.lib
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# ECO on the routed database, then fill, extraction and GDS as in the release
# ----------------------------------------------------------------------------

ECO_ENV = DESIGN=$(TOP) OUT=$(ECO_DIR) PORT_DIR=$(PORT_DIR) START_ODB=$(TOP_DIR)/6_final.odb

$(ECO_DIR)/eco.stamp: FORCE
	@$(STAMP) $@ flow/eco_top.sh flow/eco_top.tcl flow/access_retry.sh flow/detailed_route.tcl constraints/$(TOP).sdc $(FLOW_COMMON)

$(ECO_DIR)/6_route.odb: $(ECO_DIR)/eco_plan.tcl $(PORT_TIMING) $(ECO_DIR)/eco.stamp
	$(ECO_ENV) OPENROAD=$(OPENROAD) bash flow/eco_top.sh

$(ECO_DIR)/finish.stamp: FORCE
	@$(STAMP) $@ flow/finish_top.tcl flow/fill.tcl flow/extract.tcl flow/area.tcl flow/htree_measure.tcl constraints/$(TOP).sdc $(FLOW_COMMON)

# The release's spine trim is in the start database already, and applying
# it again changes no cell.
$(ECO_DIR)/6_final.odb: $(ECO_DIR)/6_route.odb $(ECO_DIR)/finish.stamp
	cp $(TOP_DIR)/6_route_trim.txt $(ECO_DIR)/6_route_trim.txt
	$(ECO_ENV) $(OR_RUN) flow/finish_top.tcl > $(ECO_DIR)/6_final.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/6_final.log; exit 1; }

$(ECO_DIR)/gds.stamp: FORCE
	@$(STAMP) $@ flow/gds.py

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb $(PORT_DIR)/6_final.gds $(ECO_DIR)/gds.stamp
	$(ECO_ENV) $(KLAYOUT) -zz -rd level=top -r flow/gds.py > $(ECO_DIR)/6_gds.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/6_gds.log; exit 1; }

$(ECO_DIR)/pins.stamp: FORCE
	@$(STAMP) $@ flow/handoff_pins.tcl $(FLOW_COMMON)

$(ECO_DIR)/pins.txt: $(ECO_DIR)/6_final.odb $(ECO_DIR)/pins.stamp
	LEVEL=$(TOP) ODB=$(ECO_DIR)/6_final.odb OUT=$@ $(OR_RUN) flow/handoff_pins.tcl \
	    > $(ECO_DIR)/pins.log 2>&1 || { tail -20 $(ECO_DIR)/pins.log; exit 1; }

.PHONY: eco-plan eco-route eco-final eco-gds
eco-plan: $(ECO_DIR)/eco_plan.tcl
eco-route: $(ECO_DIR)/6_route.odb
eco-final: $(ECO_DIR)/6_final.odb
eco-gds: $(ECO_DIR)/6_final.gds $(ECO_DIR)/pins.txt

# Picture of the cells that the ECO added and removed, for the run records
$(ECO_DIR)/eco_changes.png: $(ECO_DIR)/6_final.odb flow/eco_picture.py
	python3 flow/eco_picture.py $(TOP_DIR)/6_final.def $(ECO_DIR)/6_final.def $(ECO_DIR)/eco_changes.svg \
	    $(PORT_DIR)/$(PORT).lef
	$(CONVERT) $(ECO_DIR)/eco_changes.svg -colors 64 $@

.PHONY: eco-picture
eco-picture: $(ECO_DIR)/eco_changes.png
