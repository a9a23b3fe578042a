import re
import sys

# broken copies of a view, on which its check must fail
kind, source, target = sys.argv[1:4]

if kind == 'lef-without-pin':
    pin = sys.argv[4]
    text = open(source).read()
    block = re.compile(r'\n  PIN %s\n.*?\n  END %s\n' % (re.escape(pin), re.escape(pin)), re.S)
    text, count = block.subn('\n', text)
    if count != 1:
        sys.exit('no pin %s in %s' % (pin, source))
    open(target, 'w').write(text)

elif kind == 'gds-empty-slice':
    import klayout.db as db
    layout = db.Layout()
    layout.read(source)
    cell = layout.cell('vlsu_slice')
    cell.prune_subcells()
    cell.clear_shapes()
    layout.write(target)

else:
    sys.exit('unknown fault %s' % kind)
