# ============================================================================
# timing.mk : flat timing, timing views and clock tree checks
# ============================================================================

.PHONY: check-flat-timing check-flat-timing-shift check-models check-models-tile \
        check-models-engine check-clock-tree check-timing-selftest

# Inputs, the routed levels by default
TIMING_TILE_NETLIST   ?= build/rast_tile/6_final.v
TIMING_TILE_SPEF      ?= build/rast_tile/6_final.spef
TIMING_TILE_VIEWS     ?= build/rast_tile/6_views
TIMING_ENGINE_NETLIST ?= build/rast_engine/6_final.v
TIMING_ENGINE_SPEF    ?= build/rast_engine/6_final.spef
TIMING_ENGINE_VIEWS   ?= build/rast_engine/6_views
TIMING_MACRO_LIBS     ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
                         $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

# A development run may time a placed engine netlist without parasitics
TIMING_DEVELOPMENT    ?= 0
TIMING_THREADS        ?= 4
TIMING_OUT            ?= build/checks
TIMING_SELFTEST       ?= $(TIMING_OUT)/selftest

export TIMING_TILE_NETLIST TIMING_TILE_SPEF TIMING_TILE_VIEWS TIMING_ENGINE_NETLIST \
       TIMING_ENGINE_SPEF TIMING_MACRO_LIBS TIMING_DEVELOPMENT TIMING_SELFTEST

TIMING_STA := sta -no_init -no_splash -threads $(TIMING_THREADS) -exit
TIMING_RUN := flow/checks/timing_run.sh

# ----------------------------------------------------------------------------
# Flat timing of the engine with its tiles
# ----------------------------------------------------------------------------

# One corner a session, each run to its verdict before the target fails
define timing_flat
	@status=0; \
	for corner in $(2); do \
	  TIMING_MODE=$(1) TIMING_CORNER=$$corner $(TIMING_RUN) $(TIMING_OUT)/flat_timing_$(1)_$$corner.rpt \
	    $(TIMING_STA) flow/checks/flat_timing.tcl || status=1; \
	done; \
	exit $$status
endef

check-flat-timing:
	$(call timing_flat,func,SS FF)

check-flat-timing-shift:
	$(call timing_flat,shift,SS FF)

# ----------------------------------------------------------------------------
# Timing views against the routed netlists
# ----------------------------------------------------------------------------

# Each level at each corner: the netlist session writes the port figures
# that the view session compares
define timing_models
	@status=0; \
	for level in $(1); do \
	  views=$$( [ $$level = rast_tile ] && echo $(TIMING_TILE_VIEWS) || echo $(TIMING_ENGINE_VIEWS) ); \
	  for corner in SS TT FF; do \
	    report=$(TIMING_OUT)/model_timing_$${level}_$$corner.rpt; \
	    export TIMING_LEVEL=$$level TIMING_CORNER=$$corner TIMING_SDC=constraints/$${level}_func.sdc \
	      TIMING_WORK=$(TIMING_OUT)/models TIMING_VIEW=$$views/$${level}_$$corner.lib \
	      TIMING_MIN_VIEW=$$views/$${level}_$${corner}_min.lib; \
	    rm -f $$report; \
	    mkdir -p $(TIMING_OUT)/models; \
	    if ! TIMING_STEP=flat $(TIMING_STA) flow/checks/model_timing.tcl > $${report%.rpt}_flat.log 2>&1; then \
	      echo "model_timing_$${level}_$$corner: FAIL netlist session, from $${report%.rpt}_flat.log:"; \
	      grep -v 'Warning 1212' $${report%.rpt}_flat.log | tail -5; \
	      status=1; \
	      continue; \
	    fi; \
	    TIMING_STEP=model $(TIMING_RUN) $$report $(TIMING_STA) flow/checks/model_timing.tcl || status=1; \
	  done; \
	done; \
	exit $$status
endef

check-models-tile:
	$(call timing_models,rast_tile)

check-models-engine:
	$(call timing_models,rast_engine)

check-models:
	$(call timing_models,rast_tile rast_engine)

# ----------------------------------------------------------------------------
# Clock tree of both levels
# ----------------------------------------------------------------------------

check-clock-tree:
	@status=0; \
	for corner in SS FF; do \
	  TIMING_CORNER=$$corner $(TIMING_RUN) $(TIMING_OUT)/clock_tree_$$corner.rpt \
	    $(TIMING_STA) flow/checks/clock_tree.tcl || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Each check on a broken input, passing only when the check fails
# ----------------------------------------------------------------------------

# Tile 3 clocked through twenty buffers, one setup arc of the tile's slow
# view raised by 20 ps, and the engine's parasitics missing. Each must fail
# for its own cause: tile 3 leads the setup paths out of a tile and its
# registers come last, the raised arc is listed with the constraints'
# derates, the parasitics are named.
check-timing-selftest:
	@mkdir -p $(TIMING_SELFTEST)
	tclsh flow/checks/timing_selftest_inputs.tcl
	@status=0; \
	if TIMING_ENGINE_NETLIST=$(TIMING_SELFTEST)/rast_engine_late_tile.v TIMING_MODE=func TIMING_CORNER=SS \
	    $(TIMING_RUN) $(TIMING_SELFTEST)/flat_timing.rpt $(TIMING_STA) flow/checks/flat_timing.tcl \
	  || ! grep -q '^FAIL.*setup WNS' $(TIMING_SELFTEST)/flat_timing.rpt \
	  || ! awk '/^# Worst setup paths out of a tile/ {getline; getline; print; exit}' \
	         $(TIMING_SELFTEST)/flat_timing.rpt | grep -q ' u_tile3/'; then \
	  echo "selftest flat timing: MISSED the late tile clock"; status=1; \
	else \
	  echo "selftest flat timing: caught the late tile clock"; \
	fi; \
	if TIMING_ENGINE_NETLIST=$(TIMING_SELFTEST)/rast_engine_late_tile.v TIMING_CORNER=SS \
	    $(TIMING_RUN) $(TIMING_SELFTEST)/clock_tree.rpt $(TIMING_STA) flow/checks/clock_tree.tcl \
	  || ! grep -q '^FAIL.*\(insertion delay\|skew\)' $(TIMING_SELFTEST)/clock_tree.rpt \
	  || ! awk '$$1 ~ /^u_tile[0-9]$$/ { if ($$1 == "u_tile3") late = $$4; else if ($$4 > other) other = $$4 } \
	            END { exit !(late > other + 100) }' $(TIMING_SELFTEST)/clock_tree.rpt; then \
	  echo "selftest clock tree: MISSED the late tile clock"; status=1; \
	else \
	  echo "selftest clock tree: caught the late tile clock"; \
	fi; \
	pin=$$(cat $(TIMING_SELFTEST)/shifted_pin.txt); \
	export TIMING_LEVEL=rast_tile TIMING_CORNER=SS TIMING_SDC=constraints/rast_tile_func.sdc \
	  TIMING_WORK=$(TIMING_SELFTEST)/models TIMING_VIEW=$(TIMING_SELFTEST)/rast_tile_SS.lib \
	  TIMING_MIN_VIEW=$(TIMING_TILE_VIEWS)/rast_tile_SS_min.lib; \
	mkdir -p $(TIMING_SELFTEST)/models; \
	TIMING_STEP=flat $(TIMING_STA) flow/checks/model_timing.tcl > $(TIMING_SELFTEST)/model_timing_flat.log 2>&1 || status=1; \
	if TIMING_STEP=model $(TIMING_RUN) $(TIMING_SELFTEST)/model_timing.rpt $(TIMING_STA) flow/checks/model_timing.tcl \
	  || ! sed -n '/^# Port paths over .* with /,/^# Port paths over .* without /p' $(TIMING_SELFTEST)/model_timing.rpt \
	       | grep -qF "$$pin "; then \
	  echo "selftest views: MISSED the raised arc of $$pin"; status=1; \
	else \
	  echo "selftest views: caught the raised arc of $$pin"; \
	fi; \
	if TIMING_ENGINE_SPEF=$(TIMING_SELFTEST)/missing.spef TIMING_DEVELOPMENT=0 TIMING_MODE=func TIMING_CORNER=SS \
	    $(TIMING_RUN) $(TIMING_SELFTEST)/flat_timing_missing_spef.rpt $(TIMING_STA) flow/checks/flat_timing.tcl \
	  || ! grep -q 'missing file' $(TIMING_SELFTEST)/flat_timing_missing_spef.log; then \
	  echo "selftest missing parasitics: MISSED"; status=1; \
	else \
	  echo "selftest missing parasitics: caught"; \
	fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Two abutted engines
# ----------------------------------------------------------------------------

TIMING_PAIR_NETLIST ?= $(TIMING_OUT)/pair/rast_pair.v
export TIMING_PAIR_NETLIST

.PHONY: check-pair-timing check-pair-selftest

# Setup at SS and hold at FF across the stream's abutment
check-pair-timing:
	@mkdir -p $(dir $(TIMING_PAIR_NETLIST))
	python3 flow/checks/pair_netlist.py --netlist $(TIMING_ENGINE_NETLIST) --out $(TIMING_PAIR_NETLIST)
	@status=0; \
	for corner in SS FF; do \
	  TIMING_CORNER=$$corner $(TIMING_RUN) $(TIMING_OUT)/pair_timing_$$corner.rpt \
	    $(TIMING_STA) flow/checks/pair_timing.tcl || status=1; \
	done; \
	exit $$status

# The east engine clocked through twenty buffers must fail hold across the
# abutment at FF, on a path from the west engine into the east one
check-pair-selftest:
	@mkdir -p $(TIMING_SELFTEST)
	python3 flow/checks/pair_netlist.py --netlist $(TIMING_ENGINE_NETLIST) --late-east 20 \
	  --out $(TIMING_SELFTEST)/rast_pair_late_east.v
	@if TIMING_PAIR_NETLIST=$(TIMING_SELFTEST)/rast_pair_late_east.v TIMING_CORNER=FF \
	    $(TIMING_RUN) $(TIMING_SELFTEST)/pair_timing.rpt $(TIMING_STA) flow/checks/pair_timing.tcl \
	  || ! grep -q '^FAIL.*hold across the abutment' $(TIMING_SELFTEST)/pair_timing.rpt \
	  || ! grep -q '^west to east, hold .* e1/' $(TIMING_SELFTEST)/pair_timing.rpt; then \
	  echo "selftest pair timing: MISSED the late east engine"; exit 1; \
	else \
	  echo "selftest pair timing: caught the late east engine"; \
	fi
