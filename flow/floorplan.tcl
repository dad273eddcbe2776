# ---------------------------------------------------------------------------
# floorplan.tcl    Macro and pin placement hook
# ---------------------------------------------------------------------------

# floorplan.py reads this outline and writes plain placement commands.
set outline_db $::env(OBJECTS_DIR)/floorplan_outline.odb
set placement $::env(OBJECTS_DIR)/floorplan_placement.tcl
write_db $outline_db
exec $::env(OPENROAD_EXE) -python -exit $::env(FLOW_DIR)/floorplan.py place $outline_db $placement >@ stdout
source $placement

# Fixed macros keep the macro placer out.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
