# Resistance of the mesh layers, which the platform leaves at zero so that drop analysis stops (PSM-0021).
# The values are the extraction rules' M8 and M9 resistance per um.

set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
