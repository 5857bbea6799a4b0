# RESISTANCE OF THE TOP STRAPS
# The platform gives M8 and M9 no resistance, which stops the final report's
# drop analysis (PSM-0021) at the top, whose grid reaches M9. The values are
# those of the kit's extraction rules; the capacitance is M7's.
set_layer_rc -layer M8 -resistance 8.4e-03 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-03 -capacitance 1.47030E-01
