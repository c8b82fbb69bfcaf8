# Layout picture from a DEF

import os

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["IMAGE_LEFS"].split()
options.lefdef_config.read_lef_with_def = False

print(f"layout_image: {os.environ['IMAGE_DEF']}")
view = pya.LayoutView()
view.load_layout(os.environ["IMAGE_DEF"], options, True)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE_PNG"], int(os.environ.get("IMAGE_WIDTH", "900")), int(os.environ.get("IMAGE_HEIGHT", "820")))
print(f"layout_image: wrote {os.environ['IMAGE_PNG']}")
