# Mokpo-XIC floorplan

source [file join [file dirname [info script]] common.tcl]
xic_read results/ihp-sg13g2/xic/base/1_synth.odb

# Remove dead logic and the synthesis buffers
eliminate_dead_logic
remove_buffers

# Give every tie load its own tie cell
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 0 $library/$cell/$port
}

# Outline
set core_x2 [expr {$core_margin_x + $core_width}]
set core_y2 [expr {$core_margin_y + $core_height}]
set die_x2 [expr {$core_x2 + $core_margin_x}]
set die_y2 [expr {$core_y2 + $core_margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_x2 $die_y2] \
    -core_area [list $core_margin_x $core_margin_y $core_x2 $core_y2]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_x2 $die_y2 $core_width $core_height]

# Tracks
# The stock tracks miss the cell grid. These pitches follow the site
# width in x and a ninth of the row in y.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

xic_write 2_floorplan
