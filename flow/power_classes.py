#!/usr/bin/env python3
# usage: power_classes.py INSTANCES_TSV DEF LIBERTY, with sign-off's power/instances.tsv,
# the final DEF it was run on and the standard cells' view at the power run's corner

import collections
import re
import sys

# cells that the flow inserts after the tree, by the names that it gives them
BALANCE = re.compile(r"(^|\.)(clock_balance|pair_balance)\d+$")
HOLD = re.compile(r"(^|\.)hold(_touch)?\d+$")
UNIT_GATE = re.compile(r"\.u_clock_gate\.u_cell$")
SPARE = re.compile(r"spare_")

ROWS = [
    ("memories", "memories"),
    ("flip-flops", "flip-flops and latches, functional"),
    ("spare flip-flops", "flip-flops, spare_*"),
    ("tree buffers", "clock-tree buffers"),
    ("unit gates", "clock gates, u_clock_gate copies"),
    ("bank gates", "clock gates, bank gates"),
    ("balance cells", "delay cells of the clock balance"),
    ("hold cells", "hold delay cells"),
    ("decap", "decap (leakage)"),
    ("logic", "other logic"),
]


def fail(message):
    sys.exit(f"power classes cannot run: {message}")


def read_liberty(path):
    kinds = {}
    outputs = collections.defaultdict(set)
    cell = pin = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell, pin = match.group(1), None
                kinds[cell] = "logic"
                continue
            if cell is None:
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
            elif re.match(r"\s*direction\s*:\s*\"?output", line) and pin:
                outputs[cell].add(pin)
            elif re.match(r"\s*(ff|latch)\s*\(", line):
                kinds[cell] = "register"
            elif "clock_gating_integrated_cell" in line:
                kinds[cell] = "gate"
            elif re.match(r"\s*is_decap_cell\s*:\s*true", line):
                kinds[cell] = "decap"
            elif re.match(r"\s*is_filler_cell\s*:\s*true", line):
                kinds[cell] = "fill"
    if not kinds:
        fail(f"no cells in {path}")
    return kinds, outputs


def clock_drivers(path, outputs):
    """Instances with an output pin on a clock net of the DEF."""
    with open(path) as handle:
        text = handle.read()
    components = {}
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        fail(f"no COMPONENTS in {path}")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", text[start:end], re.M):
        components[match.group(1).replace("\\", "")] = match.group(2)
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS")
    if start < 0 or end < 0:
        fail(f"no NETS in {path}")
    drivers = set()
    for statement in text[start:end].split(";"):
        if "+ USE CLOCK" not in statement:
            continue
        head = statement.split("+", 1)[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            instance = instance.replace("\\", "")
            if instance != "PIN" and pin in outputs.get(components.get(instance), ()):
                drivers.add(instance)
    return components, drivers


def classify(instance, cell, kinds, drivers):
    kind = kinds.get(cell)
    if kind is None:
        return "memories"
    if kind == "fill":
        return None
    if kind == "decap":
        return "decap"
    if kind == "gate":
        return "unit gates" if UNIT_GATE.search(instance) else "bank gates"
    if kind == "register":
        return "spare flip-flops" if SPARE.match(instance) else "flip-flops"
    if BALANCE.search(instance):
        return "balance cells"
    if HOLD.search(instance):
        return "hold cells"
    if instance in drivers:
        return "tree buffers"
    return "logic"


def main():
    if len(sys.argv) != 4:
        fail("usage: power_classes.py INSTANCES_TSV DEF LIBERTY")
    table, def_path, liberty = sys.argv[1:]
    try:
        kinds, outputs = read_liberty(liberty)
        components, drivers = clock_drivers(def_path, outputs)
        rows = open(table)
    except OSError as error:
        fail(error)

    power = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    total = [0.0, 0.0, 0.0, 0.0]
    missing = 0
    with rows:
        header = rows.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected columns {header}")
        for line in rows:
            fields = line.rstrip("\n").split("\t")
            instance, cell = fields[0].replace("\\", ""), fields[1]
            figures = [float(value) * 1e3 for value in fields[2:6]]
            if instance not in components:
                missing += 1
            total = [sum(pair) for pair in zip(total, figures)]
            name = classify(instance, cell, kinds, drivers)
            if name is None:
                continue
            entry = power[name]
            entry[0] += 1
            for index, value in enumerate(figures):
                entry[index + 1] += value
    if missing:
        fail(f"{missing} instances of the power run are not in {def_path}")

    print(f"{'class':36s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total mW':>9s}")
    for key, label in ROWS:
        count, internal, switching, leakage, whole = power.get(key, [0, 0.0, 0.0, 0.0, 0.0])
        digits = 4 if key == "decap" else 3
        print(f"{label:36s} {count:7d} {internal:9.{digits}f} {switching:9.{digits}f} {leakage:9.{digits}f} {whole:9.{digits}f}")
    classed = sum(entry[4] for entry in power.values())
    print(f"{'total':36s} {sum(entry[0] for entry in power.values()):7d} " + " ".join(f"{value:9.3f}" for value in total))
    if abs(classed - total[3]) > 1e-6:
        fail(f"the classes add up to {classed:.4f} mW against {total[3]:.4f} mW")


main()
