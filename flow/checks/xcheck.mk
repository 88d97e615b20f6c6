# ============================================================================
# xcheck.mk : four-state power-up check of the tile and the engine
# ============================================================================

XCHECK_RTL ?= rtl
XCHECK_OUT ?= build/xcheck

.PHONY: check-xcheck check-xcheck-selftest

# No control bit unknown after reset, in Icarus from every flop unknown
check-xcheck:
	python3 tests/xcheck/xcheck.py --rtl $(XCHECK_RTL) --out $(XCHECK_OUT)

# The same check on copies of the RTL with a valid register's reset removed
check-xcheck-selftest:
	python3 tests/xcheck/xcheck.py --rtl $(XCHECK_RTL) --out $(XCHECK_OUT)/selftest --selftest
