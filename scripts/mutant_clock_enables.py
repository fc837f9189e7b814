#!/usr/bin/env python3
# Gated clocks to clock enables

import json
import sys

FLOPS = {"$dff": "$dffe", "$dffe": "$dffe", "$adff": "$adffe", "$adffe": "$adffe",
         "$sdff": "$sdffce", "$sdffe": "$sdffce", "$sdffce": "$sdffce"}


def is_low(value):
    return int(str(value), 2) == 0 if isinstance(value, str) else value == 0


def main(source, target, top):
    with open(source) as handle:
        design = json.load(handle)
    module = design["modules"][top]
    cells = module["cells"]
    next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"]
                       if isinstance(bit, int))

    def new_bit(name):
        nonlocal next_bit
        bit = next_bit
        next_bit += 1
        module["netnames"][name] = {"hide_name": 1, "bits": [bit], "attributes": {}}
        return bit

    def add_gate(kind, name, a, b):
        out = new_bit(name + "_y")
        cells[name] = {"hide_name": 1, "type": kind, "attributes": {},
                       "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
                       "port_directions": {"A": "input", "B": "input", "Y": "output"},
                       "connections": {"A": [a], "B": [b], "Y": [out]}}
        return out

    # Collect the gates
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] != "clock_gate":
            continue
        pins = cell["connections"]
        enable = add_gate("$or", "gate_enable_%d" % len(gates), pins["enable"][0], pins["test_enable"][0])
        gates[pins["gated_clk"][0]] = (pins["clk"][0], enable)
        del cells[name]
    print("mutant_clock_enables: %d clock gates" % len(gates))

    # Move each gated flop onto the free clock with an enable
    # The ICG samples its enable while the clock is low, so a flop behind it loads in exactly the
    # cycles whose enable was high before the edge, as a flop with a clock enable does.
    moved = 0
    for name, cell in list(cells.items()):
        pins = cell["connections"]
        if "CLK" not in pins or pins["CLK"][0] not in gates:
            continue
        kind = cell["type"]
        if kind not in FLOPS:
            sys.exit("mutant_clock_enables: cell %s of type %s on a gated clock is not handled" % (name, kind))
        clock, enable = gates[pins["CLK"][0]]
        if is_low(cell["parameters"].get("CLK_POLARITY", 1)):
            sys.exit("mutant_clock_enables: cell %s takes the falling edge of a gated clock" % name)
        if "EN" in pins:
            own = pins["EN"][0]
            if is_low(cell["parameters"].get("EN_POLARITY", 1)):
                sys.exit("mutant_clock_enables: cell %s has a low-active enable" % name)
            enable = add_gate("$and", "gate_both_%d" % moved, own, enable)
        pins["CLK"] = [clock]
        pins["EN"] = [enable]
        cell["port_directions"]["EN"] = "input"
        cell["type"] = FLOPS[kind]
        cell["parameters"]["EN_POLARITY"] = "1"
        if cell["type"] == "$sdffce" and "SRST" not in pins:
            sys.exit("mutant_clock_enables: cell %s has no reset pin" % name)
        moved += 1
    print("mutant_clock_enables: %d flops moved onto their free clock" % moved)

    # Refuse any other use of a gated clock
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input" and any(bit in gates for bit in bits):
                sys.exit("mutant_clock_enables: %s.%s reads a gated clock" % (name, pin))

    with open(target, "w") as handle:
        json.dump(design, handle)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: mutant_clock_enables.py IN.json OUT.json TOP")
    main(*sys.argv[1:])
