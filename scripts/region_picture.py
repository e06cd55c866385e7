# Region picture

import os
import sys

import pya

# Each tile shade covers usage below its limit in percent. A tile at exactly 100%
# is full, and one above it overflows.
TILE_STEPS = [(75.0, 0xfffbf5), (80.0, 0xfff0dc), (85.0, 0xffe0bd), (90.0, 0xfdca94),
              (95.0, 0xfbb06e), (100.0, 0xf7914d), (100.001, 0xe8603c), (float("inf"), 0xb2182b)]
KIND_COLOURS = {"hold": 0x2166ac, "rebuffer": 0x1b9e77, "wire": 0x66a61e, "fanout": 0x7570b3,
                "split": 0xe6ab02, "clone": 0xa6761d, "macro_antenna": 0x808080}
OTHER_COLOUR = 0x000000
MARKED_COLOUR = 0xd01c8b


def fail(message):
    print(f"region_picture: FAIL: {message}")
    sys.exit(1)


def read_table(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        rows = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in table if line.strip()]
    if not rows:
        fail(f"{path} has no rows")
    return rows


def add_layer(view, layout, layer_index, colour, fill, width):
    info = layout.get_info(layer_index)
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0 if fill else 1
    props.width = width
    view.insert_layer(view.end_layers(), props)


# Read the window and the tables
window_values = [float(value) for value in window.split()]
if len(window_values) != 4:
    fail(f"window '{window}' is not x0 y0 x1 y1 in um")
window_box = pya.DBox(*window_values)
if window_box.empty() or window_box.width() <= 0 or window_box.height() <= 0:
    fail(f"window '{window}' is empty")
cell_rows = [row for row in read_table(cells)
             if pya.DBox(float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"])).overlaps(window_box)]
tile_rows = [row for row in read_table(tiles)
             if pya.DBox(float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"])).overlaps(window_box)]
if not cell_rows:
    fail(f"no cells in the window {window}")
if not tile_rows:
    fail(f"no tiles in the window {window}")
marked_rows = [row for row in cell_rows if row["name"] == marked]
if not marked_rows:
    fail(f"{marked} is not in the window {window}")
print(f"region_picture: {len(cell_rows)} cells and {len(tile_rows)} tiles in the window {window}")

# Count the cells by kind
kinds = {}
for row in cell_rows:
    kinds[row["kind"]] = kinds.get(row["kind"], 0) + 1
for kind, count in sorted(kinds.items()):
    print(f"region_picture: {count} {kind} cells")

# Count the cells that the legalization moved or the repair resized
existing_rows = [row for row in cell_rows if row["kind"] == "existing"]
moved_rows = [row for row in existing_rows if float(row["moved"]) > 0]
moved_names = set(row["name"] for row in moved_rows)
resized_rows = [row for row in existing_rows if row["former_master"] != "-"]
moved_total = sum(float(row["moved"]) for row in moved_rows)
print(f"region_picture: {len(moved_rows)} existing cells moved ({moved_total:.1f} um in all), {len(resized_rows)} resized")
print(f"region_picture: {marked} moved {float(marked_rows[0]['moved']):.2f} um")

# Report the fullest tiles
highest = max(float(row["usage"]) for row in tile_rows)
fullest = [row for row in tile_rows if float(row["usage"]) == highest]
layers = sorted(set(row["layer"] for row in fullest))
print(f"region_picture: highest usage {highest:.1f}% in {len(fullest)} tiles ({', '.join(layers)})")
marked_box = pya.DBox(*[float(marked_rows[0][key]) for key in ("x0", "y0", "x1", "y1")])
for row in tile_rows:
    tile_box = pya.DBox(float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]))
    if tile_box.contains(marked_box.center()):
        print(f"region_picture: {marked} sits in tile {tile_box} at {float(row['usage']):.1f}% ({row['layer']})")

# Draw tiles, cells, new cells and the marked cell on layers of their own
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("region")
tile_layers = [layout.layer(1, step) for step in range(len(TILE_STEPS))]
outline_layer = layout.layer(2, 0)
moved_layer = layout.layer(2, 1)
kind_names = sorted(kind for kind in kinds if kind not in ("existing", "macro"))
kind_layers = {kind: layout.layer(3, index) for index, kind in enumerate(kind_names)}
marked_layer = layout.layer(4, 0)
for row in tile_rows:
    usage = float(row["usage"])
    step = next(index for index, (limit, _) in enumerate(TILE_STEPS) if usage < limit)
    box = pya.DBox(float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]))
    top.shapes(tile_layers[step]).insert(box)
for row in cell_rows:
    box = pya.DBox(float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]))
    top.shapes(moved_layer if row["name"] in moved_names else outline_layer).insert(box)
    if row["kind"] in kind_layers:
        top.shapes(kind_layers[row["kind"]]).insert(box)
top.shapes(marked_layer).insert(marked_box)
marked_ring = pya.DPolygon(marked_box.enlarged(4.0, 4.0))
marked_ring.insert_hole(marked_box.enlarged(3.2, 3.2))
top.shapes(marked_layer).insert(marked_ring)

# Set the colours, lowest layer first
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.clear_layers()
for step, (_, colour) in enumerate(TILE_STEPS):
    add_layer(view, layout, tile_layers[step], colour, True, 1)
for kind in kind_names:
    add_layer(view, layout, kind_layers[kind], KIND_COLOURS.get(kind, OTHER_COLOUR), True, 1)
add_layer(view, layout, outline_layer, 0x808080, False, 1)
add_layer(view, layout, moved_layer, 0x000000, False, 2)
add_layer(view, layout, marked_layer, MARKED_COLOUR, True, 3)

# Write the picture of the window
view.max_hier()
view.save_image_with_options(image, int(width), int(height), 0, 1, 0, window_box, False)
print(f"region_picture: {image}")
