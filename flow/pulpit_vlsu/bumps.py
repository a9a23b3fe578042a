import re
import sys

# Supply bumps of 16 um in rows across the die, VDD and VSS alternating along
# each row and from row to row. A bump feeds the M9 straps of its net under
# it, at the points where they cross that net's M8 straps. The rows stand
# about 50 um apart, as many as the die's height holds.
BUMP = 16.0
PITCH_X = 25.0
PITCH_Y = 50.0

text = open(sys.argv[1]).read()
dbu = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
die = [int(value) / dbu for value in re.search(r'DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)', text).groups()]
width, height = die[2], die[3]
special = text[text.index('SPECIALNETS'):text.index('END SPECIALNETS')]
straps = {}
for block in re.split(r'\n\s*- ', special)[1:]:
    net = block.split()[0]
    found = re.findall(r'(M8|M9) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)', block)
    straps[net] = {
        'M9': sorted({int(x) / dbu for layer, _, x, _, _, _ in found if layer == 'M9'}),
        'M8': sorted({int(y) / dbu for layer, _, _, y, _, _ in found if layer == 'M8'}),
    }

sources = {'VDD': [], 'VSS': []}
rows = max(1, round(height / PITCH_Y))
columns = int((width - BUMP) // PITCH_X) + 1
margin_x = (width - (columns - 1) * PITCH_X) / 2
step_y = height / rows
for row in range(rows):
    y = step_y * (row + 0.5)
    for column in range(columns):
        x = margin_x + column * PITCH_X
        net = 'VDD' if (row + column) % 2 == 0 else 'VSS'
        for strap_x in straps[net]['M9']:
            if abs(strap_x - x) > BUMP / 2:
                continue
            for strap_y in straps[net]['M8']:
                if abs(strap_y - y) <= BUMP / 2:
                    sources[net].append((strap_x, strap_y))

print('# %d bumps of %.0f um, %.0f um apart along %d rows, as flow/pulpit_vlsu/bumps.py places them'
      % (rows * columns, BUMP, PITCH_X, rows))
for net in ('VDD', 'VSS'):
    points = ', '.join('["M9", %.3f, %.3f]' % point for point in sources[net])
    print('sources.%s = [%s]' % (net, points))
