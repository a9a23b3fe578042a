#!/usr/bin/env python3
import argparse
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


INPUTS = {}
INPUT_NAMES = {
    "FLAT_TOP_NETLIST": "top netlist",
    "FLAT_SLICE_NETLIST": "slice netlist",
    "FLAT_TOP_SPEF": "top parasitics",
    "FLAT_SLICE_SPEF": "slice parasitics",
    "FLAT_SDC": "constraints",
}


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
    for line in lines[1:-1]:
        if line.startswith("# input "):
            name, _, value = line[len("# input "):].partition(" ")
            INPUTS.setdefault(name, {}).setdefault(value, []).append(f"{header.group(1)} {header.group(2)}")
            continue
        if line.startswith("kind\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 8:
            problems.append(f"{path}: unreadable line '{line}'")
            continue
        rows.append(dict(zip(("kind", "launch", "capture", "check", "slack", "failing", "start", "end"), fields)))
    return header.group(1), header.group(2), rows


def main(paths, report):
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

    tables = ["Parasitics: loaded nets without any, and drivers annotated in part",
              f"  {'mode':6} {'corner':6} {'missing':>10} {'partial':>10}"]
    tables += annotations

    tables += ["", "Whole block, flat",
               f"  {'mode':6} {'corner':6} {'check':6} {'slack ps':>10} {'failing':>8}  worst path"]
    for column in present:
        row = block[column]
        tables.append(f"  {column[0]:6} {column[1]:6} {column[2]:6} {row['slack']:>10} {row['failing']:>8}  "
                      f"{row['start']} -> {row['end']}")
        if row["slack"] != "none" and float(row["slack"]) < 0:
            failures.append(f"block {column[2]} in {column[0]} at {column[1]}: {row['slack']} ps")

    tables += ["", "Ring hops, worst slack in ps (failing endpoints)"]
    heading = "  {:24}".format("launch -> capture")
    for mode, corner, check in present:
        heading += " {:>16}".format(f"{check} {mode} {corner}")
    tables.append(heading)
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
        tables.append(line)

    verdicts = [f"FAIL {problem}" for problem in problems] + [f"FAIL {failure}" for failure in failures]
    timed = [c for c in present if block[c]["slack"] != "none"]
    setup = [c for c in timed if c[2] == "setup"]
    hold = [c for c in timed if c[2] == "hold"]
    worst_setup = min(setup, key=lambda c: float(block[c]["slack"]), default=None)
    worst_hold = min(hold, key=lambda c: float(block[c]["slack"]), default=None)
    figure = "worst setup {}, worst hold {}".format(
        f"{block[worst_setup]['slack']} ps" if worst_setup else "none",
        f"{block[worst_hold]['slack']} ps" if worst_hold else "none")
    verdict = 1 if problems or failures else 0
    verdicts.append(f"{'FAIL' if verdict else 'PASS'} flat timing: {figure}")

    print("\n".join(tables + [""] + verdicts))
    if report and not write_report(report, tables, verdicts, [worst_setup, worst_hold], paths):
        print(f"FAIL the report {report} lacks a worst path")
        return 1
    return verdict


# the worst path of one check in one session, as the session wrote it out
def path_listing(column, paths):
    mode, corner, check = column
    for path in paths:
        listing = re.sub(r"\.tsv$", ".paths", path)
        if listing == path or not path.endswith(f"{mode}_{corner}.tsv"):
            continue
        try:
            with open(listing) as file:
                text = file.read()
        except OSError as error:
            return None, f"cannot read {listing}: {error.strerror}"
        sections = re.split(r"^# (setup|hold)$", text, flags=re.MULTILINE)
        for name, body in zip(sections[1::2], sections[2::2]):
            if name == check and body.strip():
                return ["  " + line if line else "" for line in body.strip("\n").splitlines()], None
    return None, f"no path listing of {check} in {mode} at {corner}"


def write_report(target, tables, verdicts, worst, paths):
    lines = ["Flat timing of pulpit_vlsu across both levels", "",
             "Setup at SS and hold at SS and FF, in func and shift, with the extracted parasitics of both",
             "levels, 5% on-chip variation and 10% on the SRAM's typical view.", "", "Inputs"]
    for name, label in INPUT_NAMES.items():
        values = INPUTS.get(name, {})
        text = ", ".join(value + ("" if len(values) == 1 else f" ({', '.join(sessions)})")
                         for value, sessions in values.items())
        lines.append(f"  {label:17} {text or 'none'}")
    lines += ["", verdicts[-1], ""] + tables + [""]
    lines += verdicts[:-1] + ([""] if len(verdicts) > 1 else [])
    complete = True
    for column in worst:
        if column is None:
            continue
        mode, corner, check = column
        listing, problem = path_listing(column, paths)
        if problem:
            complete = False
            listing = [f"  FAIL {problem}"]
        lines += [f"Worst {check} path, {mode} at {corner}", ""] + listing + [""]
    with open(target, "w") as file:
        file.write("\n".join(lines).rstrip("\n") + "\n")
    return complete


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", help="hand-off report to write")
    parser.add_argument("sessions", nargs="+")
    arguments = parser.parse_args()
    sys.exit(main(arguments.sessions, arguments.report))
