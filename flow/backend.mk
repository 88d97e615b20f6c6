# ============================================================================
# backend.mk : scan, clock tree, routing and final views of a design
# ============================================================================

.PHONY: scan cts groute route early-views eco final final-views

# A design's own stage script, where it has one, stands in for the shared one
stage_script = $(or $(wildcard flow/$(DESIGN)/$(1).tcl),flow/$(1).tcl)

# Settings that only a design's own scripts read, listed by stage in its
# settings as <STAGE>_SETTINGS, enter that stage's stamp too
own_settings = $(if $(strip $($(1)_SETTINGS)), $(foreach name,$($(1)_SETTINGS),$(name)=$($(name))))

# Scan chains, stitched along the placement
scan: $(BUILD)/5_1_scan.odb

$(BUILD)/5_1_scan.hash: $(BUILD)/4_place.odb FORCE
	$(call stamp,$< $(call stage_script,scan_stitch) $(SDC) $(COMMON),$(SCAN_CHAINS) $(SCAN_COLUMN) $(SCAN_BUFFER) $(SLEW_MARGIN) $(CAP_MARGIN)$(call own_settings,SCAN))

$(BUILD)/5_1_scan.odb: $(BUILD)/5_1_scan.hash
	$(call run,$(OPENROAD) $(call stage_script,scan_stitch),5_1_scan)

# Clock tree, then setup and hold repair against the built tree
cts: $(BUILD)/5_cts.odb

$(BUILD)/5_cts.hash: $(BUILD)/5_1_scan.odb FORCE
	$(call stamp,$< $(call stage_script,cts) $(wildcard flow/$(DESIGN)/useful_skew.tcl flow/$(DESIGN)/scan_order.tcl) $(SDC) $(COMMON),$(CTS_BUFFERS) $(CTS_ROOT_BUFFER) $(CTS_WIRE_LAYER) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(CTS_MAX_SLEW) $(SETUP_MARGIN) $(HOLD_MARGIN) $(SLEW_MARGIN) $(CAP_MARGIN)$(call own_settings,CTS))

$(BUILD)/5_cts.odb: $(BUILD)/5_cts.hash
	$(call run,$(OPENROAD) $(call stage_script,cts),5_cts)

# Global route with timing repair
groute: $(BUILD)/6_1_groute.odb

$(BUILD)/6_1_groute.hash: $(BUILD)/5_cts.odb FORCE
	$(call stamp,$< $(call stage_script,route) $(wildcard flow/$(DESIGN)/array_repeaters.tcl) $(SDC) $(COMMON),$(ROUTE_ADJUSTMENT) $(SETUP_MARGIN) $(HOLD_MARGIN) $(SLEW_MARGIN) $(CAP_MARGIN)$(call own_settings,GROUTE))

$(BUILD)/6_1_groute.odb: $(BUILD)/6_1_groute.hash
	$(call run,env ROUTE_STEP=global $(OPENROAD) $(call stage_script,route),6_1_groute)

# Early abstract and timing views after the tree and global route, one
# corner a session, for a top to start from before the block is routed
EARLY_VIEWS := $(BUILD)/6_1_views/$(TOP).lef $(foreach corner,SS TT FF,$(BUILD)/6_1_views/$(TOP)_$(corner).lib)
early-views: $(EARLY_VIEWS)

$(BUILD)/6_1_views.hash: $(BUILD)/6_1_groute.odb FORCE
	$(call stamp,$< flow/final_views.tcl flow/block_lef.tcl $(SDC) $(COMMON),$(TOP) $(CTS_WIRE_LAYER))

$(BUILD)/6_1_views/$(TOP).lef: $(BUILD)/6_1_views.hash
	$(call run,env VIEW=lef VIEW_STAGE=groute $(OPENROAD) flow/final_views.tcl,6_1_views_lef)

$(BUILD)/6_1_views/$(TOP)_SS.lib: $(BUILD)/6_1_views.hash
	$(call run,env VIEW=slow VIEW_STAGE=groute $(OPENROAD) flow/final_views.tcl,6_1_views_SS)

$(BUILD)/6_1_views/$(TOP)_TT.lib: $(BUILD)/6_1_views.hash
	$(call run,env VIEW=typical VIEW_STAGE=groute $(OPENROAD) flow/final_views.tcl,6_1_views_TT)

$(BUILD)/6_1_views/$(TOP)_FF.lib: $(BUILD)/6_1_views.hash
	$(call run,env VIEW=fast VIEW_STAGE=groute $(OPENROAD) flow/final_views.tcl,6_1_views_FF)

# Detailed route
route: $(BUILD)/6_route.odb

$(BUILD)/6_route.hash: $(BUILD)/6_1_groute.odb FORCE
	$(call stamp,$< $(call stage_script,route) $(SDC) $(COMMON),$(ROUTE_END_ITERATION)$(call own_settings,ROUTE))

$(BUILD)/6_route.odb: $(BUILD)/6_route.hash
	$(call run,env ROUTE_STEP=detail $(OPENROAD) $(call stage_script,route),6_route)

# Timing repair on the routed database, with its extracted parasitics. A
# level with ECO_PASSES = 2 in its settings repairs the first pass's
# database once more, on that database's own extraction (6_2_eco2), and
# with ECO_PASSES = 3 the second pass's as well (6_2_eco3).
ECO_LAST := $(if $(filter 3,$(ECO_PASSES)),6_2_eco3,$(if $(filter 2,$(ECO_PASSES)),6_2_eco2,6_2_eco))
ECO_FILES    = $(call stage_script,eco) $(wildcard flow/$(DESIGN)/clock_balance.tcl flow/$(DESIGN)/routed_nets.tcl flow/$(DESIGN)/tile_clock.tcl flow/$(DESIGN)/test_fanout.tcl flow/$(DESIGN)/clock_islands.tcl) $(SDC) $(COMMON) $(CLOSING_INPUTS)
ECO_SETTINGS_ALL = $(ECO_EARLY_REGISTERS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ROUTE_END_ITERATION)$(call own_settings,ECO)

eco: $(BUILD)/$(ECO_LAST).odb

$(BUILD)/6_2_eco.hash: $(BUILD)/6_route.odb FORCE
	$(call stamp,$< $(ECO_FILES),$(ECO_SETTINGS_ALL))

$(BUILD)/6_2_eco.odb: $(BUILD)/6_2_eco.hash
	@for pair in $(MACRO_LEF_PAIRS); do \
	  cmp -s $${pair%%:*} $${pair##*:} || { echo "$(DESIGN): early and final abstracts differ: $$pair"; exit 1; }; \
	done
	$(call run,env ECO_STEP=extract ECO_PASS=1 $(OPENROAD) $(call stage_script,eco),6_2_eco_extract)
	$(call run,env ECO_STEP=repair ECO_PASS=1 $(OPENROAD) $(call stage_script,eco),6_2_eco)

$(BUILD)/6_2_eco2.hash: $(BUILD)/6_2_eco.odb FORCE
	$(call stamp,$< $(ECO_FILES),$(ECO_SETTINGS_ALL))

$(BUILD)/6_2_eco2.odb: $(BUILD)/6_2_eco2.hash
	$(call run,env ECO_STEP=extract ECO_PASS=2 $(OPENROAD) $(call stage_script,eco),6_2_eco2_extract)
	$(call run,env ECO_STEP=repair ECO_PASS=2 $(OPENROAD) $(call stage_script,eco),6_2_eco2)

$(BUILD)/6_2_eco3.hash: $(BUILD)/6_2_eco2.odb FORCE
	$(call stamp,$< $(ECO_FILES),$(ECO_SETTINGS_ALL))

$(BUILD)/6_2_eco3.odb: $(BUILD)/6_2_eco3.hash
	$(call run,env ECO_STEP=extract ECO_PASS=3 $(OPENROAD) $(call stage_script,eco),6_2_eco3_extract)
	$(call run,env ECO_STEP=repair ECO_PASS=3 $(OPENROAD) $(call stage_script,eco),6_2_eco3)

# Late capture clocks on the ECO's routed database, for a level that has
# the script (flow/DESIGN/capture_skew.tcl), ahead of the threshold swaps
SKEW_SCRIPT := $(wildcard flow/$(DESIGN)/capture_skew.tcl)
VT_INPUT    := $(if $(SKEW_SCRIPT),6_2_skew,$(ECO_LAST))

$(BUILD)/6_2_skew.hash: $(BUILD)/$(ECO_LAST).odb FORCE
	$(call stamp,$< $(SKEW_SCRIPT) flow/$(DESIGN)/wire_cuts.tcl flow/$(DESIGN)/routed_nets.tcl $(SDC) $(COMMON) $(CLOSING_INPUTS),$(CTS_WIRE_LAYER) $(CTS_DELAY_BUFFER) $(ROUTE_END_ITERATION)$(call own_settings,SKEW))

$(BUILD)/6_2_skew.odb: $(BUILD)/6_2_skew.hash
	$(call run,env SKEW_STEP=extract SKEW_SOURCE=$(ECO_LAST) $(OPENROAD) $(SKEW_SCRIPT),6_2_skew_extract)
	$(call run,env SKEW_STEP=insert SKEW_SOURCE=$(ECO_LAST) $(OPENROAD) $(SKEW_SCRIPT),6_2_skew)

# Threshold swaps on the ECO's routed database, for a level that has the
# script (flow/DESIGN/vt_swap.tcl); its final stage fills 6_3_vt
.PHONY: vt
vt: $(BUILD)/6_3_vt.odb

$(BUILD)/6_3_vt.hash: $(BUILD)/$(VT_INPUT).odb FORCE
	$(call stamp,$< flow/$(DESIGN)/vt_swap.tcl $(SDC) $(COMMON) $(CLOSING_INPUTS),$(call own_settings,VT))

$(BUILD)/6_3_vt.odb: $(BUILD)/6_3_vt.hash
	$(call run,env VT_STEP=extract VT_SOURCE=$(VT_INPUT) $(OPENROAD) flow/$(DESIGN)/vt_swap.tcl,6_3_vt_extract)
	$(call run,env VT_STEP=swap VT_SOURCE=$(VT_INPUT) $(OPENROAD) flow/$(DESIGN)/vt_swap.tcl,6_3_vt)

# Fill, final database, GDS, DEF and netlist
final: $(BUILD)/6_final.odb

# The final stage fills the ECO's database. A run whose ECO could not end
# may fill the routed database instead, for one level, with
# DESIGN_FINAL_SOURCE=6_route on make's command line (the stamp then names
# that database).
FINAL_SOURCE := $(or $($(DESIGN)_FINAL_SOURCE),$(ECO_LAST))

$(BUILD)/6_final.hash: $(BUILD)/$(FINAL_SOURCE).odb FORCE
	$(call stamp,$< $(call stage_script,final) $(wildcard flow/$(DESIGN)/routed_nets.tcl flow/$(DESIGN)/macro_gds.py) $(SDC) $(COMMON) $(CLOSING_INPUTS),$(FILL_CELLS)$(call own_settings,FINAL))

$(BUILD)/6_final.odb: $(BUILD)/6_final.hash
	$(call run,env FINAL_SOURCE=$(FINAL_SOURCE) $(OPENROAD) $(call stage_script,final),6_final)

# Abstract and timing views of the routed block, one corner a session. Each
# corner gives a max view and a min view (NAME_min.lib, the min
# clock-to-output, for read_liberty -min).
FINAL_VIEWS := $(BUILD)/6_views/$(TOP).lef \
               $(foreach corner,SS TT FF,$(BUILD)/6_views/$(TOP)_$(corner).lib $(BUILD)/6_views/$(TOP)_$(corner)_min.lib)
final-views: $(FINAL_VIEWS)

# A level may write its timing views with a timer and script of its own
# (VIEWS_TIMER, VIEWS_TIMING_SCRIPT, with VIEWS_INPUTS in the stamp)
VIEWS_TIMING = $(or $(VIEWS_TIMER),$(OPENROAD)) $(or $(VIEWS_TIMING_SCRIPT),$(call stage_script,final_views))

$(BUILD)/6_views.hash: $(BUILD)/6_final.odb FORCE
	$(call stamp,$< $(call stage_script,final_views) flow/block_lef.tcl flow/timing_views.tcl $(SDC) $(COMMON) $(CLOSING_INPUTS) $(VIEWS_INPUTS),$(TOP)$(call own_settings,VIEWS))

$(BUILD)/6_views/$(TOP).lef: $(BUILD)/6_views.hash
	$(call run,env VIEW=lef $(OPENROAD) $(call stage_script,final_views),6_views_lef)

$(BUILD)/6_views/$(TOP)_SS.lib $(BUILD)/6_views/$(TOP)_SS_min.lib &: $(BUILD)/6_views.hash
	$(call run,env VIEW=slow $(VIEWS_TIMING),6_views_SS)

$(BUILD)/6_views/$(TOP)_TT.lib $(BUILD)/6_views/$(TOP)_TT_min.lib &: $(BUILD)/6_views.hash
	$(call run,env VIEW=typical $(VIEWS_TIMING),6_views_TT)

$(BUILD)/6_views/$(TOP)_FF.lib $(BUILD)/6_views/$(TOP)_FF_min.lib &: $(BUILD)/6_views.hash
	$(call run,env VIEW=fast $(VIEWS_TIMING),6_views_FF)

# A level whose hardened blocks have early views up to routing closes
# against their final views from its ECO on: each early abstract must equal
# its final one (MACRO_LEF_PAIRS, early:final), and the timing views are
# swapped for the final ones in the ECO, the final database and the views,
# where the blocks' min views (MACRO_MIN_LIBS_FINAL) are read with -min by
# flow/min_views.tcl.
CLOSING_INPUTS :=
ifneq ($(strip $(MACRO_LIBS_FINAL_slow)),)
CLOSING_INPUTS := $(foreach pair,$(MACRO_LEF_PAIRS),$(lastword $(subst :, ,$(pair)))) \
                  $(MACRO_LIBS_FINAL_slow) $(MACRO_LIBS_FINAL_typical) $(MACRO_LIBS_FINAL_fast) \
                  $(MACRO_MIN_LIBS_FINAL) flow/min_views.tcl
$(BUILD)/6_2_eco.odb $(BUILD)/6_2_eco2.odb $(BUILD)/6_2_eco3.odb $(BUILD)/6_2_skew.odb $(BUILD)/6_3_vt.odb $(BUILD)/6_final.odb $(FINAL_VIEWS): private MACRO_LIBS_slow    = $(MACRO_LIBS_FINAL_slow)
$(BUILD)/6_2_eco.odb $(BUILD)/6_2_eco2.odb $(BUILD)/6_2_eco3.odb $(BUILD)/6_2_skew.odb $(BUILD)/6_3_vt.odb $(BUILD)/6_final.odb $(FINAL_VIEWS): private MACRO_LIBS_typical = $(MACRO_LIBS_FINAL_typical)
$(BUILD)/6_2_eco.odb $(BUILD)/6_2_eco2.odb $(BUILD)/6_2_eco3.odb $(BUILD)/6_2_skew.odb $(BUILD)/6_3_vt.odb $(BUILD)/6_final.odb $(FINAL_VIEWS): private MACRO_LIBS_fast    = $(MACRO_LIBS_FINAL_fast)
$(BUILD)/6_2_eco.odb $(BUILD)/6_2_eco2.odb $(BUILD)/6_2_eco3.odb $(BUILD)/6_2_skew.odb $(BUILD)/6_3_vt.odb $(BUILD)/6_final.odb $(FINAL_VIEWS): private MACRO_MIN_LIBS     = $(MACRO_MIN_LIBS_FINAL)
endif

# Global-route estimate against the routed extraction of the same netlist
.PHONY: rc-compare
rc-compare: $(BUILD)/6_1_groute.odb $(BUILD)/6_route.odb
	$(call run,env GROUTE_DB=$(BUILD)/6_1_groute.odb ROUTE_DB=$(BUILD)/6_route.odb RC_WORK=$(BUILD)/rc_compare RC_REPORT=$(BUILD)/rc_compare.rpt RC_COMPARE_STEP=all $(OPENROAD) flow/rc_compare.tcl,rc_compare)
