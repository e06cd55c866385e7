# Layout picture

import pya

# Read the DEF with the technology, cell and macro LEFs
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1000/0)"
config.produce_labels = False
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()

# Show cell outlines and the chosen layers only
palette = {"OUTLINE": 0x404040, "Metal2": 0x40a040, "Metal3": 0xc04040, "Metal4": 0x9040c0,
           "Metal5": 0x3070c0, "TopMetal1": 0xd07000}
names = globals().get("shown", "OUTLINE TopMetal1 Metal5").split()
shown = {name: palette[name] for name in names}
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current().dup()
    name = props.source_name if props.source_name else props.name
    colour = next((value for key, value in shown.items() if name.startswith(key)), None)
    props.visible = colour is not None
    if colour is not None:
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 1 if name.startswith("OUTLINE") else 3
    view.set_layer_properties(layers, props)
    layers.next()

view.zoom_fit()
view.save_image(image, int(width), int(height))
print(f"picture: {image}")
