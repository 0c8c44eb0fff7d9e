# The platform gives M8 and M9 no resistance, which stops the power grid analysis
# of the final report. These values are the extraction rules' own.
set_layer_rc -layer M8 -resistance 8.4e-03 -capacitance 1.4e-01 -fitted
set_layer_rc -layer M9 -resistance 8.9e-03 -capacitance 1.4e-01 -fitted
