import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_fills = fills == "1"

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(layout, options, True)
view.max_hier()
view.load_layer_props(layers)
view.add_missing_layers()
if window:
    view.zoom_box(pya.DBox(*[float(value) for value in window.split()]))
else:
    view.zoom_fit()

# 3:2 like the die
view.save_image(out, int(width), int(width) * 2 // 3)
