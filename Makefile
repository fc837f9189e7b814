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

clean:
	rm -rf build/flow build/signoff
