# Resistance of the top layers, which the platform leaves at zero

# The drop analysis stops on a layer without resistance (PSM-0021), and the supply mesh
# runs on M8, so both top layers take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
