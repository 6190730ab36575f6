# Scan data swap
# deliberate test bug: exchanges the scan data inputs of the tenth flip-flops
# of chains 2 and 6, so that both chains shift the wrong pattern

set database build/flow/results/6_final.odb
set chains build/flow/reports/scan_chains.txt
if {[info exists ::env(SCAN_SWAP_ODB)]} {
    set database $::env(SCAN_SWAP_ODB)
    set chains $::env(SCAN_SWAP_CHAINS)
}
read_db $database
set block [ord::get_db_block]

# Find the two flip-flops in the chain list
set picked {}
set listing [open $chains]
gets $listing
while {[gets $listing line] >= 0} {
    lassign [split $line " "] chain order instance
    if {$chain in {2 6} && $order eq "10"} {
        lappend picked [$block findInst $instance]
    }
}
close $listing
if {[llength $picked] != 2 || "NULL" in $picked} {
    error "scan swap: the tenth flip-flops of chains 2 and 6 are not in $database"
}

# Swap their scan data nets
set first [[lindex $picked 0] findITerm SCD]
set second [[lindex $picked 1] findITerm SCD]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "scan swap: SCD of [[lindex $picked 0] getName] and [[lindex $picked 1] getName] exchanged"
write_db $database
