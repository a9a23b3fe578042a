import re
import sys

# A placement-stage view of the slice has an ideal clock inside and the
# whole register load on its clock pin. Until the routed slice writes its
# own views, the top is built on a copy that has the planned tree instead:
# every clock arc moved by the tree's latency and a small clock pin.
source, target, insertion, pin_load = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])

# The slice's own sign-off holds its lane, bank and scan inputs to the
# budgets chapter's figures, so no constraint of the stand-in asks more
# than those: setup the period less uncertainty and the input delay, hold
# the -min figure less the hold uncertainty, both from the slice's mean
# clock arrival. Hold inside the placed slice is not repaired yet, and the
# top would otherwise pad these paths for it.
period, uncertainty, hold_uncertainty = 937.0, 28.0, 10.0
budgets = [
    (r'(lane|scan_in)', 420.0, -40.0),
    (r'bank_', 515.0, -40.0),
]
text = open(source).read()

found = re.search(r'max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([^"]+)"\)', text)
if found and max(float(value) for value in found.group(1).split(',')) > 0:
    open(target, 'w').write(text)
    sys.exit(0)

shift = {
    'rising_edge': ('cell_rise', 'cell_fall', insertion),
    'falling_edge': ('cell_rise', 'cell_fall', insertion),
    'setup_rising': ('rise_constraint', 'fall_constraint', -insertion),
    'recovery_rising': ('rise_constraint', 'fall_constraint', -insertion),
    'hold_rising': ('rise_constraint', 'fall_constraint', insertion),
    'removal_rising': ('rise_constraint', 'fall_constraint', insertion),
    'min_clock_tree_path': ('cell_rise', 'cell_fall', insertion),
    'max_clock_tree_path': ('cell_rise', 'cell_fall', insertion),
}


def moved(match, amount):
    numbers = [float(value) + amount for value in match.group(1).split(',')]
    return '"' + ','.join('%.2f' % value for value in numbers) + '"'


def limited(match, kind, pin):
    for pattern, late, early in budgets:
        if re.match(pattern, pin):
            if kind.startswith('setup'):
                bound = period - uncertainty - late - insertion
            else:
                bound = early - hold_uncertainty + insertion
            numbers = [min(float(value), bound) for value in match.group(1).split(',')]
            return '"' + ','.join('%.2f' % value for value in numbers) + '"'
    return match.group(0)


out = []
timing_type = None
table = None
in_values = False
pin = None
for line in text.splitlines(keepends=True):
    stripped = line.strip()
    found = re.match(r'pin\("([^"]+)"\)', stripped)
    if found:
        pin = found.group(1)
    if stripped.startswith('timing()'):
        timing_type = None
    found = re.match(r'timing_type : (\w+);', stripped)
    if found:
        timing_type = found.group(1)
    found = re.match(r'(\w+)\(', stripped)
    if found and found.group(1) != 'values':
        table = found.group(1)
    if stripped.startswith('values('):
        in_values = timing_type in shift and table in shift[timing_type][:2]
    if in_values:
        line = re.sub(r'"([-0-9.,]+)"', lambda match: moved(match, shift[timing_type][2]), line)
        if timing_type in ('setup_rising', 'hold_rising'):
            line = re.sub(r'"([-0-9.,]+)"', lambda match: limited(match, timing_type, pin), line)
        if stripped.endswith(');'):
            in_values = False
    out.append(line)
text = ''.join(out)

# the clock pin presents the input of the slice's root buffer
clock_pin = re.search(r'pin\("clk"\) \{.*?max_transition', text, re.S)
block = clock_pin.group(0)
block = re.sub(r'(capacitance : )[0-9.]+;', r'\g<1>%.4f;' % pin_load, block)
block = re.sub(r'(capacitance_range \()[0-9., ]+\)', r'\g<1>%.4f, %.4f)' % (pin_load, pin_load), block)
text = text[:clock_pin.start()] + block + text[clock_pin.end():]
open(target, 'w').write(text)
