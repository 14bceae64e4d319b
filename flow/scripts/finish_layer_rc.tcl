# ============================================================================
# finish_layer_rc.tcl
# Resistance of the top metals before the final report
# ============================================================================

# The platform gives M8 and M9 no resistance. The values are those of the
# kit's extraction rules, in ohm per square.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
