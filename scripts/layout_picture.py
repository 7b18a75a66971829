# Layout picture from a placed DEF

import sys

import klayout.db as db
import klayout.lay as lay

definition, picture, width, height = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
abstracts = sys.argv[5:]

# read cells and blocks by their LEF views, without the supply wiring
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = abstracts
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_obstructions = False

# draw the whole hierarchy
print(f"drawing {definition}")
view = lay.LayoutView()
view.load_layout(definition, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(picture, width, height)
print(f"wrote {picture}")
