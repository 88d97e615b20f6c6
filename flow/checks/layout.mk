# ============================================================================
# layout.mk : layout targets of the final databases
# ============================================================================

.PHONY: check-layout-tile check-layout-engine check-layout-selftest

LAYOUT_CHECK  := openroad -no_init -no_splash -exit -python flow/checks/layout.py
LAYOUT_TILE   := build/rast_tile/6_final.odb --placed build/rast_tile/4_place.odb \
                 --abstract build/rast_tile/6_views/rast_tile.lef --settings flow/rast_tile.mk
LAYOUT_ENGINE := build/rast_engine/6_final.odb --abstract build/rast_engine/6_views/rast_engine.lef

# Utilization, channels, pin offsets, SLVT share and free M7 tracks
check-layout-tile:
	$(LAYOUT_CHECK) $(LAYOUT_TILE)

check-layout-engine:
	$(LAYOUT_CHECK) $(LAYOUT_ENGINE)

# Broken copies of both levels, each of which must fail
check-layout-selftest:
	$(LAYOUT_CHECK) --selftest $(LAYOUT_TILE)
	$(LAYOUT_CHECK) --selftest $(LAYOUT_ENGINE)
