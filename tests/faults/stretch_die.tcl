# Deliberate test bug: a die taller than the frozen outline

set odb $::env(XIC_FAULT_ODB)
read_db $odb

# Raise the top edge of the die by 20 um
set block [ord::get_db_block]
set die [$block getDieArea]
set step [expr {20 * [$block getDbUnitsPerMicron]}]
set taller [odb::Rect]
$taller init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $step}]
$block setDieArea $taller
puts "die raised by 20 um in $odb"
write_db $odb
