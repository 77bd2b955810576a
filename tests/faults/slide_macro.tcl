read_db $::env(BUILD_DIR)/placed.odb

# a macro slides west by the given distance, keeping its orientation and its fixed status
set block [ord::get_db_block]
set moved [$block findInst $::env(MACRO)]
set status [$moved getPlacementStatus]
lassign [$moved getOrigin] x y
$moved setPlacementStatus PLACED
$moved setOrigin [expr {$x - round($::env(MICRONS) * [$block getDbUnitsPerMicron])}] $y
$moved setPlacementStatus $status
puts "$::env(MACRO) moved $::env(MICRONS) um west in $::env(BUILD_DIR)/placed.odb"

write_db $::env(BUILD_DIR)/placed.odb
write_def $::env(BUILD_DIR)/placed.def
