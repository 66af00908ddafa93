import pya

# gds, out, width and height come from klayout -rd. The power-only M8 and M9
# straps and the outline layers would cover the picture, so only the layers
# up to M7 are drawn.
shown = {19, 20, 30, 40, 50, 60, 70}
view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, 0)
view.max_hier()
view.add_missing_layers()
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    properties.visible = properties.source_layer in shown
    view.set_layer_properties(layers, properties)
    layers.next()
view.zoom_fit()
view.save_image(out, int(width), int(height))
print(f"gds-image: {out} from {gds}, {width} x {height} pixels")
