import re
import sys

lef_path, def_path = sys.argv[1], sys.argv[2]


def nanometres(value):
    return round(float(value) * 1000)


# pins of the layout: name, layers and shapes in nm, from the placed ports of each pin
def read_def(path):
    units = None
    die = None
    pins = {}
    pin = None
    origin = (0, 0)
    port_shapes = []

    def close_port():
        for layer, box in port_shapes:
            x0, y0, x1, y1 = box
            pins[pin].add((layer, x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1]))

    with open(path) as text:
        section = None
        for line in text:
            if units is None:
                found = re.match(r'UNITS DISTANCE MICRONS (\d+)', line)
                if found:
                    units = int(found.group(1))
            if die is None:
                found = re.match(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', line)
                if found:
                    die = [int(value) for value in found.groups()]
            if line.startswith('PINS '):
                section = 'pins'
                continue
            if section != 'pins':
                continue
            if line.startswith('END PINS'):
                if pin is not None:
                    close_port()
                break
            found = re.match(r'\s*- (\S+) \+ NET', line)
            if found:
                if pin is not None:
                    close_port()
                pin = found.group(1)
                pins.setdefault(pin, set())
                port_shapes = []
                continue
            if re.match(r'\s*\+ PORT', line) and port_shapes:
                close_port()
                port_shapes = []
                continue
            found = re.match(r'\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', line)
            if found:
                port_shapes.append((found.group(1), [int(value) for value in found.groups()[1:]]))
                continue
            found = re.match(r'\s*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)', line)
            if found:
                if found.group(3) != 'N':
                    sys.exit('FAIL pin %s is placed %s, which this check does not turn' % (pin, found.group(3)))
                origin = (int(found.group(1)), int(found.group(2)))
    if units is None or die is None or not pins:
        sys.exit('FAIL %s: no units, die area or pins' % path)
    scale = 1000 / units
    die = [round(value * scale) for value in die]
    pins = {name: {(shape[0],) + tuple(round(value * scale) for value in shape[1:]) for shape in shapes}
            for name, shapes in pins.items()}
    return die, pins


def read_lef(path):
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as text:
        for line in text:
            found = re.match(r'\s*SIZE (\S+) BY (\S+) ;', line)
            if found:
                size = [nanometres(value) for value in found.groups()]
                continue
            found = re.match(r'\s*PIN (\S+)$', line.rstrip())
            if found:
                pin = found.group(1)
                pins[pin] = set()
                continue
            if pin is None:
                continue
            if re.match(r'\s*END %s$' % re.escape(pin), line.rstrip()):
                pin = None
                continue
            found = re.match(r'\s*LAYER (\S+) ;', line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r'\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;', line)
            if found:
                pins[pin].add((layer,) + tuple(nanometres(value) for value in found.groups()))
    if size is None or not pins:
        sys.exit('FAIL %s: no size or pins' % path)
    return size, pins


die, layout_pins = read_def(def_path)
size, view_pins = read_lef(lef_path)
lines = []

# outline
width, height = die[2] - die[0], die[3] - die[1]
if die[:2] != [0, 0] or size != [width, height]:
    lines.append('FAIL size: abstract %.3f x %.3f um, layout %.3f x %.3f um from (%.3f, %.3f)'
                    % (size[0] / 1000, size[1] / 1000, width / 1000, height / 1000, die[0] / 1000, die[1] / 1000))
else:
    lines.append('pass size: %.3f x %.3f um' % (width / 1000, height / 1000))

# pin names
missing = sorted(set(layout_pins) - set(view_pins))
extra = sorted(set(view_pins) - set(layout_pins))
if missing or extra:
    lines.append('FAIL pin count: abstract %d, layout %d; missing %s; extra %s'
                    % (len(view_pins), len(layout_pins), ' '.join(missing[:5]) or '-', ' '.join(extra[:5]) or '-'))
else:
    lines.append('pass pin count: %d' % len(view_pins))

# layers and shapes of every pin found in both
layers = {}
wrong_layers = []
wrong_shapes = []
for name in sorted(set(layout_pins) & set(view_pins)):
    layout_layers = {shape[0] for shape in layout_pins[name]}
    view_layers = {shape[0] for shape in view_pins[name]}
    for layer in layout_layers:
        layers[layer] = layers.get(layer, 0) + 1
    if layout_layers != view_layers:
        wrong_layers.append('%s (%s against %s)' % (name, ' '.join(sorted(view_layers)), ' '.join(sorted(layout_layers))))
    elif layout_pins[name] != view_pins[name]:
        wrong_shapes.append(name)
if wrong_layers:
    lines.append('FAIL pin layers: %d pins, first %s' % (len(wrong_layers), wrong_layers[0]))
else:
    lines.append('pass pin layers: %s' % ', '.join('%s %d pins' % item for item in sorted(layers.items())))
if wrong_shapes:
    lines.append('FAIL pin shapes: %d pins differ, first %s' % (len(wrong_shapes), wrong_shapes[0]))
else:
    lines.append('pass pin shapes: every shape at the same place and size')

print('\n'.join(lines))
sys.exit(1 if any(line.startswith('FAIL') for line in lines) else 0)
