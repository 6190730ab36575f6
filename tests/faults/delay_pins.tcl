# Deliberate test bug: delay cells in front of chosen pins

set odb $::env(XIC_FAULT_ODB)
read_db $odb
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set stages 12

# Put a chain of delay cells in front of the pin of the first instance
# that matches each pattern and has that pin
set chain 0
foreach {pattern pin_name} $::env(XIC_FAULT_PINS) {
    set found 0
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        set pin [$inst findITerm $pin_name]
        if {$pin eq "NULL"} continue
        set net [$pin getNet]
        $pin disconnect
        lassign [$inst getLocation] x y
        for {set stage 0} {$stage < $stages} {incr stage} {
            set delay [odb::dbInst_create $block $master fault_delay_${chain}_$stage]
            $delay setLocation $x $y
            $delay setPlacementStatus PLACED
            [$delay findITerm A] connect $net
            set net [odb::dbNet_create $block fault_delay_net_${chain}_$stage]
            [$delay findITerm X] connect $net
        }
        $pin connect $net
        puts "$stages delay cells before [$inst getName]/$pin_name"
        incr chain
        set found 1
        break
    }
    if {!$found} {
        error "no instance matches $pattern"
    }
}
write_db $odb
