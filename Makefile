# Portsoy-RTR transport switch

SIGNOFF ?= signoff
CONFIG := signoff/transport_switch.toml

.PHONY: all test flavours flavours-case bench coverage mutants mutant-proofs xcheck xcheck-case lib-names lib-names-case model signoff clean

all: flow

# Run what CI runs
test: route-memory-case lib-names lib-names-case cell-lists-check cell-lists-check-case flavours flavours-case bench mutant-proofs xcheck xcheck-case ci-flow early floorplan-check \
	eco-bench eco-bench-case eco-regport-crossing eco-regport-crossing-case eco-xcheck eco-ci-flow

# Check the RTL and the testbench
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants

# Measure coverage of the RTL by the bench
coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out build/coverage

# Run the mutants against the bench (long)
mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out build/mutants

# Prove the mutants that the bench can't catch equivalent, and fail the cases that change an output
mutant-proofs:
	scripts/mutant_proof.sh

# Check that no control output is unknown after reset (Icarus)
xcheck:
	scripts/xcheck.sh

# Show that the reset check fails on an undriven control output
xcheck-case:
	! scripts/xcheck.sh tests/cases/xcheck_undriven_active.sv

# Check that the flow library names nothing of the block
lib-names:
	python3 scripts/check_lib_names.py --block $(FLOW_BLOCK) --setup flow/$(FLOW_BLOCK)/setup.tcl

# Show that the check fails on a library file that names the scan enable port
lib-names-case:
	! python3 scripts/check_lib_names.py --block $(FLOW_BLOCK) --setup flow/$(FLOW_BLOCK)/setup.tcl --library tests/cases/lib_names_block

# Check that the kit's flavours of each cell share one layout, which the ECO's flavour swaps need
FLAVOUR_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(1)_1x_220121a.lef
flavours:
	python3 scripts/check_flavours.py --lvt $(call FLAVOUR_LEF,L) --rvt $(call FLAVOUR_LEF,R) --slvt $(call FLAVOUR_LEF,SL)

# Show that the check fails when one flavour's pin differs
flavours-case:
	@mkdir -p build/cases && sed -f tests/cases/flavour_lef_pin_moved.sed $(call FLAVOUR_LEF,R) > build/cases/flavour_pin_moved.lef
	! python3 scripts/check_flavours.py --lvt $(call FLAVOUR_LEF,L) --rvt build/cases/flavour_pin_moved.lef --slvt $(call FLAVOUR_LEF,SL)

# Check the protocol models (outside CI)
model:
	$(MAKE) -C model

# Block settings of the flow
FLOW_BLOCK := transport_switch
FLOW_SDC := constraints/func.sdc constraints/shift.sdc
FLOW_EMPTY_CELLS := fakeram7_.*

include flow/flow.mk
include scripts/checks.mk
# The ECO's targets, which the ECO tree itself does not carry
-include eco/eco.mk

# Rebuild the block to GDS and its views, sign it off at the release bars (nothing may be open),
# and run the project's own checks and the views' checks
# Build the views beside the own checks, since neither reads the other, and keep going past a failure
# so that every miss shows in one run.
# The ECO of release 1.0 follows in its own tree, with its own configuration; the tree itself has no ECO.
signoff: flow
	status=0; \
	    $(MAKE) -j4 -k views own-checks || status=1; \
	    $(SIGNOFF) run $(CONFIG) --release || status=1; \
	    $(MAKE) views-check || status=1; \
	    $(if $(wildcard eco/eco.mk),$(MAKE) eco-signoff || status=1;) \
	    exit $$status

clean:
	rm -rf build/flow build/signoff
