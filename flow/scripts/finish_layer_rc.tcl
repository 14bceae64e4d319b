# ============================================================================
# finish_layer_rc.tcl
# Resistance of the top metals before the final report
# ============================================================================

# The platform gives M8 and M9 no resistance. The values are those of the
# kit's extraction rules, in ohm per square.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The L-shaped top's notch is held by obstructions that the database
# reserves for the polygonal die, on every layer. The stock final report
# deletes all obstructions before it writes the DEF and stops on those
# (ODB-1111), so they are released first. The final database keeps them as
# ordinary obstructions, and the DEF has none.
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[$obstruction isSystemReserved]} {
    $obstruction setIsSystemReserved 0
  }
}
