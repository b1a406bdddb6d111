# The platform gives M8 and M9 no resistance, and the static drop analysis of
# the final report stops on such layers. They take the extraction rules'
# values, which sign-off uses as well.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
