#!/usr/bin/env python3
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import UNIT_ORDER, InputError, Netlist, cell_kind, print_table, unit_of


def fail(message):
    print("gating: %s" % message, file=sys.stderr)
    sys.exit(1)


def bank_of(instance):
    register = instance.split("$")[0]
    register = re.sub(r"_clone\d+$", "", register)
    return re.sub(r"\[\d+\]", "", register)


def share(part, whole):
    return "%.1f%%" % (100.0 * part / whole) if whole else "-"


if len(sys.argv) != 2:
    fail("usage: gating.py NETLIST")
try:
    netlist = Netlist(sys.argv[1])

    # FLOPS AND THEIR GATES
    drivers = netlist.clock_drivers()
    counts = {}
    gates_used = set()
    copies = 0
    spares = {"flops": 0, "gated": 0}
    for instance, cell in netlist.cells.items():
        kind = cell_kind(cell)
        if kind == "latch":
            fail("latch %s (%s) is not handled" % (instance, cell))
        if kind != "flop":
            continue
        clock = netlist.net(instance, "CLK")
        if clock is None:
            fail("flop %s has no clock" % instance)
        path = netlist.clock_path(clock, drivers)[0]
        gate = next((stage for stage in path if cell_kind(netlist.cells[stage]) == "gate"), None)
        # Spare flops carry no function and are counted apart.
        if instance.startswith("spare_"):
            spares["flops"] += 1
            spares["gated"] += gate is not None
            continue
        unit = unit_of(instance) or "top level"
        for key in (("all", ""), ("unit", unit), ("bank", bank_of(instance))):
            entry = counts.setdefault(key, {"flops": 0, "gated": 0, "gates": set()})
            entry["flops"] += 1
            if gate is not None:
                entry["gated"] += 1
                entry["gates"].add(gate)
        if gate is not None:
            gates_used.add(gate)
        if re.search(r"_clone\d+$", instance):
            copies += 1
except InputError as error:
    fail(str(error))

if ("all", "") not in counts:
    fail("%s has no flops" % sys.argv[1])
gates = [instance for instance, cell in netlist.cells.items() if cell_kind(cell) == "gate"]
idle = len(gates) - len(gates_used)


def line(name, entry):
    return [name, entry["flops"], entry["gated"], entry["flops"] - entry["gated"],
            share(entry["gated"], entry["flops"]), len(entry["gates"])]


# OVERALL
total = counts[("all", "")]
print("netlist %s" % sys.argv[1])
print("%d of %d flops (%s) are behind %d clock gates, and %d clock gates drive no flop"
      % (total["gated"], total["flops"], share(total["gated"], total["flops"]), len(gates_used), idle))
print("%d of the flops are register copies (_clone), counted in the bank of their original" % copies)
print("%d spare flops (spare_) are counted apart, %d of them behind a gate" % (spares["flops"], spares["gated"]))
print()

# BY UNIT
headers = ["unit", "flops", "gated", "ungated", "gated share", "gates"]
print_table(headers, [line(unit, counts[("unit", unit)]) for unit in UNIT_ORDER if ("unit", unit) in counts]
            + [line("all", total)])
print()

# BY BANK
banks = sorted((key[1] for key in counts if key[0] == "bank"),
               key=lambda bank: (-(counts[("bank", bank)]["flops"] - counts[("bank", bank)]["gated"]), bank))
headers[0] = "bank"
print_table(headers, [line(bank, counts[("bank", bank)]) for bank in banks])
