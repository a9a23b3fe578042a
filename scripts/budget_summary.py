#!/usr/bin/env python3
import argparse
import re
import sys

SDC_DELAY = re.compile(r"set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{clk\}\] -(min|max) -add_delay "
                       r"\[get_ports \{([^}]+)\}\]$")
SDC_CASE = re.compile(r"set_case_analysis ([01]) \[get_ports \{([^}]+)\}\]$")
SDC_PERIOD = re.compile(r"create_clock -name clk -period ([\d.]+) \[get_ports \{clk\}\]$")
SDC_UNCERTAINTY = re.compile(r"set_clock_uncertainty -(setup|hold) ([\d.]+) (?:clk|\[get_clocks \{clk\}\])$")
SDC_IGNORED = ("#", "current_design", "set_load", "set_driving_cell", "set_timing_derate")

RING = re.compile(r"([ad]ring)_(outward|inward)_(in|out)$")
NEAR_EDGE = {("outward", "in"), ("inward", "out")}
CHECKS = ("late", "early")


def read_limits(path, problems):
    limits = {"ports": {}}
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        problems.append(f"cannot read the slice's budgets {path}: {error.strerror}")
        return None
    for line in lines:
        line = line.strip()
        if not line or line.startswith(SDC_IGNORED):
            continue
        match = SDC_DELAY.match(line)
        if match:
            _, value, side, names = match.groups()
            for name in names.split():
                limits["ports"].setdefault(name, {})[side] = float(value)
            continue
        match = SDC_CASE.match(line)
        if match:
            for name in match.group(2).split():
                limits["ports"].setdefault(name, {})["case"] = match.group(1)
            continue
        match = SDC_PERIOD.match(line)
        if match:
            limits["period"] = float(match.group(1))
            continue
        match = SDC_UNCERTAINTY.match(line)
        if match:
            limits[match.group(1)] = float(match.group(2))
            continue
        problems.append(f"{path}: unreadable line '{line}'")
    for key in ("period", "setup", "hold"):
        if key not in limits:
            problems.append(f"{path} sets no {key} figure for clk")
            return None
    return limits


def group_of(port, direction):
    base = port.split("[")[0]
    for interface in ("lane", "bank"):
        if base.startswith(interface + "_"):
            return f"{interface}_ {direction}s"
    ring = RING.match(base)
    if ring:
        edge = "near" if (ring.group(2), ring.group(3)) in NEAR_EDGE else "far"
        return f"{base} ({edge})"
    return base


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
    session = {"mode": header.group(1), "corner": header.group(2), "inputs": [], "references": {}, "clocks": {},
               "constraints": None, "pins": []}
    for line in lines[1:-1]:
        if line.startswith("# input "):
            session["inputs"].append(line[len("# input "):])
            continue
        fields = line.split("\t")
        if fields[0] == "reference" and len(fields) == 7:
            session["references"][fields[1]] = {"name": fields[2], "late": float(fields[3]),
                                                "early": float(fields[4]), "mean": float(fields[5])}
        elif fields[0] == "constraints" and len(fields) == 4:
            session["constraints"] = (fields[1], float(fields[2]), float(fields[3]))
        elif fields[0] == "clock" and len(fields) == 4 and "-" not in fields[2:]:
            session["clocks"][fields[1]] = {"late": float(fields[2]), "early": float(fields[3])}
        elif fields[0] in ("input", "output") and len(fields) == 8:
            direction, slice_name, port, points, value, late, early, outside = fields
            session["pins"].append({"direction": direction, "slice": slice_name, "port": port, "points": int(points),
                                    "value": value, "late": None if late == "-" else float(late),
                                    "early": None if early == "-" else float(early), "outside": outside})
        else:
            problems.append(f"{path}: unreadable line '{line}'")
    return session


NO_PATH = {"unlaunched": "no path launches it in this mode", "unsampled": "nothing samples it in this mode"}


# The margin of one check, positive when the slice keeps in the block at least the slack of its own sign-off. The
# slice's figures count from its reference register, late for -max and early for -min, and its own sign-off saw an
# ideal clock at its clock pin. In the block an input is captured on the early arrival at that pin and launched
# against the late one, so the spread between the two is taken off. An output is launched and counted from the
# same arrival at the pin, which cancels.
def judge(pin, check, budget, limits, reference, clock):
    if pin["value"] in ("0", "1"):
        return "tied", None, None
    if pin["value"] in NO_PATH:
        return pin["value"], None, None
    offered = pin[check]
    if offered is None:
        return "untimed", None, None
    spread = clock["late"] - clock["early"]
    if pin["direction"] == "input" and check == "late":
        limit = reference["late"] - spread + budget
        margin = limit - offered
    elif pin["direction"] == "input":
        limit = reference["early"] + spread + budget
        margin = offered - limit
    elif check == "late":
        limit = reference["late"] + limits["period"] - limits["setup"] - budget
        margin = offered - limit
    else:
        limit = reference["early"] + limits["hold"] - budget
        margin = limit - offered
    return "met" if margin >= 0 else "missed", limit, margin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limits", nargs="+", action="extend", required=True, metavar="MODE=SDC")
    parser.add_argument("--details", required=True)
    parser.add_argument("sessions", nargs="+")
    arguments = parser.parse_args()

    problems = []
    limits = {}
    for item in arguments.limits:
        mode, _, path = item.partition("=")
        limits[mode] = read_limits(path, problems)
    sessions = [s for s in (read_session(path, problems) for path in arguments.sessions) if s]

    worst = {}
    misses = {}
    untimed = {}
    counts = {}
    rows = []
    for session in sessions:
        mode, corner = session["mode"], session["corner"]
        if limits.get(mode) is None:
            problems.append(f"no budgets of the slice in {mode}")
            continue
        if "top" not in session["references"] or session["constraints"] is None:
            problems.append(f"{mode} {corner}: no reference register of the top")
        slices = sorted(name for name in session["references"] if name != "top")
        for name in slices:
            if name not in session["clocks"]:
                problems.append(f"{mode} {corner}: no clock arrives at {name}/clk")
        if len(slices) != 8:
            problems.append(f"{len(slices)} slice copies in {mode} at {corner}, expected 8")
        for name in slices:
            present = {pin["port"] for pin in session["pins"] if pin["slice"] == name}
            for port in sorted(set(limits[mode]["ports"]) - present):
                problems.append(f"{mode} {corner} {name}/{port}: budgeted pin not found in the top")
        for pin in session["pins"]:
            group = group_of(pin["port"], pin["direction"])
            place = (pin["slice"], pin["port"])
            entry = limits[mode]["ports"].get(pin["port"])
            if pin["value"] == "mixed" or pin["value"].endswith("drivers"):
                problems.append(f"{mode} {corner} {'/'.join(place)}: {pin['value']}")
                continue
            if entry is None:
                untimed.setdefault((mode, group, "no budget"), set()).add(place)
                continue
            if "case" in entry:
                if pin["value"] == entry["case"]:
                    untimed.setdefault((mode, group, f"held at {entry['case']}"), set()).add(place)
                else:
                    problems.append(f"{mode} {corner} {'/'.join(place)} is {pin['value']} at the slice's cells, "
                                    f"which assume {entry['case']}")
                continue
            if pin["points"] == 0:
                reason = "drives no cell inside" if pin["direction"] == "input" else "nothing at the top loads it"
                untimed.setdefault((mode, group, reason), set()).add(place)
                continue
            for check in CHECKS:
                budget = entry.get("max" if check == "late" else "min")
                if budget is None:
                    untimed.setdefault((mode, group, f"no -{'max' if check == 'late' else 'min'} budget"),
                                       set()).add(place)
                    continue
                if pin["slice"] not in session["clocks"]:
                    continue
                status, limit, margin = judge(pin, check, budget, limits[mode], session["references"][pin["slice"]],
                                              session["clocks"][pin["slice"]])
                if status == "tied":
                    untimed.setdefault((mode, group, f"tied to {pin['value']}"), set()).add(place)
                    break
                if status in NO_PATH:
                    untimed.setdefault((mode, group, NO_PATH[status]), set()).add(place)
                    break
                if status == "untimed":
                    what = "arrival" if pin["direction"] == "input" else "required time"
                    problems.append(f"{mode} {corner} {'/'.join(place)}: no {check} {what}")
                    continue
                counts.setdefault((mode, group, check), set()).add(pin["port"])
                cell = (mode, group, check, pin["slice"])
                if cell not in worst or margin < worst[cell][0]:
                    worst[cell] = (margin, corner, pin["port"])
                if status == "missed":
                    miss = misses.setdefault((mode, corner, group, check), [0, set(), None])
                    miss[0] += 1
                    miss[1].add(pin["slice"])
                    if miss[2] is None or margin < miss[2][0]:
                        miss[2] = (margin, f"{pin['slice']}/{pin['port']}")
                rows.append((mode, corner, pin["slice"], pin["port"], group, check, budget, limit, pin[check],
                             margin, status))

    with open(arguments.details, "w") as file:
        file.write("mode\tcorner\tslice\tpin\tgroup\tcheck\tbudget\tlimit\toffered\tmargin\tstatus\n")
        for row in rows:
            file.write("\t".join(f"{v:.2f}" if isinstance(v, float) else str(v) for v in row) + "\n")

    print("Slice pin budgets of pulpit_vlsu in all eight placements, timed flat across both levels")
    print()
    print("Inputs")
    for session in sessions:
        print(f"  {session['mode']} {session['corner']}:")
        for line in session["inputs"]:
            print(f"    {line}")
    for item in arguments.limits:
        print(f"  slice budgets {item}")

    print()
    print("Reference registers, the nearest to the mean of each level, and the slice clock pins: late and early")
    print("arrival in ps")
    names = sorted({name for session in sessions for name in session["references"] if name != "top"})
    for session in sessions:
        print(f"  {session['mode']} {session['corner']}")
        if session["constraints"]:
            name, late, early = session["constraints"]
            print(f"    {'constraints':12} {late:8.1f} {early:8.1f}  {name}")
        for level in ["top"] + names:
            reference = session["references"].get(level)
            if reference:
                print(f"    {level:12} {reference['late']:8.1f} {reference['early']:8.1f}  {reference['name']} "
                      f"(mean {reference['mean']:.1f})")
        for name in names:
            clock = session["clocks"].get(name)
            if clock:
                print(f"    {name + '/clk':12} {clock['late']:8.1f} {clock['early']:8.1f}")

    for mode in dict.fromkeys(s["mode"] for s in sessions):
        corners = ", ".join(s["corner"] for s in sessions if s["mode"] == mode)
        print()
        print(f"Worst margin in {mode} over {corners}, ps (pins checked in every copy)")
        print("  {:34}".format("pins, check") + "".join(f"{name.replace('u_slice_', 'slice '):>9}" for name in names))
        for group in sorted({key[1] for key in counts if key[0] == mode}):
            for check in CHECKS:
                if (mode, group, check) not in counts:
                    continue
                line = "  {:34}".format(f"{group}, {check} ({len(counts[(mode, group, check)])})")
                for name in names:
                    cell = worst.get((mode, group, check, name))
                    line += f"{cell[0]:>9.1f}" if cell else f"{'-':>9}"
                print(line)

    print()
    print("Pins without a timed budget, by mode")
    for (mode, group, reason), places in sorted(untimed.items()):
        copies = len({place[0] for place in places})
        print(f"  {mode:6} {group:30} {reason}: {len(places)} pins in {copies} copies")

    print()
    print("Misses, by mode, corner, pins and check")
    if not misses:
        print("  none")
    for (mode, corner, group, check), (number, copies, (margin, pin)) in sorted(misses.items()):
        print(f"FAIL {mode} {corner} {group}, {check}: {number} pins in {len(copies)} copies, "
              f"worst {margin:.1f} ps at {pin}")

    print()
    for problem in problems:
        print(f"FAIL {problem}")
    margins = [row[9] for row in rows]
    figure = f"worst margin {min(margins):.1f} ps" if margins else "no pin was timed"
    if problems or misses or not margins:
        print(f"FAIL slice pin budgets: {figure}")
        return 1
    print(f"PASS slice pin budgets: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
