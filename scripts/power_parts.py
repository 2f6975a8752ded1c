#!/usr/bin/env python3
# ==========================================================================
# power_parts.py
# Sign-off power grouped by part of the block
# ==========================================================================

import argparse
import collections
import pathlib
import re
import sys

CLOCK_RATE = 2.2e9
TOLERANCE_MW = 0.01
CLOCK_NAMES = re.compile(r"(^|/)(clkbuf|clkload|clock_)|_pad_")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
BUFFER = re.compile(r"^(BUF|INV|CKINV)")
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class Failure(Exception):
    pass


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(path.read_text().split("\n"), 1):
        if not line:
            continue

        # The file ends with the loop that applies the values
        if line.startswith("foreach {objects setter}"):
            break
        match = pattern.match(line)
        if not match:
            raise Failure(f"{path}:{number}: cannot parse '{line[:80]}'")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise Failure(f"no activity in {path}")
    return activity


def read_instances(path):
    lines = path.read_text().split("\n")
    if lines[0].split("\t") != COLUMNS:
        raise Failure(f"{path}: header is not {' '.join(COLUMNS)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        if not line:
            continue
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise Failure(f"{path}:{number}: {len(fields)} columns")
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError as error:
            raise Failure(f"{path}:{number}: {error}") from error
        if abs(internal + switching + leakage - total) > 1e-9 * max(1.0, abs(total)) + 1e-15:
            raise Failure(f"{path}:{number}: parts do not add up to total_w")
        rows.append((fields[0], fields[1], internal, switching, leakage, total))
    if not rows:
        raise Failure(f"no instances in {path}")
    return rows


def pin(activity, instance, name):
    key = instance.replace("/", ".") + "." + name
    if key not in activity:
        raise Failure(f"no activity for {key}")
    return activity[key]


def unit_of(instance):
    levels = instance.split("/")[:-1]
    return "/".join(levels[:2]) if levels else "(top)"


def classify(rows, activity):
    parts = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    macros = []
    outside = collections.Counter()
    inside_slow = 0
    gated_nets = set()
    buffers = []
    for instance, cell, internal, switching, leakage, total in rows:
        if cell.startswith("fakeram"):
            rate, duty = pin(activity, instance, "ce_in")
            macros.append((instance, cell, internal, switching, leakage, total, duty))
            part = ("macros", "")
        elif cell.startswith("ICG"):
            gated_nets.add(pin(activity, instance, "GCLK"))
            part = ("clock gates", "")
        # Tree cells of a gated clock carry its net name, slashes and all
        elif CLOCK_NAMES.search(instance):
            if not BUFFER.match(cell):
                raise Failure(f"clock network name on {cell} ({instance})")
            if pin(activity, instance, "A")[0] < CLOCK_RATE:
                inside_slow += 1
            part = ("clock network", "")
        elif SEQUENTIAL.match(cell):
            rate = pin(activity, instance, "CLK")[0]
            part = ("sequential", unit_of(instance), "gated" if rate < CLOCK_RATE else "ungated")
        else:
            if BUFFER.match(cell):
                buffers.append((cell, pin(activity, instance, "A")))
            part = ("combinational", "")
        for index, value in enumerate((internal, switching, leakage, total)):
            parts[part][index] += value
        parts[part][4] += 1

    # Buffers outside the name rule on a clock: full rate, or the exact
    # activity of a clock gate's output
    for cell, value in buffers:
        if value[0] >= CLOCK_RATE or value in gated_nets:
            outside[cell] += 1
    return parts, macros, outside, inside_slow


def mw(value):
    return f"{value * 1e3:9.3f}"


def report(parts, macros, outside, inside_slow, file_total):
    header = f"{'part':<44} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}"

    # Macros
    print("SRAM macros (mW)")
    print(f"{'instance':<48} {'ce_in':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}")
    for instance, cell, internal, switching, leakage, total, duty in sorted(macros):
        print(f"{instance:<48} {duty:7.4f} {mw(internal)} {mw(switching)} {mw(leakage)} {mw(total)}")

    # Sequential cells by unit
    print("\nSequential cells by unit (mW; gated: CLK pin under 2.2e9 toggles/s)")
    print(header.replace("part", "unit, clock"))
    for key in sorted(k for k in parts if k[0] == "sequential"):
        values = parts[key]
        label = f"{key[1]} {key[2]}"
        print(f"{label:<44} {values[4]:>7} {mw(values[0])} {mw(values[1])} {mw(values[2])} {mw(values[3])}")
    for state in ("gated", "ungated"):
        keys = [k for k in parts if k[0] == "sequential" and k[2] == state]
        cells = sum(parts[k][4] for k in keys)
        power = sum(parts[k][3] for k in keys)
        print(f"{'all ' + state:<44} {cells:>7} {'':>9} {'':>9} {'':>9} {mw(power)}"
              f"   {power / cells * 1e6 if cells else 0.0:.3f} uW a flop")

    # Parts
    print("\nParts (mW)")
    print(header)
    summed = 0.0
    for name in ("macros", "clock gates", "clock network", "sequential", "combinational"):
        keys = [k for k in parts if k[0] == name]
        values = [sum(parts[k][index] for k in keys) for index in range(5)]
        summed += values[3]
        print(f"{name:<44} {values[4]:>7} {mw(values[0])} {mw(values[1])} {mw(values[2])} {mw(values[3])}")
    print(f"{'sum of parts':<44} {'':>7} {'':>9} {'':>9} {'':>9} {mw(summed)}")
    print(f"{'file total':<44} {'':>7} {'':>9} {'':>9} {'':>9} {mw(file_total)}")

    # Clock network rule
    print(f"\nClock network rule: {inside_slow} named cells with input under 2.2e9 toggles/s (gated branches); "
          f"{sum(outside.values())} other buffers and inverters at clock rate or on a clock gate's output activity"
          + (": " + ", ".join(f"{cell} {count}" for cell, count in sorted(outside.items())) if outside else ""))

    # Macro clocks gated by their enables
    print("\nMacro clocks gated by ce_in (mW; internal power scaled by the ce_in duty)")
    print(f"{'instance':<48} {'ce_in':>7} {'internal':>9} {'total':>9} {'saved':>9}")
    saved = 0.0
    for instance, cell, internal, switching, leakage, total, duty in sorted(macros):
        gated = internal * duty + switching + leakage
        saved += total - gated
        print(f"{instance:<48} {duty:7.4f} {mw(internal * duty)} {mw(gated)} {mw(total - gated)}")
    macro_total = sum(row[5] for row in macros)
    print(f"{'macros':<44} {'':>7} {'':>9} {mw(macro_total - saved)} {mw(saved)}")
    print(f"{'block':<44} {'':>7} {'':>9} {mw(file_total - saved)} {mw(saved)}")

    if abs(summed - file_total) * 1e3 > TOLERANCE_MW:
        raise Failure(f"parts add up to {summed * 1e3:.3f} mW, the file to {file_total * 1e3:.3f} mW")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", type=pathlib.Path)
    parser.add_argument("activity", type=pathlib.Path)
    arguments = parser.parse_args()
    try:
        rows = read_instances(arguments.instances)
        activity = read_activity(arguments.activity)
        parts, macros, outside, inside_slow = classify(rows, activity)
        report(parts, macros, outside, inside_slow, sum(row[5] for row in rows))
    except (Failure, OSError) as error:
        print(f"POWER PARTS FAIL {error}")
        return 1
    print("\nPOWER PARTS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
