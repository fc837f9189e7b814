# Portsoy-RTR transport switch

SIGNOFF ?= signoff
CONFIG := signoff/transport_switch.toml

.PHONY: all test bench model signoff clean

all: flow

# Run what CI runs
test: bench ci-flow early floorplan-check

# Check the RTL and the testbench
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench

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
