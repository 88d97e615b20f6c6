# ============================================================================
# Makefile : synthesis, layout and views of each design
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 8
DESIGNS   := rast_tile rast_engine
STAGES    := synth floorplan pdn global place views scan cts groute early-views route eco final final-views rc-compare clean

export FLOW_HOME THREADS

.PHONY: check ci signoff handoff rast_tile-handoff rast_engine-handoff ci-place check-floorplan-tile check-floorplan-engine check-floorplan-selftest rast_tile-ci-place synth floorplan pdn global place views clean FORCE $(foreach design,$(DESIGNS),$(addprefix $(design)-,$(STAGES)))

ifndef DESIGN

# ----------------------------------------------------------------------------
# Targets per design and stage, e.g. make rast_tile-place
# ----------------------------------------------------------------------------

$(foreach design,$(DESIGNS),$(addprefix $(design)-,$(STAGES))):
	@$(MAKE) --no-print-directory DESIGN=$(firstword $(subst -, ,$@)) $(patsubst $(firstword $(subst -, ,$@))-%,%,$@)

# The engine's floorplan up to its detailed route takes the tile's early
# views (after the tile's tree and global route); its ECO, final database
# and views take the routed tile's views
$(addprefix rast_engine-,floorplan pdn global place views scan cts groute early-views route): rast_tile-early-views
$(addprefix rast_engine-,eco final final-views): rast_tile-final-views

# The tile through global placement, then its constraint, macro and supply
# checks
check rast_tile-ci-place:
	@$(MAKE) --no-print-directory DESIGN=rast_tile ci-place

ci:
	tests/ci.sh

# Every level from a clean checkout to GDS, the sign-off command on each and
# the project's own checks. It takes hours and runs outside CI.
signoff:
	tests/signoff.sh

# The project's checks of what the sign-off command does not measure
include $(wildcard flow/checks/*.mk)

# Floorplan and scan targets of the placed levels, and the check's own test
check-floorplan-tile:
	openroad -no_init -no_splash -exit -python flow/check_floorplan.py --settings flow/rast_tile.mk build/rast_tile/4_1_global.odb

check-floorplan-engine:
	openroad -no_init -no_splash -exit -python flow/check_floorplan.py --settings flow/rast_engine.mk build/rast_engine/4_place.odb

check-floorplan-selftest:
	openroad -no_init -no_splash -exit -python flow/check_floorplan.py --settings flow/rast_tile.mk --selftest build/rast_tile/4_1_global.odb

else

# ----------------------------------------------------------------------------
# One design
# ----------------------------------------------------------------------------

JSON    := python3 -c 'import glob, json, sys; d = json.load(open("designs/$(DESIGN).json")); print(eval(sys.argv[1]))'
TOP     := $(shell $(JSON) 'd["top"]')
SOURCES := $(shell $(JSON) '" ".join(f for p in d["files"] for f in (sorted(glob.glob(p)) or [p]))')
PERIOD  := $(shell $(JSON) 'round(1000 * d["clocks"][0]["period_ns"], 3)')
SDC     := $(shell $(JSON) '" ".join(d["flow"]["sdc"])')
CONFIG  := $(shell $(JSON) 'd["flow"]["config"]')

include $(CONFIG)
BLACKBOXES      ?=
MACRO_MODELS    ?=
MACRO_LEFS      ?=
MACRO_LIBS_slow ?=
MACRO_LIBS_fast ?=

BUILD := build/$(DESIGN)
.EXPORT_ALL_VARIABLES:

OPENROAD := openroad -no_init -no_splash -exit

# A stage's log ends with its run time; on failure the log's tail is shown
define run
	@mkdir -p $(BUILD)
	@echo "$(DESIGN): $(2)"
	@/usr/bin/time -f "elapsed %e s, peak %M kB" -a -o $(BUILD)/$(2).log $(1) > $(BUILD)/$(2).log 2>&1 \
	  || { tail -30 $(BUILD)/$(2).log; exit 1; }
endef

# A stamp holds the hash of a stage's inputs and settings, and is rewritten
# only when that content changes, so dates alone redo nothing
define stamp
	@mkdir -p $(BUILD)
	@{ echo '$(2)'; sha1sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Settings enter each stage's stamp by value, so a setting of a later stage
# redoes nothing before it
COMMON := flow/common.tcl

# Synthesis
synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.hash: FORCE
	$(call stamp,$(SOURCES) $(MACRO_MODELS) flow/synth.tcl $(COMMON),$(TOP) $(PERIOD) $(SYNTH_FLAVOURS) $(ABC_SCRIPT) $(BLACKBOXES))

$(BUILD)/1_synth.v: $(BUILD)/1_synth.hash
	$(call run,env NETLIST=$@ REPORTS=$(BUILD) CLOCK_PERIOD_PS=$(PERIOD) yosys -c flow/synth.tcl,1_synth)

# Floorplan, with the scan swap
floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_floorplan.hash: $(BUILD)/1_synth.v FORCE
	$(call stamp,$< flow/scan_swap.tcl flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/pins.tcl $(COMMON) $(MACRO_LEFS),$(CORE_UTILIZATION) $(CORE_MARGIN) $(TAP_DISTANCE) $(M5_STRAPS))

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.hash
	$(call run,$(OPENROAD) flow/$(DESIGN)/floorplan.tcl,2_floorplan)

# Power grid
pdn: $(BUILD)/3_pdn.odb

$(BUILD)/3_pdn.hash: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$< flow/$(DESIGN)/pdn.tcl $(COMMON),$(M5_STRAPS) $(M6_STRAPS) $(M7_STRAPS))

$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.hash
	$(call run,$(OPENROAD) flow/$(DESIGN)/pdn.tcl,3_pdn)

# Placement: global, then repair and legal placement
global: $(BUILD)/4_1_global.odb
place: $(BUILD)/4_place.odb

$(BUILD)/4_1_global.hash: $(BUILD)/3_pdn.odb FORCE
	$(call stamp,$< flow/place.tcl $(SDC) $(COMMON) $(MACRO_LIBS_slow) $(MACRO_LIBS_fast),$(PLACE_DENSITY) $(MIN_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(MAX_ROUTING_LAYER))

$(BUILD)/4_1_global.odb: $(BUILD)/4_1_global.hash
	$(call run,env PLACE_STEP=global $(OPENROAD) flow/place.tcl,4_1_global)

$(BUILD)/4_place.hash: $(BUILD)/4_1_global.odb FORCE
	$(call stamp,$< flow/place.tcl $(SDC) $(COMMON) $(MACRO_LIBS_slow) $(MACRO_LIBS_fast),$(MIN_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(MAX_ROUTING_LAYER) $(SLEW_MARGIN) $(CAP_MARGIN))

$(BUILD)/4_place.odb: $(BUILD)/4_place.hash
	$(call run,env PLACE_STEP=repair $(OPENROAD) flow/place.tcl,4_place)

# Abstract and timing views at each corner, one corner a session
VIEWS := $(BUILD)/$(TOP).lef $(foreach corner,SS TT FF,$(BUILD)/$(TOP)_$(corner).lib)
views: $(VIEWS)

$(BUILD)/views.hash: $(BUILD)/4_place.odb FORCE
	$(call stamp,$< flow/views.tcl flow/block_lef.tcl $(SDC) $(COMMON),$(TOP))

$(BUILD)/$(TOP).lef: $(BUILD)/views.hash
	$(call run,env VIEW=lef $(OPENROAD) flow/views.tcl,5_views_lef)

$(BUILD)/$(TOP)_SS.lib: $(BUILD)/views.hash
	$(call run,env VIEW=slow $(OPENROAD) flow/views.tcl,5_views_SS)

$(BUILD)/$(TOP)_TT.lib: $(BUILD)/views.hash
	$(call run,env VIEW=typical $(OPENROAD) flow/views.tcl,5_views_TT)

$(BUILD)/$(TOP)_FF.lib: $(BUILD)/views.hash
	$(call run,env VIEW=fast $(OPENROAD) flow/views.tcl,5_views_FF)

ci-place: $(BUILD)/4_1_global.odb
	$(call run,$(OPENROAD) flow/ci_place.tcl,ci_place)
	@grep '^CI place checks' $(BUILD)/ci_place.log

clean:
	rm -rf $(BUILD)

include flow/backend.mk

endif

include flow/handoff.mk
