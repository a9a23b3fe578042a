import re
import sys

# The routed slice's abstract cuts its obstructions into slivers between
# the pins at its edges, 24 nm from each pin. The slivers are wide metal to
# the router, which wants 72 nm beside them, so no pin could be reached. The
# top reads a copy in which each layer's obstruction is one rectangle over
# the slivers, which leaves every pin reachable from outside as before.
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
start = text.rindex('\n  OBS')
end = text.index('\n  END', start + 1)
lines = []
layer = None
boxes = []


def flush():
    if layer is not None and boxes:
        low_x = min(box[0] for box in boxes)
        low_y = min(box[1] for box in boxes)
        high_x = max(box[2] for box in boxes)
        high_y = max(box[3] for box in boxes)
        lines.append('    LAYER %s ;' % layer)
        lines.append('     RECT  %.3f %.3f %.3f %.3f ;' % (low_x, low_y, high_x, high_y))


for line in text[start:end].splitlines()[1:]:
    found = re.match(r'\s*LAYER (\S+) ;', line)
    if found:
        flush()
        layer = found.group(1)
        boxes = []
        continue
    found = re.match(r'\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;', line)
    if found:
        boxes.append([float(value) for value in found.groups()])
flush()
open(target, 'w').write(text[:start] + '\n  OBS\n' + '\n'.join(lines) + text[end:])
