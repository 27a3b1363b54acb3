.DEFAULT_GOAL := help

SIGNOFF ?= signoff
JOBS    ?= 8

include flow/flow.mk
include tests/tests.mk
include scripts/checks.mk

help:
	@echo "make ci            what CI runs: bench, mutants, own tests, flow, early sign-off, checks, equivalence"
	@echo "make bench         sign-off's lock, design, bench and coverage checks at both levels"
	@echo "make mutants       sign-off's mutant check on the top's bench"
	@echo "make tests         the project's own simulations (engine counts, four-state reset)"
	@echo "make survivors     the design against each mutant survivor's patch, every LLR word compared"
	@echo "make place         both levels synthesized and placed"
	@echo "make route         both levels routed to GDS"
	@echo "make handoff       GDS, LEF, Liberty, netlists, SPEF and SDC of both levels in build/handoff"
	@echo "make signoff       every level rebuilt and signed off"

# FUNCTION
bench: rtl-1.4
	$(SIGNOFF) run signoff/nebo_mlse.toml --only lock,design,bench,coverage --out build/signoff/bench_nebo_mlse -j $(JOBS)
	$(SIGNOFF) run signoff/mlse_tile.toml --only lock,design,bench,coverage --out build/signoff/bench_mlse_tile -j $(JOBS)

# Placement, macros, supply grid and routing of the routed levels
layout-tile: final-tile
	$(SIGNOFF) run signoff/mlse_tile.toml --only placement,macros,grid,routing --out build/signoff/layout_mlse_tile -j $(JOBS)

layout-top: metal-eco-top-1.4
	$(SIGNOFF) run signoff/nebo_mlse.toml --only placement,macros,grid,routing --out build/signoff/layout_nebo_mlse -j $(JOBS)

mutants: rtl-1.4
	$(SIGNOFF) run signoff/nebo_mlse.toml --only mutants --out build/signoff/mutants_nebo_mlse -j $(JOBS)

# LAYOUT
place: place-tile place-top

route: final-tile final-top

early: early-tile early-top

checks: check-floorplan check-macros check-spares

equivalence: eq-tile eq-top

# CI
CI_STEPS := tools-check bench mutants test-e3 test-e5 test-xprop test-regfile-clocks final-tile final-top metal-eco-top-1.4 timing-tile-final timing-top-final \
	timing-metal-top layout-tile layout-top early-tile early-top checks eq-tile eq-top eq-top-1.4 scan-tile scan-top flat-timing

ci-steps:
	@echo $(CI_STEPS)

ci: $(CI_STEPS)

# HAND-OFF VIEWS
handoff: views-tile views-top modes-tile modes-top
	$(collect_handoff)

# SIGN-OFF
# The top's levels check reads the tile's report from its default folder.
# Every step runs even when one before it fails, so that one run reports on
# all of them. The target fails unless both levels say SIGNOFF PASS and every
# own check passes: an open item leaves the block not signed off.
verdict = $(PYTHON) -c "import json, sys; print(json.load(open(sys.argv[1]))['verdict'])" build/signoff/$(1)/report.json

# The released top is the routed base after its metal-only changes, judged
# against release 1.4's RTL.
signoff: views-tile final-top metal-eco-top-1.4 synth-top-1.4
	@failed=""; \
	$(SIGNOFF) run signoff/mlse_tile.toml -j $(JOBS) || failed="$$failed mlse_tile"; \
	$(SIGNOFF) run signoff/nebo_mlse.toml -j $(JOBS) || failed="$$failed nebo_mlse"; \
	for step in tests checks scan-tile scan-top flat-timing ir-spread; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	for level in mlse_tile nebo_mlse; do \
	  verdict=$$($(call verdict,$$level)) || verdict="not read"; \
	  echo "$$level: SIGNOFF $$verdict"; \
	  [ "$$verdict" = PASS ] || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "NOT SIGNED OFF:$$(echo $$failed | tr ' ' '\n' | sort -u | tr '\n' ' ')"; exit 1; fi; \
	echo "SIGNED OFF: both levels passed, and every own check"

.PHONY: help handoff bench layout-tile layout-top mutants place route early checks equivalence ci-steps ci signoff
