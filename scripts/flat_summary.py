#!/usr/bin/env python3
import re
import sys

COLUMNS = [
    ("func", "SS", "setup"),
    ("func", "SS", "hold"),
    ("func", "FF", "hold"),
    ("shift", "SS", "setup"),
    ("shift", "SS", "hold"),
    ("shift", "FF", "hold"),
]


def ring_order():
    hops = []
    for near, step in ((4, 1), (3, -1)):
        chain = [near + step * rank for rank in range(4)]
        hops.append(("spine", str(chain[0])))
        hops += [(str(a), str(b)) for a, b in zip(chain, chain[1:])]
        hops.append((str(chain[-1]), str(chain[-1])))
        back = chain[::-1]
        hops += [(str(a), str(b)) for a, b in zip(back, back[1:])]
        hops.append((str(chain[0]), "spine"))
    return hops


def unit(pin):
    match = re.match(r"u_slice_(\d+)/", pin)
    if match:
        return match.group(1), match.group(1)
    stop = re.match(r"\\?u_(spine\w*?)\.", pin)
    return "spine", stop.group(1) if stop else "spine"


def read_session(path, problems):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        problems.append(f"cannot read {path}: {error.strerror}")
        return None
    header = re.match(r"# mode (\w+), corner (\w+)", lines[0]) if lines else None
    if not header or lines[-1] != "# end":
        problems.append(f"{path} is incomplete, the timing session stopped early")
        return None
    rows = []
    for line in lines[2:-1]:
        fields = line.split("\t")
        if len(fields) != 8:
            problems.append(f"{path}: unreadable line '{line}'")
            continue
        rows.append(dict(zip(("kind", "launch", "capture", "check", "slack", "failing", "start", "end"), fields)))
    return header.group(1), header.group(2), rows


def main(paths):
    problems = []
    failures = []
    block = {}
    hops = {}
    names = {}
    annotations = []
    for path in paths:
        session = read_session(path, problems)
        if session is None:
            continue
        mode, corner, rows = session
        for row in rows:
            column = (mode, corner, row["check"])
            if row["kind"] == "parasitics":
                annotations.append(f"  {mode:6} {corner:6} {row['slack']:>10} {row['failing']:>10}")
                if row["slack"] != "0":
                    failures.append(f"{row['slack']} loaded nets without parasitics in {mode} at {corner}, "
                                    f"for example {row['start']}")
                if row["failing"] != "0":
                    failures.append(f"{row['failing']} drivers annotated in part in {mode} at {corner}, "
                                    "so part of their wiring is left out")
                continue
            if row["kind"] == "block":
                block[column] = row
                continue
            pair = (row["launch"], row["capture"])
            if row["slack"] == "none":
                hops.setdefault(pair, {})[column] = None
                if mode == "func":
                    failures.append(f"hop {pair[0]} -> {pair[1]}: no {row['check']} path in func at {corner}")
                continue
            launch, launch_name = unit(row["start"])
            capture, capture_name = unit(row["end"])
            if (launch, capture) != pair:
                failures.append(f"hop {pair[0]} -> {pair[1]}: worst path runs from {row['start']} to {row['end']}")
            if launch == "spine":
                names.setdefault(pair, [launch_name, capture_name])[0] = launch_name
            if capture == "spine":
                names.setdefault(pair, [launch_name, capture_name])[1] = capture_name
            hops.setdefault(pair, {})[column] = row

    present = [column for column in COLUMNS if column in block]
    missing = [column for column in COLUMNS if column not in block]
    for column in missing:
        problems.append("no session gave {} {} at {}".format(column[2], column[0], column[1]))

    print("Parasitics: loaded nets without any, and drivers annotated in part")
    print(f"  {'mode':6} {'corner':6} {'missing':>10} {'partial':>10}")
    for line in annotations:
        print(line)

    print()
    print("Whole block, flat")
    print(f"  {'mode':6} {'corner':6} {'check':6} {'slack ps':>10} {'failing':>8}  worst endpoint")
    for column in present:
        row = block[column]
        print(f"  {column[0]:6} {column[1]:6} {column[2]:6} {row['slack']:>10} {row['failing']:>8}  {row['end']}")
        if row["slack"] != "none" and float(row["slack"]) < 0:
            failures.append(f"block {column[2]} in {column[0]} at {column[1]}: {row['slack']} ps")

    print()
    print("Ring hops, worst slack in ps (failing endpoints)")
    heading = "  {:24}".format("launch -> capture")
    for mode, corner, check in present:
        heading += " {:>16}".format(f"{check} {mode} {corner}")
    print(heading)
    order = ring_order()
    for pair in order + sorted(set(hops) - set(order)):
        if pair not in hops:
            problems.append(f"hop {pair[0]} -> {pair[1]} was not timed")
            continue
        launch, capture = names.get(pair, pair)
        line = "  {:24}".format(f"{launch} -> {capture}" + (" (turn)" if launch == capture else ""))
        for column in present:
            row = hops[pair].get(column)
            if row is None:
                line += " {:>16}".format("none")
                continue
            line += " {:>16}".format(f"{row['slack']} ({row['failing']})")
            if float(row["slack"]) < 0:
                failures.append(f"hop {launch} -> {capture}: {column[2]} {row['slack']} ps in {column[0]} at {column[1]}")
        print(line)

    print()
    for problem in problems:
        print(f"FAIL {problem}")
    for failure in failures:
        print(f"FAIL {failure}")
    setup = [float(block[c]["slack"]) for c in present if c[2] == "setup" and block[c]["slack"] != "none"]
    hold = [float(block[c]["slack"]) for c in present if c[2] == "hold" and block[c]["slack"] != "none"]
    figure = "worst setup {}, worst hold {}".format(
        f"{min(setup):.2f} ps" if setup else "none", f"{min(hold):.2f} ps" if hold else "none")
    if problems or failures:
        print(f"FAIL flat timing: {figure}")
        return 1
    print(f"PASS flat timing: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
