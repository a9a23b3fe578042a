#!/usr/bin/env python3
import csv
import os
import re
import statistics
import sys

# the drop analysis runs at the typical corner
SUPPLY_V = 0.70
# the top grid's share at the slice pins, within the top's 1.5%
LIMIT_PCT = 1.2
SLICE = re.compile(r"u_slice_(\d+)$")
SLICES = 8


def column(header, pattern):
    for index, name in enumerate(header):
        if re.search(pattern, name, re.IGNORECASE):
            return index
    return None


def read_net(path):
    with open(path, newline="") as file:
        rows = list(csv.reader(file))
    if not rows:
        raise ValueError("empty file")
    header = rows[0]
    instance = column(header, r"^\s*inst")
    voltage = column(header, r"volt")
    if instance is None or voltage is None:
        raise ValueError(f"no instance or voltage column in the header {header}")
    values = []
    pins = {}
    for row in rows[1:]:
        if len(row) <= max(instance, voltage):
            continue
        value = float(row[voltage])
        values.append(value)
        match = SLICE.match(row[instance].strip())
        if match:
            pins.setdefault(int(match.group(1)), []).append(value)
    if not values:
        raise ValueError("no voltage rows")
    return values, pins


def main(paths):
    failures = []
    worst = None
    if not paths:
        failures.append("no voltage file given")
    for path in paths:
        net = os.path.basename(path).split(".")[0]
        try:
            values, pins = read_net(path)
        except (OSError, ValueError) as error:
            failures.append(f"cannot read {path}: {error}")
            continue

        # a supply net sits near the supply and a ground net near 0
        power = statistics.median(values) > SUPPLY_V / 2
        missing = [index for index in range(SLICES) if index not in pins]
        if missing:
            failures.append(f"{net}: no pin of slice {', '.join(map(str, missing))} in {path}")
        # a pin that reads the supply exactly draws no current through the grid, so its figure proves nothing
        if pins and all(value == (SUPPLY_V if power else 0.0) for index in pins for value in pins[index]):
            failures.append(f"{net}: every slice pin reads exactly {SUPPLY_V if power else 0.0} V, "
                            "so the analysis drew no slice current")
        for index in sorted(pins):
            drops = [(SUPPLY_V - value) if power else value for value in pins[index]]
            drop = max(drops)
            percent = 100.0 * drop / SUPPLY_V
            print(f"  {net:4} u_slice_{index}  {1000 * drop:6.2f} mV  {percent:5.2f}%  ({len(drops)} pin nodes)")
            if worst is None or percent > worst[0]:
                worst = (percent, net, index)

    figure = "no figure"
    if worst is not None:
        figure = f"{worst[0]:.2f}% of {SUPPLY_V:.2f} V on {worst[1]} at u_slice_{worst[2]}"
        if worst[0] > LIMIT_PCT:
            failures.append(f"drop at the slice pins {figure}, limit {LIMIT_PCT}%")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL static IR drop at the slice pins: {figure}, limit {LIMIT_PCT}%")
        return 1
    print(f"PASS static IR drop at the slice pins: {figure}, limit {LIMIT_PCT}%")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
