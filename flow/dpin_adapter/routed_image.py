# ============================================================================
# routed_image.py : picture of the routed GDS, signal layers only
# ============================================================================

import pya

# The OpenROAD GUI drew the routed database blank in batch mode, so the
# picture is taken from the GDS. Only M2 to M7 are shown, since the M8 and
# M9 straps would cover everything.
SIGNAL_LAYERS = {(20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0)}

view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in SIGNAL_LAYERS
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
view.save_image(png, 640, 330)
