# ECO of release 1.0
# The released files stay as they are. The ECO's patches are applied to a copy of them, the ECO tree, which
# builds, tests and signs off the mended block with its own configuration.

ECO_TREE := build/eco/tree
ECO_BENCH_TREE := build/eco/bench_tree
ECO_CONFIG := signoff/transport_switch_eco.toml
ECO_PATCHES := $(sort $(wildcard eco/patches/*.patch))
ECO_BENCH_PATCHES := $(filter eco/patches/%-bench.patch,$(ECO_PATCHES))
# Patch kinds: -rtl changes the design, -bench the testbench and its cases, -model the protocol models,
# -flow the flow that lays the mended block out
ECO_THREADS ?= 8

.PHONY: eco-model eco-tree eco-bench eco-bench-case eco-regport-crossing eco-regport-crossing-case eco-xcheck eco-ci-flow eco-flow eco-signoff

# Copy the released files and apply the patches
eco-tree:
	@scripts/eco_tree.sh $(ECO_TREE) $(ECO_PATCHES)

# Check the mended RTL with the mended bench: design, bench, coverage and mutants
eco-bench: eco-tree
	cd $(ECO_TREE) && $(SIGNOFF) run $(ECO_CONFIG) --only design,bench,coverage,mutants --out build/signoff/bench

# Show that the mended bench fails on the released RTL
eco-bench-case:
	@scripts/eco_tree.sh $(ECO_BENCH_TREE) $(ECO_BENCH_PATCHES)
	@cd $(ECO_BENCH_TREE) && $(SIGNOFF) run $(ECO_CONFIG) --only design,bench --out build/signoff/bench > build/bench_case.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|SIGNOFF)' build/bench_case.log; \
	    if [ $$status -eq 0 ]; then echo "eco-bench-case: the mended bench passed on the released RTL"; exit 1; fi; \
	    echo "eco-bench-case: the mended bench fails on the released RTL, as it must"

# Check the mended register port's crossings with wire skew and resets at any time (Icarus)
eco-regport-crossing: eco-tree
	cd $(ECO_TREE) && scripts/regport_crossing.sh

# Show that the same check fails on the released register port, on a crossing case and not on the build
eco-regport-crossing-case:
	@scripts/eco_tree.sh $(ECO_BENCH_TREE) $(ECO_BENCH_PATCHES)
	@cd $(ECO_BENCH_TREE) && scripts/regport_crossing.sh > build/regport_crossing_case.log 2>&1; \
	    status=$$?; grep -E '^regport_crossing: (PASS|FAIL)|CROSSING' build/regport_crossing_case.log; \
	    if [ $$status -eq 0 ] || ! grep -q 'cases failed' build/regport_crossing_case.log; then \
	        echo "eco-regport-crossing-case: the released register port was not caught"; exit 1; fi; \
	    echo "eco-regport-crossing-case: the released register port fails, as it must"

# Check the mended protocol models (outside CI, about five minutes)
eco-model: eco-tree
	$(MAKE) -C $(ECO_TREE) model

# Check that no control output of the mended block is unknown after reset
eco-xcheck: eco-tree
	cd $(ECO_TREE) && scripts/xcheck.sh

# The mended block through global placement, held to its constraints and floorplan
# A rule of the floorplan check that the ECO misses may stand open only while signoff/pending lists it as
# eco_floorplan_RULE with its figure.
ECO_FLOORPLAN_LOG := $(ECO_TREE)/build/flow/logs/check_floorplan.log
eco-ci-flow: eco-tree
	$(MAKE) -C $(ECO_TREE) ci-flow floorplan-check-case floorplan-check-chain-case
	cd $(ECO_TREE) && $(SIGNOFF) run $(ECO_CONFIG) --early build/flow/4_global_place.odb
	@rm -f $(ECO_FLOORPLAN_LOG)
	@if ! $(MAKE) -C $(ECO_TREE) floorplan-check; then \
	    [ -f $(ECO_FLOORPLAN_LOG) ] || { echo "eco-ci-flow: the floorplan check did not run"; exit 1; }; \
	    rules=$$(sed -n 's/^FAIL \([a-z_]*\):.*/\1/p' $(ECO_FLOORPLAN_LOG)); \
	    [ -n "$$rules" ] || { echo "eco-ci-flow: the floorplan check failed without a failing rule"; exit 1; }; \
	    for rule in $$rules; do \
	        grep -q "^eco_floorplan_$$rule " signoff/pending || { echo "eco-ci-flow: FAIL $$rule, not listed in signoff/pending"; exit 1; }; \
	        echo "eco-ci-flow: OPEN $$rule, listed in signoff/pending as eco_floorplan_$$rule"; \
	    done; \
	fi

# The mended block to GDS in the released floorplan
eco-flow: eco-tree
	$(MAKE) -C $(ECO_TREE) flow FLOW_THREADS=$(ECO_THREADS)

# Sign off the mended block, with the released floorplan database as the frozen start
eco-signoff: eco-tree $(FLOW_BUILD)/3_pdn.odb
	$(MAKE) -C $(ECO_TREE) signoff CONFIG=$(ECO_CONFIG) FLOW_THREADS=$(ECO_THREADS)
