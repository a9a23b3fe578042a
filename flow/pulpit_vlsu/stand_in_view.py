import re
import sys

# A placement-stage view of the slice has an ideal clock inside and the
# whole register load on its clock pin. Until the routed slice writes its
# own views, the top is built on a copy that has the planned tree instead:
# every clock arc moved by the tree's latency and a small clock pin.
source, target, insertion, pin_load = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
text = open(source).read()

if re.search(r'max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([1-9][0-9.]*)"\)', text):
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


out = []
timing_type = None
table = None
in_values = False
for line in text.splitlines(keepends=True):
    stripped = line.strip()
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
