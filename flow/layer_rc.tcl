# ----------------------------------------------------------------------------
# layer_rc.tcl : resistance of the M8 and M9 power layers
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, and the drop analysis of the
# final report stops without it (PSM-0021). Values from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
