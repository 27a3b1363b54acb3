# Resistance of the extraction rules for the two power layers. They carry no
# signal, so their capacitance is taken as that of M7.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
