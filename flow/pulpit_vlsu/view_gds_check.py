import sys

import klayout.db as db

block_path, slice_path = sys.argv[1], sys.argv[2]
lines = []


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout


# each cell below a top: its merged geometry and texts by layer, its shape count and its instances
def contents(layout, top):
    found = {}
    for index in [top.cell_index()] + list(top.called_cells()):
        cell = layout.cell(index)
        geometry = {}
        shapes = 0
        for layer in layout.layer_indexes():
            own = cell.shapes(layer)
            if own.size():
                info = layout.get_info(layer)
                texts = sorted({str(text) for text in db.Texts(own).each()})
                geometry['%d/%d' % (info.layer, info.datatype)] = (db.Region(own).merged(), texts)
                shapes += own.size()
        children = {}
        for instance in cell.each_inst():
            name = layout.cell(instance.cell_index).name
            children[name] = children.get(name, 0) + instance.size()
        found[cell.name] = (geometry, shapes, children)
    return found


def same(one, other):
    if one is None or other is None or one[2] != other[2] or set(one[0]) != set(other[0]):
        return False
    for layer, (region, texts) in one[0].items():
        other_region, other_texts = other[0][layer]
        if texts != other_texts or not (region ^ other_region).is_empty():
            return False
    return True


block = load(block_path)
slice_layout = load(slice_path)
top_names = [cell.name for cell in block.top_cells()]
if top_names != ['pulpit_vlsu']:
    sys.exit('FAIL block top cells: %s' % ' '.join(top_names))
top = block.top_cell()
slice_top = slice_layout.top_cell()

placements = sum(instance.size() for instance in top.each_inst()
                 if block.cell(instance.cell_index).name == 'vlsu_slice')
if placements != 8:
    lines.append('FAIL slice placements: %d, expected 8' % placements)
else:
    lines.append('pass slice placements: 8')

# the merged slice against the slice's own GDS, cell by cell
merged = block.cell('vlsu_slice')
if merged is None or slice_top.name != 'vlsu_slice':
    sys.exit('FAIL no vlsu_slice cell in %s or %s' % (block_path, slice_path))
merged_contents = contents(block, merged)
slice_contents = contents(slice_layout, slice_top)
different = sorted(name for name in set(merged_contents) | set(slice_contents)
                   if not same(merged_contents.get(name), slice_contents.get(name)))
if different:
    lines.append('FAIL slice contents: %d of %d cells differ from the slice GDS, first %s'
                 % (len(different), len(slice_contents), different[0]))
else:
    shapes = sum(entry[1] for entry in slice_contents.values())
    lines.append('pass slice contents: %d cells with the geometry of the slice GDS (%d shapes there)'
                 % (len(slice_contents), shapes))

# Library cells that both levels use hold each shape twice in the merged GDS, the top's copy and
# the slice's, which leaves their geometry unchanged.
doubled = [name for name in merged_contents if merged_contents[name][1] == 2 * slice_contents[name][1] > 0]
if doubled:
    lines.append('note: %d library cells hold each shape twice, as the merge adds the slice GDS\'s copy to the top\'s'
                 % len(doubled))
for name in sorted(set(merged_contents) & set(slice_contents)):
    if not any(entry[1] or entry[2] for entry in (merged_contents[name], slice_contents[name])):
        lines.append('note: %s has no shapes in either GDS' % name)

print('\n'.join(lines))
sys.exit(1 if any(line.startswith('FAIL') for line in lines) else 0)
