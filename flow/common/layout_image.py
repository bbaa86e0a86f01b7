# Renders a DEF with its LEFs to a PNG without a display: cell outlines in
# grey, macros in blue, supply straps and pins in the kit's colours.
#   klayout -zz -r flow/common/layout_image.py -rd design=X.def -rd lefs="a.lef b.lef" -rd layers=asap7.lyp -rd out=X.png
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_pin_names = False
options.lefdef_config.produce_net_names = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (235/0)"
options.lefdef_config.produce_routing = False

view = pya.LayoutView()
view.load_layout(design, options, True)
view.load_layer_props(layers)
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("background-color", "#ffffff")

# cell outlines, drawn over the kit's layers
outline = pya.LayerPropertiesNode()
outline.source = "235/0@1"
outline.fill_color = 0x9090a0
outline.frame_color = 0x606070
outline.dither_pattern = 1
view.insert_layer(view.end_layers(), outline)

view.max_hier()
view.zoom_fit()
view.save_image(out, 900, 1300)
