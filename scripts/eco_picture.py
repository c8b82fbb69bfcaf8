# Picture of a metal-only ECO: used spares and rerouted nets over the layout

import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_windows import read_def, wire_points  # noqa: E402

# Read the layout with its cells' LEF geometry
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["IMAGE_LEFS"].split()
options.lefdef_config.read_lef_with_def = False
view = pya.LayoutView()
view.load_layout(os.environ["IMAGE_DEF"], options, True)
layout = view.cellview(0).layout()
top = layout.top_cell()
print(f"eco_picture: {os.environ['IMAGE_DEF']}")

# Find the nets whose routing differs from the start layout, and the spares
# whose outputs now drive a load
scale, _, components, after = read_def(os.environ["IMAGE_DEF"])
_, _, _, before = read_def(os.environ["IMAGE_START_DEF"])
rerouted = sorted(name for name in after if before.get(name) != after[name])
spares = os.environ["IMAGE_SPARES"].split()
print(f"eco_picture: {len(rerouted)} nets rerouted, {len(spares)} spares used")

# Draw the rerouted wires and a frame round each used spare on layers of
# their own
wires = layout.layer(pya.LayerInfo("ECO_NETS"))
frames = layout.layer(pya.LayerInfo("ECO_SPARES"))
dbu_per_def = 1.0 / scale / layout.dbu
for name in rerouted:
    for points in wire_points(after[name]):
        path = [pya.Point(int(x * dbu_per_def), int(y * dbu_per_def)) for x, y in points]
        if len(path) == 1:
            continue
        top.shapes(wires).insert(pya.Path(path, int(0.25 / layout.dbu)))
halo = int(1.0 / layout.dbu)
for spare in spares:
    if spare not in components:
        print(f"eco_picture: no placed spare {spare}", file=sys.stderr)
        sys.exit(1)
    x, y = components[spare]
    corner = pya.Point(int(x * dbu_per_def), int(y * dbu_per_def))
    top.shapes(frames).insert(pya.Box(corner.x - halo, corner.y - halo, corner.x + 2 * halo, corner.y + 2 * halo))
view.add_missing_layers()

# Dim the layout and show the change on top of it
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    name = layout.get_info(node.layer_index()).name
    if name == "ECO_NETS":
        node.fill_color = node.frame_color = 0xFF00FF
        node.dither_pattern = 0
    elif name == "ECO_SPARES":
        node.frame_color = 0x00FFFF
        node.fill_color = 0x00FFFF
        node.dither_pattern = 1
        node.width = 3
    elif name.split(".")[0] in ("M4", "M5", "M6", "M7", "V3", "V4", "V5", "V6"):
        node.visible = False
    layers.next()

view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE_PNG"], int(os.environ.get("IMAGE_WIDTH", "900")), int(os.environ.get("IMAGE_HEIGHT", "820")))
print(f"eco_picture: wrote {os.environ['IMAGE_PNG']}")
