# Final DEF to GDS, with the cells' own layouts merged in
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# The kit's layer file names its technology LEF relative to the flow's folder, so the LEFs are
# given here with full paths. Without them the routing vias are lost with only a warning.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"stream_gds: no cell {top} in {def_file}")
    sys.exit(1)

# We split the wires that KLayout joined back into one path per segment, because a joined path
# loses the half-width extension at its inner points, which the database draws. KLayout joins a
# wire ("Joining path" warning) when an end segment is shorter than half the width and the DEF
# gives that end no extension.
split_paths = 0
for layer_index in layout.layer_indexes():
    shapes = top_cell.shapes(layer_index)
    joined, segments = [], []
    for shape in shapes.each(pya.Shapes.SPaths):
        path = shape.path
        points = []
        for point in path.each_point():
            if not points or point != points[-1]:
                points.append(point)
        if len(points) < 3:
            continue
        half = path.width // 2
        for index in range(len(points) - 1):
            begin_extension = path.bgn_ext if index == 0 else half
            end_extension = path.end_ext if index == len(points) - 2 else half
            segment = pya.Path(points[index:index + 2], path.width, begin_extension, end_extension, path.round)
            segments.append((segment, shape.prop_id))
        joined.append(shape)

    for shape in joined:
        shapes.erase(shape)
    for segment, properties in segments:
        shapes.insert(segment, properties)
    split_paths += len(joined)
print(f"stream_gds: {split_paths} joined wires split into segments")

# Cell abstracts from the LEFs make way for the cells' layouts. Vias stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for stream in gds.split():
    layout.read(stream)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)

errors = 0
allowed = re.compile(empty_ok) if empty_ok else None
for cell in result.each_cell():
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"stream_gds: {cell.name} has no layout of its own and stays an empty cell")
        else:
            print(f"stream_gds: ERROR {cell.name} has no layout")
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"stream_gds: ERROR orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)
result.write(out)
print(f"stream_gds: wrote {out}")
