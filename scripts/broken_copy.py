#!/usr/bin/env python3
import argparse
import re
import sys


# capacitance of the net at one pin (INSTANCE:PIN) times a factor
def spef_net(source, target, pin, factor):
    with open(source) as file:
        lines = file.readlines()
    names = {}
    in_map = False
    for line in lines:
        fields = line.split()
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and len(fields) == 2 and re.match(r"\*\d+$", fields[0]):
            names[fields[0]] = fields[1]
        elif in_map and fields:
            break

    def plain(name):
        instance, _, port = name.partition(":")
        return names.get(instance, instance).replace("\\", "") + (":" + port if port else "")

    # find the net whose connections name the pin
    start = None
    chosen = None
    for index, line in enumerate(lines):
        if line.startswith("*D_NET"):
            start = index
        elif line.startswith("*I ") and start is not None and plain(line.split()[1]) == pin:
            chosen = start
            break
    if chosen is None:
        sys.exit(f"no net of {source} reaches {pin}")

    output = lines[:chosen]
    header = lines[chosen].split()
    header[2] = f"{float(header[2]) * factor:g}"
    output.append(" ".join(header) + "\n")
    section = None
    index = chosen + 1
    while index < len(lines) and not lines[index].startswith("*END"):
        line = lines[index]
        if line.startswith("*"):
            section = line.split()[0]
        elif section == "*CAP" and line.split():
            fields = line.split()
            fields[-1] = f"{float(fields[-1]) * factor:g}"
            line = " ".join(fields) + "\n"
        output.append(line)
        index += 1
    output += lines[index:]
    with open(target, "w") as file:
        file.writelines(output)
    print(f"{target}: capacitance of the net at {pin} times {factor:g}")


# one instance's rows moved towards the other rail
def voltage(source, target, instance, delta):
    with open(source) as file:
        lines = file.readlines()
    header = lines[0].split(",")
    column = next(i for i, name in enumerate(header) if re.search("volt", name, re.IGNORECASE))
    changed = 0
    for index, line in enumerate(lines[1:], start=1):
        fields = line.rstrip("\n").split(",")
        if fields and fields[0].strip() == instance:
            value = float(fields[column])
            fields[column] = f"{value - delta if value > 0.35 else value + delta:.6f}"
            lines[index] = ",".join(fields) + "\n"
            changed += 1
    if not changed:
        sys.exit(f"no row of {instance} in {source}")
    with open(target, "w") as file:
        file.writelines(lines)
    print(f"{target}: {changed} rows of {instance} moved {delta} V towards the other rail")


# one placed component moved east
def move(source, target, instance, microns):
    with open(source) as file:
        text = file.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pattern = re.compile(r"(- %s \S+ \+ (?:FIXED|PLACED|FIRM) \( )(-?\d+)" % re.escape(instance))
    match = pattern.search(text)
    if not match:
        sys.exit(f"{instance} is not placed in {source}")
    shifted = int(match.group(2)) + round(microns * units)
    text = text[:match.start(2)] + str(shifted) + text[match.end(2):]
    with open(target, "w") as file:
        file.write(text)
    print(f"{target}: {instance} moved {microns} um east")


# first row made longer, which widens the core
def widen_row(source, target, factor):
    with open(source) as file:
        text = file.read()
    match = re.search(r"^ROW \S+ \S+ \S+ \S+ \S+ DO (\d+)", text, re.MULTILINE)
    if not match:
        sys.exit(f"no row in {source}")
    text = text[:match.start(1)] + str(int(match.group(1)) * factor) + text[match.end(1):]
    with open(target, "w") as file:
        file.write(text)
    print(f"{target}: first row {factor} times as long")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("spef-net")
    command.add_argument("source")
    command.add_argument("target")
    command.add_argument("pin")
    command.add_argument("factor", type=float)
    command = commands.add_parser("voltage")
    command.add_argument("source")
    command.add_argument("target")
    command.add_argument("instance")
    command.add_argument("delta", type=float)
    command = commands.add_parser("move")
    command.add_argument("source")
    command.add_argument("target")
    command.add_argument("instance")
    command.add_argument("microns", type=float)
    command = commands.add_parser("widen-row")
    command.add_argument("source")
    command.add_argument("target")
    command.add_argument("factor", type=int)
    arguments = vars(parser.parse_args())
    handler = {"spef-net": spef_net, "voltage": voltage, "move": move, "widen-row": widen_row}
    handler[arguments.pop("command")](**arguments)


if __name__ == "__main__":
    main()
