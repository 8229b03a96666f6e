# ============================================================================
# Makefile
# Monocacy-LPM build, flow stages and checks
# ============================================================================

SHELL       := /bin/bash
BUILD       := build
THREADS     ?= 8
OPENROAD    ?= openroad
YOSYS       ?= yosys
export THREADS

PORT        := lpm_port
TOP         := lpm_top
PORT_DIR    := $(BUILD)/$(PORT)
TOP_DIR     := $(BUILD)/$(TOP)

RTL_PORT    := $(shell python3 scripts/filelist.py designs/lpm_port.json rtl)
RTL_TOP     := $(shell python3 scripts/filelist.py design.json rtl)
SIM_MODELS  := sim/fakeregfile_64x64.v sim/fakeregfile_128x64.v
FLOW_COMMON := flow/platform.tcl

STAMP       := scripts/stamp
OR_RUN       = $(OPENROAD) -exit -no_init -threads $(THREADS)

.PHONY: all test ci model synth port top place signoff views clean FORCE
all: place

# ----------------------------------------------------------------------------
# Checks that need only the sources
# ----------------------------------------------------------------------------

test:
	bash scripts/test.sh

model:
	sh model/run.sh
	sh model/run.sh --bad

# ----------------------------------------------------------------------------
# Sign-off views of the kit's SRAMs
# ----------------------------------------------------------------------------

KIT_VIEWS   := $(BUILD)/kit/fakeregfile_64x64.lib $(BUILD)/kit/fakeregfile_128x64.lib

$(BUILD)/kit/views.stamp: FORCE
	@$(STAMP) $@ flow/macro_views.py

$(KIT_VIEWS) &: $(BUILD)/kit/views.stamp
	python3 flow/macro_views.py $(BUILD)/kit

kit-views: $(KIT_VIEWS)

# ----------------------------------------------------------------------------
# Partition: synthesis to placement
# ----------------------------------------------------------------------------

# Yosys can run ABC on a thread pool, and the netlist then depends on the
# order in which the jobs end, so synthesis keeps to one thread.
$(PORT_DIR)/synth.stamp: FORCE
	@STAMP_VARS="$(THREADS)" $(STAMP) $@ $(RTL_PORT) flow/synth.tcl

$(PORT_DIR)/1_synth.v: $(PORT_DIR)/synth.stamp
	DESIGN=$(PORT) OUT=$(PORT_DIR) RTL="$(RTL_PORT)" YOSYS_MAX_THREADS=1 $(YOSYS) -c flow/synth.tcl > $(PORT_DIR)/1_synth.log 2>&1 \
	    || { tail -20 $(PORT_DIR)/1_synth.log; exit 1; }

$(PORT_DIR)/floorplan.stamp: FORCE
	@$(STAMP) $@ flow/floorplan_port.tcl flow/scan_swap.tcl constraints/lpm_port.sdc $(FLOW_COMMON)

$(PORT_DIR)/2_floorplan.odb: $(PORT_DIR)/1_synth.v $(PORT_DIR)/floorplan.stamp
	DESIGN=$(PORT) OUT=$(PORT_DIR) $(OR_RUN) flow/floorplan_port.tcl > $(PORT_DIR)/2_floorplan.log 2>&1 \
	    || { tail -20 $(PORT_DIR)/2_floorplan.log; exit 1; }

$(PORT_DIR)/pdn.stamp: FORCE
	@$(STAMP) $@ flow/pdn_port.tcl $(FLOW_COMMON)

$(PORT_DIR)/3_pdn.odb: $(PORT_DIR)/2_floorplan.odb $(PORT_DIR)/pdn.stamp
	DESIGN=$(PORT) OUT=$(PORT_DIR) $(OR_RUN) flow/pdn_port.tcl > $(PORT_DIR)/3_pdn.log 2>&1 \
	    || { tail -20 $(PORT_DIR)/3_pdn.log; exit 1; }

$(PORT_DIR)/place.stamp: FORCE
	@$(STAMP) $@ flow/place.tcl flow/scan_stitch.tcl constraints/lpm_port.sdc $(FLOW_COMMON)

$(PORT_DIR)/4_place.odb: $(PORT_DIR)/3_pdn.odb $(PORT_DIR)/place.stamp
	DESIGN=$(PORT) OUT=$(PORT_DIR) $(OR_RUN) flow/place.tcl > $(PORT_DIR)/4_place.log 2>&1 \
	    || { tail -20 $(PORT_DIR)/4_place.log; exit 1; }

$(PORT_DIR)/abstract.stamp: FORCE
	@$(STAMP) $@ flow/abstract.tcl constraints/lpm_port.sdc $(FLOW_COMMON)

$(PORT_DIR)/lpm_port_early.lef $(PORT_DIR)/lpm_port_early_ss.lib &: $(PORT_DIR)/4_place.odb $(PORT_DIR)/abstract.stamp
	DESIGN=$(PORT) OUT=$(PORT_DIR) $(OR_RUN) flow/abstract.tcl > $(PORT_DIR)/abstract.log 2>&1 \
	    || { tail -20 $(PORT_DIR)/abstract.log; exit 1; }

port-synth: $(PORT_DIR)/1_synth.v
port-floorplan: $(PORT_DIR)/2_floorplan.odb
port-pdn: $(PORT_DIR)/3_pdn.odb
port-place: $(PORT_DIR)/4_place.odb
port-abstract: $(PORT_DIR)/lpm_port_early.lef

# ----------------------------------------------------------------------------
# Partition: clock tree to GDS and views
# ----------------------------------------------------------------------------

KLAYOUT     ?= klayout
CONVERT     ?= convert
PORT_VIEWS  := $(foreach view,slow typical fast,$(PORT_DIR)/$(PORT)_$(view).lib)

$(PORT_DIR)/cts.stamp: FORCE
	@$(STAMP) $@ flow/cts.tcl constraints/lpm_port.sdc $(FLOW_COMMON)

$(PORT_DIR)/5_cts.odb: $(PORT_DIR)/4_place.odb $(PORT_DIR)/cts.stamp
	DESIGN=$(PORT) OUT=$(PORT_DIR) $(OR_RUN) flow/cts.tcl > $(PORT_DIR)/5_cts.log 2>&1 \
	    || { tail -20 $(PORT_DIR)/5_cts.log; exit 1; }

$(PORT_DIR)/route.stamp: FORCE
	@$(STAMP) $@ flow/route.tcl flow/global_route.tcl flow/detailed_route.tcl constraints/lpm_port.sdc $(FLOW_COMMON)

$(PORT_DIR)/6_route.odb: $(PORT_DIR)/5_cts.odb $(PORT_DIR)/route.stamp
	DESIGN=$(PORT) OUT=$(PORT_DIR) $(OR_RUN) flow/route.tcl > $(PORT_DIR)/6_route.log 2>&1 \
	    || { tail -20 $(PORT_DIR)/6_route.log; exit 1; }

# Nets left in router violations are taken out and routed again
$(PORT_DIR)/route_fix.stamp: FORCE
	@$(STAMP) $@ flow/route_fix.sh flow/access_retry.sh flow/route_fix.tcl flow/detailed_route.tcl $(FLOW_COMMON)

$(PORT_DIR)/6_route_fix.odb: $(PORT_DIR)/6_route.odb $(PORT_DIR)/route_fix.stamp
	DESIGN=$(PORT) OUT=$(PORT_DIR) OPENROAD=$(OPENROAD) bash flow/route_fix.sh

# The ECO chooses threshold-voltage swaps on extracted parasitics and
# writes them as a script, which the finish stage applies
$(PORT_DIR)/eco.stamp: FORCE
	@$(STAMP) $@ flow/eco.tcl flow/eco_vt.tcl flow/extract.tcl constraints/lpm_port.sdc $(FLOW_COMMON)

$(PORT_DIR)/6_eco_swaps.tcl: $(PORT_DIR)/6_route_fix.odb $(PORT_DIR)/eco.stamp
	DESIGN=$(PORT) OUT=$(PORT_DIR) $(OR_RUN) flow/eco.tcl > $(PORT_DIR)/6_eco.log 2>&1 \
	    || { tail -20 $(PORT_DIR)/6_eco.log; exit 1; }

$(PORT_DIR)/finish.stamp: FORCE
	@$(STAMP) $@ flow/finish.tcl flow/fill.tcl flow/extract.tcl flow/area.tcl constraints/lpm_port.sdc $(FLOW_COMMON)

$(PORT_DIR)/eco_route.stamp: FORCE
	@$(STAMP) $@ flow/eco_route.sh flow/access_retry.sh flow/eco_route.tcl flow/eco_vt.tcl flow/detailed_route.tcl constraints/lpm_port.sdc $(FLOW_COMMON)

$(PORT_DIR)/6_eco.odb: $(PORT_DIR)/6_route_fix.odb $(PORT_DIR)/6_eco_swaps.tcl $(PORT_DIR)/eco_route.stamp
	DESIGN=$(PORT) OUT=$(PORT_DIR) OPENROAD=$(OPENROAD) bash flow/eco_route.sh

$(PORT_DIR)/6_final.odb: $(PORT_DIR)/6_eco.odb $(PORT_DIR)/finish.stamp
	DESIGN=$(PORT) OUT=$(PORT_DIR) $(OR_RUN) flow/finish.tcl > $(PORT_DIR)/6_final.log 2>&1 \
	    || { tail -20 $(PORT_DIR)/6_final.log; exit 1; }

$(PORT_DIR)/gds.stamp: FORCE
	@$(STAMP) $@ flow/gds.py

$(PORT_DIR)/6_final.gds: $(PORT_DIR)/6_final.odb $(PORT_DIR)/gds.stamp
	DESIGN=$(PORT) OUT=$(PORT_DIR) $(KLAYOUT) -zz -rd level=partition -r flow/gds.py > $(PORT_DIR)/6_gds.log 2>&1 \
	    || { tail -20 $(PORT_DIR)/6_gds.log; exit 1; }

$(PORT_DIR)/views.stamp: FORCE
	@$(STAMP) $@ flow/views.tcl constraints/lpm_port.sdc $(FLOW_COMMON)

# The slow session also writes the routed abstract
$(PORT_VIEWS): $(PORT_DIR)/$(PORT)_%.lib: $(PORT_DIR)/6_final.odb $(PORT_DIR)/views.stamp
	DESIGN=$(PORT) OUT=$(PORT_DIR) VIEW=$* $(OR_RUN) flow/views.tcl > $(PORT_DIR)/views_$*.log 2>&1 \
	    || { tail -20 $(PORT_DIR)/views_$*.log; exit 1; }

$(PORT_DIR)/$(PORT).lef: $(PORT_DIR)/$(PORT)_slow.lib

# Pin order, committed as doc/pins/lpm_port.txt and held to this one by
# sign-off ([[rebuilt]])
$(PORT_DIR)/pins.stamp: FORCE
	@$(STAMP) $@ flow/handoff_pins.tcl $(FLOW_COMMON)

$(PORT_DIR)/pins.txt: $(PORT_DIR)/6_final.odb $(PORT_DIR)/pins.stamp
	LEVEL=$(PORT) ODB=$(PORT_DIR)/6_final.odb OUT=$@ $(OR_RUN) flow/handoff_pins.tcl \
	    > $(PORT_DIR)/pins.log 2>&1 || { tail -20 $(PORT_DIR)/pins.log; exit 1; }

port-cts: $(PORT_DIR)/5_cts.odb
port-route: $(PORT_DIR)/6_route.odb
port-eco: $(PORT_DIR)/6_eco_swaps.tcl
port-final: $(PORT_DIR)/6_final.odb
port-gds: $(PORT_DIR)/6_final.gds
port-views: $(PORT_VIEWS)

# ----------------------------------------------------------------------------
# Top: synthesis to placement, on the partition's abstract
# ----------------------------------------------------------------------------

# The top is built on the routed partition's views. PORT_ABSTRACT=early
# places it on the abstract of the placed partition instead, as the quick
# check in continuous integration does.
PORT_ABSTRACT ?= routed
ifeq ($(PORT_ABSTRACT),early)
PORT_LEF    := $(PORT_DIR)/$(PORT)_early.lef
PORT_LIB    := $(PORT_DIR)/$(PORT)_early_ss.lib
else
PORT_LEF    := $(PORT_DIR)/$(PORT).lef
PORT_LIB    := $(PORT_DIR)/$(PORT)_slow.lib
endif
TOP_ENV      = DESIGN=$(TOP) OUT=$(TOP_DIR) PORT_DIR=$(PORT_DIR) PORT_LEF=$(PORT_LEF) PORT_LIB=$(PORT_LIB)

$(TOP_DIR)/synth.stamp: FORCE
	@STAMP_VARS="$(THREADS)" $(STAMP) $@ $(RTL_TOP) flow/synth.tcl

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/synth.stamp
	DESIGN=$(TOP) OUT=$(TOP_DIR) RTL="$(RTL_TOP)" YOSYS_MAX_THREADS=1 $(YOSYS) -c flow/synth.tcl > $(TOP_DIR)/1_synth.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/1_synth.log; exit 1; }

$(TOP_DIR)/floorplan.stamp: FORCE
	@STAMP_VARS="$(PORT_ABSTRACT)" $(STAMP) $@ flow/floorplan_top.tcl flow/scan_swap.tcl constraints/lpm_top.sdc $(FLOW_COMMON)

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/1_synth.v $(PORT_LEF) $(PORT_LIB) $(TOP_DIR)/floorplan.stamp
	$(TOP_ENV) $(OR_RUN) flow/floorplan_top.tcl > $(TOP_DIR)/2_floorplan.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/2_floorplan.log; exit 1; }

$(TOP_DIR)/pdn.stamp: FORCE
	@$(STAMP) $@ flow/pdn_top.tcl $(FLOW_COMMON)

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/2_floorplan.odb $(TOP_DIR)/pdn.stamp
	$(TOP_ENV) $(OR_RUN) flow/pdn_top.tcl > $(TOP_DIR)/3_pdn.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/3_pdn.log; exit 1; }

$(TOP_DIR)/place.stamp: FORCE
	@$(STAMP) $@ flow/place.tcl flow/scan_stitch.tcl constraints/lpm_top.sdc $(FLOW_COMMON)

$(TOP_DIR)/4_place.odb: $(TOP_DIR)/3_pdn.odb $(TOP_DIR)/place.stamp
	$(TOP_ENV) $(OR_RUN) flow/place.tcl > $(TOP_DIR)/4_place.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/4_place.log; exit 1; }

top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-pdn: $(TOP_DIR)/3_pdn.odb
top-place: $(TOP_DIR)/4_place.odb

# ----------------------------------------------------------------------------
# Top: clock tree to GDS, on the partition's routed views
# ----------------------------------------------------------------------------

PORT_TIMING := $(PORT_DIR)/$(PORT)_slow.lib $(PORT_DIR)/$(PORT)_fast.lib

$(TOP_DIR)/cts.stamp: FORCE
	@$(STAMP) $@ flow/cts_top.tcl flow/htree.tcl flow/htree_measure.tcl constraints/lpm_top.sdc $(FLOW_COMMON)

$(TOP_DIR)/5_cts.odb: $(TOP_DIR)/4_place.odb $(PORT_TIMING) $(TOP_DIR)/cts.stamp
	$(TOP_ENV) $(OR_RUN) flow/cts_top.tcl > $(TOP_DIR)/5_cts.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/5_cts.log; exit 1; }

$(TOP_DIR)/route.stamp: FORCE
	@$(STAMP) $@ flow/route_top.tcl flow/global_route.tcl flow/detailed_route.tcl flow/extract.tcl flow/htree_measure.tcl constraints/lpm_top.sdc $(FLOW_COMMON)

$(TOP_DIR)/6_route.odb: $(TOP_DIR)/5_cts.odb $(TOP_DIR)/route.stamp
	$(TOP_ENV) $(OR_RUN) flow/route_top.tcl > $(TOP_DIR)/6_route.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/6_route.log; exit 1; }

# Hold and slew buffers on extracted parasitics, with their reroute
$(TOP_DIR)/repair.stamp: FORCE
	@$(STAMP) $@ flow/repair_top.sh flow/repair_top.tcl flow/access_retry.sh flow/eco_vt.tcl flow/detailed_route.tcl constraints/lpm_top.sdc $(FLOW_COMMON)

$(TOP_DIR)/6_repair.odb: $(TOP_DIR)/6_route.odb $(TOP_DIR)/repair.stamp
	$(TOP_ENV) OPENROAD=$(OPENROAD) bash flow/repair_top.sh

$(TOP_DIR)/finish.stamp: FORCE
	@$(STAMP) $@ flow/finish_top.tcl flow/fill.tcl flow/extract.tcl flow/area.tcl flow/htree_measure.tcl constraints/lpm_top.sdc $(FLOW_COMMON)

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/6_repair.odb $(TOP_DIR)/finish.stamp
	$(TOP_ENV) $(OR_RUN) flow/finish_top.tcl > $(TOP_DIR)/6_final.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/6_final.log; exit 1; }

$(TOP_DIR)/gds.stamp: FORCE
	@$(STAMP) $@ flow/gds.py

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.odb $(PORT_DIR)/6_final.gds $(TOP_DIR)/gds.stamp
	$(TOP_ENV) $(KLAYOUT) -zz -rd level=top -r flow/gds.py > $(TOP_DIR)/6_gds.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/6_gds.log; exit 1; }

$(TOP_DIR)/pins.stamp: FORCE
	@$(STAMP) $@ flow/handoff_pins.tcl $(FLOW_COMMON)

$(TOP_DIR)/pins.txt: $(TOP_DIR)/6_final.odb $(TOP_DIR)/pins.stamp
	LEVEL=$(TOP) ODB=$(TOP_DIR)/6_final.odb OUT=$@ $(OR_RUN) flow/handoff_pins.tcl \
	    > $(TOP_DIR)/pins.log 2>&1 || { tail -20 $(TOP_DIR)/pins.log; exit 1; }

top-cts: $(TOP_DIR)/5_cts.odb
top-route: $(TOP_DIR)/6_route.odb
top-repair: $(TOP_DIR)/6_repair.odb
top-final: $(TOP_DIR)/6_final.odb
top-gds: $(TOP_DIR)/6_final.gds

synth: port-synth top-synth
place: port-place top-place

clean:
	rm -rf $(BUILD)/$(PORT) $(BUILD)/$(TOP)

FORCE:

# ----------------------------------------------------------------------------
# Sign-off: the command at both levels, then the project's own checks
# ----------------------------------------------------------------------------

# Every step runs even after one fails. A level counts as passed only on
# SIGNOFF PASS, because OPEN also exits 0.
STA         ?= sta
SIGNOFF_DIR := $(BUILD)/signoff/steps
CLOCK_ENV    = TOP_NETLIST=$(TOP_DIR)/6_final.v TOP_SPEF=$(TOP_DIR)/6_final.spef PORT_DIR=$(PORT_DIR)

signoff: port-gds port-views top-gds kit-views $(PORT_DIR)/pins.txt $(TOP_DIR)/pins.txt
	@mkdir -p $(SIGNOFF_DIR); \
	: > $(SIGNOFF_DIR)/steps.txt; \
	step() { \
	    name=$$1; shift; \
	    echo "==== $$name: $$*"; \
	    if "$$@" 2>&1 | tee $(SIGNOFF_DIR)/$$name.log; test $${PIPESTATUS[0]} -eq 0; then \
	        result=PASS; \
	    else \
	        result=FAIL; \
	    fi; \
	    case $$name in \
	        level_*) grep '^SIGNOFF ' $(SIGNOFF_DIR)/$$name.log | tail -1 | grep -q '^SIGNOFF PASS' || result=FAIL ;; \
	    esac; \
	    printf '%-16s %s\n' $$name $$result >> $(SIGNOFF_DIR)/steps.txt; \
	}; \
	step level_port     signoff run signoff/$(PORT).toml; \
	step level_top      signoff run signoff/$(TOP).toml; \
	step xcheck         sh scripts/xcheck.sh; \
	step port_bench     sh scripts/port_bench.sh; \
	step scan_port      sh scripts/scan_shift.sh $(PORT); \
	step scan_top       sh scripts/scan_shift.sh $(TOP); \
	step flat_timing    sh scripts/flat_timing.sh; \
	step flat_excerpt   sh -c 'python3 scripts/flat_excerpt.py $(BUILD)/flat > $(BUILD)/flat/excerpt.txt'; \
	step slvt_share     tclsh scripts/slvt_share.tcl; \
	step floorplan      env ROUTED=1 $(OR_RUN) scripts/check_floorplan.tcl; \
	step clock_ss       env CORNER=ss $(CLOCK_ENV) $(STA) -exit -threads $(THREADS) scripts/clock_figures.tcl; \
	step clock_ff       env CORNER=ff $(CLOCK_ENV) $(STA) -exit -threads $(THREADS) scripts/clock_figures.tcl; \
	echo "==== sign-off steps"; \
	cat $(SIGNOFF_DIR)/steps.txt; \
	passed=$$(grep -c ' PASS$$' $(SIGNOFF_DIR)/steps.txt); \
	failed=$$(grep -c ' FAIL$$' $(SIGNOFF_DIR)/steps.txt); \
	echo "sign-off: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
# ----------------------------------------------------------------------------
# Chip hand-off
# ----------------------------------------------------------------------------

include flow/handoff.mk
