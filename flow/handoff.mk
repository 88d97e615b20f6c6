# ============================================================================
# handoff.mk : hand-off views of each level for chip integration
# ============================================================================

ifndef DESIGN

# Both levels, or one, e.g. make rast_engine-handoff
handoff: $(addsuffix -handoff,$(DESIGNS))

$(addsuffix -handoff,$(DESIGNS)):
	@$(MAKE) --no-print-directory DESIGN=$(patsubst %-handoff,%,$@) handoff

else

# The hand-off takes what the final stage and the final views have written
# and rebuilds none of it: a level whose ECO could not end is filled from
# its routed database by hand (DESIGN_FINAL_SOURCE, see backend.mk), and a
# dependency here would start its ECO again. A missing or older input stops
# the target instead.
HANDOFF        := $(BUILD)/handoff
HANDOFF_NEW    := $(BUILD)/handoff.partial
HANDOFF_INPUTS  = $(BUILD)/6_final.gds $(BUILD)/6_final.v $(BUILD)/6_final.spef $(FINAL_VIEWS)
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

# Modes, their SDC files and their variables, as the sign-off reads them
TOML      = python3 -c 'import sys, tomllib; c = tomllib.load(open("$(SIGNOFF_CONFIG)", "rb")); print(eval(sys.argv[1]))'
mode_sdc  = $(shell $(TOML) '" ".join(f for m in c["mode"] if m["name"] == "$(1)" for f in m["sdc"])')
mode_vars = $(shell $(TOML) '" ".join(f"{k}={v}" for m in c["mode"] if m["name"] == "$(1)" for k, v in m.get("vars", {}).items()) or "none"')

ifneq ($(filter handoff,$(MAKECMDGOALS)),)
HANDOFF_MODES  := $(shell $(TOML) '" ".join(m["name"] for m in c["mode"])')
HANDOFF_COMMIT := $(shell git rev-parse --verify HEAD 2>/dev/null)
HANDOFF_STATE  := $(shell status=$$(git status --porcelain 2>/dev/null) && { test -z "$$status" && echo clean || echo dirty; })
endif

# Each mode's committed constraints at each corner, behind a header that
# names the mode. They carry the outside budgets against the register
# nearest the mean clock arrival, which the sign-off's SDC helper finds in
# its session; flow/handoff_sdc.tcl names the register that the helper
# chose on the final layout at the corner in place of the helper, and a
# second session reads the written file alone and must give every port the
# same slacks.
HANDOFF_STA := sta -no_init -no_splash -threads $(THREADS) -exit

define handoff_sdc
	@sdc="$(call mode_sdc,$(1))"; \
	test -n "$$sdc" || { echo "$(DESIGN): mode $(1) names no SDC in $(SIGNOFF_CONFIG)"; exit 1; }; \
	for file in $$sdc; do \
	  test -s $$file || { echo "$(DESIGN): $$file of mode $(1) is missing"; exit 1; }; \
	done; \
	test "$(call mode_vars,$(1))" = none || { echo "$(DESIGN): mode $(1) has variables, which flow/handoff_sdc.tcl does not set"; exit 1; }
	$(foreach corner,slow typical fast,$(call handoff_sdc_corner,$(1),$(corner)))

endef

# The header's lines, separated by |
handoff_header = \# $(DESIGN), mode $(1), corner $(2), from $(call mode_sdc,$(1)) as the sign-off reads it|\# Commit $(HANDOFF_COMMIT) ($(HANDOFF_STATE)); mode variables: none|\# Leave ::timing_view unset, which would drop the clock driver and the loads.|

define handoff_sdc_corner
	$(call run,env HANDOFF_STEP=write HANDOFF_LEVEL=$(TOP) HANDOFF_CORNER=$(2) HANDOFF_MODE=$(1) \
	  HANDOFF_SDC="$(call mode_sdc,$(1))" HANDOFF_MACRO_LIBS="$(MACRO_LIBS_FINAL_$(2))" \
	  HANDOFF_NETLIST=$(BUILD)/6_final.v HANDOFF_SPEF=$(BUILD)/6_final.spef \
	  HANDOFF_OUT=$(HANDOFF_NEW)/$(DESIGN)_$(1)_$(2).sdc HANDOFF_SLACKS=$(BUILD)/handoff_sdc_$(1)_$(2).slacks \
	  HANDOFF_HEADER="$(call handoff_header,$(1),$(2))" \
	  $(HANDOFF_STA) flow/handoff_sdc.tcl,handoff_sdc_$(1)_$(2))
	$(call run,env HANDOFF_STEP=compare HANDOFF_LEVEL=$(TOP) HANDOFF_CORNER=$(2) HANDOFF_MODE=$(1) \
	  HANDOFF_SDC="$(call mode_sdc,$(1))" HANDOFF_MACRO_LIBS="$(MACRO_LIBS_FINAL_$(2))" \
	  HANDOFF_NETLIST=$(BUILD)/6_final.v HANDOFF_SPEF=$(BUILD)/6_final.spef \
	  HANDOFF_OUT=$(HANDOFF_NEW)/$(DESIGN)_$(1)_$(2).sdc HANDOFF_SLACKS=$(BUILD)/handoff_sdc_$(1)_$(2).slacks \
	  HANDOFF_HEADER=none $(HANDOFF_STA) flow/handoff_sdc.tcl,handoff_sdc_$(1)_$(2)_alone)

endef

# The chains of a level run through its black boxes, whose final netlists
# define them; the macros' models give only their pin directions
HANDOFF_SCAN = python3 tests/scan/scan_flush.py --top $(TOP) \
  $(addprefix --netlist ,$(BUILD)/6_final.v $(BLACKBOXES:%=build/%/6_final.v)) \
  $(addprefix --macro-model ,$(MACRO_MODELS)) --work $(BUILD)/handoff_scan

handoff:
	@test -n "$(HANDOFF_COMMIT)" || { echo "$(DESIGN): no git commit for the manifest"; exit 1; }
	@test -n "$(HANDOFF_STATE)" || { echo "$(DESIGN): git status failed"; exit 1; }
	@test -n "$(HANDOFF_MODES)" || { echo "$(DESIGN): no mode read from $(SIGNOFF_CONFIG)"; exit 1; }
	@test -s $(BUILD)/6_final.odb || { echo "$(DESIGN): $(BUILD)/6_final.odb is missing (make $(DESIGN)-final)"; exit 1; }
	@test -s $(BUILD)/6_final.hash || { echo "$(DESIGN): $(BUILD)/6_final.hash is missing (make $(DESIGN)-final)"; exit 1; }
	@for file in $(HANDOFF_INPUTS); do \
	  if [ ! -s $$file ]; then echo "$(DESIGN): $$file is missing (make $(DESIGN)-final-views)"; exit 1; fi; \
	  if [ $$file -ot $(BUILD)/6_final.odb ]; then echo "$(DESIGN): $$file is older than 6_final.odb (make $(DESIGN)-final-views)"; exit 1; fi; \
	done
	@rm -rf $(HANDOFF_NEW)
	@mkdir -p $(HANDOFF_NEW)

# Layout, abstract and netlist as the final stage and views wrote them
	@cp $(BUILD)/6_final.gds $(HANDOFF_NEW)/$(DESIGN).gds
	@cp $(BUILD)/6_views/$(TOP).lef $(HANDOFF_NEW)/$(DESIGN).lef
	@cp $(BUILD)/6_final.v $(HANDOFF_NEW)/$(DESIGN).v
	$(call run,env HANDOFF_DATABASE=$(BUILD)/6_final.odb HANDOFF_NETLIST=$(HANDOFF_NEW)/$(DESIGN)_pg.v $(OPENROAD) flow/handoff.tcl,handoff_netlist)

# Scan chains as traced in the final netlist, with no shift simulated
	$(call run,$(HANDOFF_SCAN) --describe $(HANDOFF_NEW)/$(DESIGN)_scan_chains.txt --describe-only,handoff_scan)

# The platform has one OpenRCX rules file, rcx_patterns.rules, with one
# model, and the sign-off extracts every corner with that one set. The
# final stage's SPEF, which the Liberty views were written from, serves
# SS, TT and FF alike. The engine's holds its own nets; each tile's nets
# are in the tile's SPEF.
	@cp $(BUILD)/6_final.spef $(HANDOFF_NEW)/$(DESIGN).spef

# Liberty models, max and min, at each corner
	@for corner in SS TT FF; do \
	  cp $(BUILD)/6_views/$(TOP)_$$corner.lib $(HANDOFF_NEW)/$(DESIGN)_$$corner.lib || exit 1; \
	  cp $(BUILD)/6_views/$(TOP)_$${corner}_min.lib $(HANDOFF_NEW)/$(DESIGN)_$${corner}_min.lib || exit 1; \
	done

# Constraints by mode
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(mode)))

# Manifest, with the database that the final stage filled
	@source=$$(sed -n 2p $(BUILD)/6_final.hash | awk '{print $$2}'); \
	test -n "$$source" || { echo "$(DESIGN): no database named in $(BUILD)/6_final.hash"; exit 1; }; \
	{ printf '%-10s %s\n' design $(DESIGN); \
	  printf '%-10s %s %s\n' commit $(HANDOFF_COMMIT) $(HANDOFF_STATE); \
	  printf '%-10s %s\n' filled $$source; \
	  echo; \
	  printf '%-64s  %10s  %s\n' sha256 bytes path; \
	  for file in $$(ls $(HANDOFF_NEW) | sort); do \
	    printf '%-64s  %10d  %s\n' $$(sha256sum $(HANDOFF_NEW)/$$file | cut -d' ' -f1) $$(stat -c %s $(HANDOFF_NEW)/$$file) $(HANDOFF)/$$file; \
	  done; } > $(BUILD)/handoff.manifest
	@mv $(BUILD)/handoff.manifest $(HANDOFF_NEW)/MANIFEST

	@rm -rf $(HANDOFF)
	@mv $(HANDOFF_NEW) $(HANDOFF)
	@echo "$(DESIGN): hand-off in $(HANDOFF), commit $(HANDOFF_COMMIT) ($(HANDOFF_STATE))"

endif
