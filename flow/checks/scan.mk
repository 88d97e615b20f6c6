# ============================================================================
# scan.mk : scan shift simulation of the routed netlists
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow

SCAN_FLUSH          := python3 tests/scan/scan_flush.py
SCAN_CHECKS         := build/checks
SCAN_MACRO_MODELS   := $(addprefix --macro-model ,$(wildcard rtl/macro_models/*.v))

SCAN_TILE_NETLIST   ?= build/rast_tile/6_final.v
SCAN_TILE_CHAINS    ?= build/rast_tile/5_1_scan_chains.rpt
SCAN_ENGINE_NETLIST ?= build/rast_engine/6_final.v
SCAN_ENGINE_CHAINS  ?= build/rast_engine/5_2_scan_chains.rpt

.PHONY: check-scan-flush-tile check-scan-flush-engine check-scan-selftest

# ----------------------------------------------------------------------------
# Tile and engine
# ----------------------------------------------------------------------------

check-scan-flush-tile:
	$(SCAN_FLUSH) --top rast_tile \
	  --netlist $(SCAN_TILE_NETLIST) \
	  --chains rast_tile=$(SCAN_TILE_CHAINS) \
	  --work $(SCAN_CHECKS)/scan_flush_tile

# Chains 0 to 15 run through the tiles, which the tile's netlist defines
check-scan-flush-engine:
	$(SCAN_FLUSH) --top rast_engine \
	  --netlist $(SCAN_ENGINE_NETLIST) \
	  --netlist $(SCAN_TILE_NETLIST) \
	  --chains rast_engine=$(SCAN_ENGINE_CHAINS) \
	  --chains rast_tile=$(SCAN_TILE_CHAINS) \
	  $(SCAN_MACRO_MODELS) \
	  --work $(SCAN_CHECKS)/scan_flush_engine

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# Each broken copy of the tile must fail on the broken chain alone: a moved
# scan input is found by the netlist against the chain report, a scan
# enable tied low by the simulation and by the trace of the enables. A scan
# input that also reaches a flop's data pin must fail the trace of the scan
# inputs, which the functional mode's setup exception rests on. The chain
# description of the hand-off must not be written from the netlist with the
# moved scan input.
SCAN_SELFTEST := $(SCAN_CHECKS)/scan_selftest

define scan_selftest_case
	python3 tests/scan/break_netlist.py --netlist $(SCAN_TILE_NETLIST) --chains $(SCAN_TILE_CHAINS) \
	  --chain $(2) --fault $(1) --out $(SCAN_SELFTEST)/$(1).v
	! $(SCAN_FLUSH) --top rast_tile --netlist $(SCAN_SELFTEST)/$(1).v \
	  --chains rast_tile=$(SCAN_TILE_CHAINS) --work $(SCAN_SELFTEST)/$(1)
	grep -Eq '^ +$(2) .* FAIL$$' $(SCAN_SELFTEST)/$(1)/scan_flush.rpt
	grep -Eq '^ +$(3) .* pass$$' $(SCAN_SELFTEST)/$(1)/scan_flush.rpt
endef

check-scan-selftest:
	rm -rf $(SCAN_SELFTEST)
	mkdir -p $(SCAN_SELFTEST)
	$(call scan_selftest_case,moved-scan-input,0,1)
	$(call scan_selftest_case,scan-enable-low,1,0)
	python3 tests/scan/break_netlist.py --netlist $(SCAN_TILE_NETLIST) --chains $(SCAN_TILE_CHAINS) \
	  --chain 0 --fault scan-input-to-data --out $(SCAN_SELFTEST)/scan-input-to-data.v
	! $(SCAN_FLUSH) --top rast_tile --netlist $(SCAN_SELFTEST)/scan-input-to-data.v \
	  --chains rast_tile=$(SCAN_TILE_CHAINS) --work $(SCAN_SELFTEST)/scan-input-to-data
	grep -Eq '^FAIL  rast_tile scan_in\[0\]: reaches SDFH\w+ \S+ pin D$$' $(SCAN_SELFTEST)/scan-input-to-data/scan_flush.rpt
	! $(SCAN_FLUSH) --top rast_tile --netlist $(SCAN_SELFTEST)/moved-scan-input.v \
	  --chains rast_tile=$(SCAN_TILE_CHAINS) --work $(SCAN_SELFTEST)/describe-moved \
	  --describe $(SCAN_SELFTEST)/describe-moved/chains.txt --describe-only
	test ! -e $(SCAN_SELFTEST)/describe-moved/chains.txt
	grep -Eq '^Scan description rast_tile: FAIL' $(SCAN_SELFTEST)/describe-moved/scan_flush.rpt
	@echo "Scan flush self-test: PASS (each broken netlist failed for its own fault)"
