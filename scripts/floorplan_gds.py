import sys

import klayout.db as db

definition, layer_map, output = sys.argv[1:4]
lefs = sys.argv[4:]

# Macros stay LEF abstracts: their obstructions land on the map's LEFOBS purpose, their pins and
# the supply grid on the drawing layers.
options = db.LoadLayoutOptions()
options.lefdef_config.map_file = layer_map
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.dbu = 0.001
layout = db.Layout()
layout.read(definition, options)
layout.write(output)
print(f"{output}: {layout.top_cell().name}, {layout.layers()} layers")
