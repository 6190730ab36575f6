# Deliberate test bug: an alignment SRAM off the north edge

set odb $::env(XIC_FAULT_ODB)
read_db $odb

# Lower the first alignment SRAM by 20 um
set block [ord::get_db_block]
set sram [$block findInst u_align0.buffer.memory]
if {$sram eq "NULL"} {
    error "u_align0.buffer.memory not found in $odb"
}
lassign [$sram getLocation] x y
$sram setPlacementStatus PLACED
$sram setLocation $x [expr {$y - 20 * [$block getDbUnitsPerMicron]}]
$sram setPlacementStatus FIRM
puts "u_align0.buffer.memory lowered by 20 um in $odb"
write_db $odb
