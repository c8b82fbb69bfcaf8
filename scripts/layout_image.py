# Layout picture from a DEF

import os
import sys

import pya

hidden = set(os.environ.get("IMAGE_HIDE", "").split())
blocks = set(os.environ.get("IMAGE_BLOCKS", "").split())
unoutlined = tuple(os.environ.get("IMAGE_UNOUTLINED", "").split())

# Read the cells' LEF geometry when blocks are to be framed, because the
# reader otherwise leaves every cell with a FOREIGN name empty. Obstructions
# are left out so that a block shows the top's wires over it.
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["IMAGE_LEFS"].split()
options.lefdef_config.read_lef_with_def = False
if blocks:
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.produce_obstructions = False

print(f"layout_image: {os.environ['IMAGE_DEF']}")
view = pya.LayoutView()
view.load_layout(os.environ["IMAGE_DEF"], options, True)
layout = view.cellview(0).layout()
top = layout.top_cell()

# Clear the outlines of physical-only cells, which would otherwise fill the
# rows solid at this scale and hide where the logic is placed
outline = layout.find_layer(pya.LayerInfo("OUTLINE"))
if unoutlined and outline is not None:
    for cell in layout.each_cell():
        if cell.name.startswith(unoutlined):
            cell.shapes(outline).clear()

# Frame and name each block instance, the name on a dark patch
if blocks:
    frame = layout.layer(pya.LayerInfo("FRAME"))
    backing = layout.layer(pya.LayerInfo("BACKING"))
    for instance in top.each_inst():
        if instance.cell.name not in blocks:
            continue
        name = str(instance.property(options.lefdef_config.instance_property_name))
        box = instance.bbox()
        top.shapes(frame).insert(box)
        label = pya.Text(name, pya.Trans(box.center()))
        label.size = box.height() // 10
        label.halign = pya.Text.HAlignCenter
        label.valign = pya.Text.VAlignCenter
        top.shapes(frame).insert(label)
        center = box.center()
        top.shapes(backing).insert(pya.Box(center.x - box.width() * 3 // 10, center.y - box.height() // 8,
                                           center.x + box.width() * 3 // 10, center.y + box.height() // 12))
        print(f"layout_image: frame {name} {instance.dbbox()}")
    if top.shapes(frame).is_empty():
        print(f"layout_image: no instance of {' '.join(sorted(blocks))}", file=sys.stderr)
        sys.exit(1)
    view.add_missing_layers()

    # Scale labels with the layout, which also drops the tiny pin names
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")

# Hide the layers asked for, with their pins and labels
found = set()
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    name = layout.get_info(node.layer_index()).name
    if name.split(".")[0] in hidden:
        node.visible = False
        found.add(name.split(".")[0])
        print(f"layout_image: hide {name}")
    if name == "FRAME":
        node.frame_color = 0xFFFFFF
        node.dither_pattern = 1
        node.width = 3
    if name == "BACKING":
        node.frame_color = 0x000000
        node.fill_color = 0x000000
        node.dither_pattern = 0
    layers.next()
if hidden - found:
    print(f"layout_image: no layer {' '.join(sorted(hidden - found))}", file=sys.stderr)
    sys.exit(1)

view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE_PNG"], int(os.environ.get("IMAGE_WIDTH", "900")), int(os.environ.get("IMAGE_HEIGHT", "820")))
print(f"layout_image: wrote {os.environ['IMAGE_PNG']}")
