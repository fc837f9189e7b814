# Portsoy-RTR transport switch

SIGNOFF ?= signoff
CONFIG := signoff/transport_switch.toml

.PHONY: all test bench coverage mutants xcheck xcheck-case model signoff clean

all: flow

# Run what CI runs
test: bench xcheck xcheck-case ci-flow early floorplan-check

# Check the RTL and the testbench
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants

# Measure coverage of the RTL by the bench
coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out build/coverage

# Run the mutants against the bench (long)
mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out build/mutants

# Check that no control output is unknown after reset (Icarus)
xcheck:
	scripts/xcheck.sh

# Show that the reset check fails on an undriven control output
xcheck-case:
	! scripts/xcheck.sh tests/cases/xcheck_undriven_active.sv

# Check the protocol models (outside CI)
model:
	$(MAKE) -C model

include flow/flow.mk
include scripts/checks.mk

# Rebuild the block to GDS, sign it off, and run the project's own checks of the targets that sign-off leaves out
signoff: flow
	$(SIGNOFF) run $(CONFIG); status=$$?; $(MAKE) own-checks || status=1; exit $$status

clean:
	rm -rf build/flow build/signoff
