# Mokpo-XIC flow settings

set flow_build $::env(XIC_FLOW_BUILD)
set constraints_dir [file normalize [file join [file dirname [info script]] .. constraints]]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set_thread_count $::env(XIC_THREADS)

# Outline
# Fixed at RTL freeze from the synthesized base netlist of 8,495 flip-flops,
# measured after buffer removal and scan replacement. It holds 1,149,324 um2
# of standard cells and 599,866 um2 of SRAM. At 51% that needs a core of
# 3,429,785 um2, which at 4:1 is 926.0 um tall. That rounds to 245 rows
# (926.10 um), and 7,716 sites (3,703.68 um) bring the core back to 51.0%.
set site_width 0.48
set row_height 3.78
set core_sites 7716
set core_rows 245
set core_margin_x 11.52
set core_margin_y 11.34
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]

# Macro keep-out
set macro_halo 10.08

# Signal layers
set signal_layers Metal2-Metal5

# Placement
set place_density 0.60

# Libraries, slow and fast corners
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters {
    read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

# Read the previous stage and the functional constraints
proc xic_read {odb {constraints 1}} {
    global flow_build constraints_dir platform_dir
    puts "reading $odb"
    read_db $flow_build/$odb
    source $platform_dir/setRC.tcl
    if {$constraints} {
        read_sdc $constraints_dir/xic_func.sdc
    }
}

proc xic_write {name} {
    global flow_build
    puts "writing $name.odb"
    write_db $flow_build/$name.odb
}

# Find the macros of one master
proc xic_macros {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return $found
}

# Input channel west of each alignment SRAM
# Each SRAM sits at the east end of its sixth of the width, one keep-out
# short of the next sixth, and the rest of the sixth is its input channel.
proc xic_input_channel {} {
    global core_width macro_halo
    set master [[ord::get_db] findMaster RM_IHPSG13_1P_256x32_c2_bm_bist]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {$core_width / 6.0 - double([$master getWidth]) / $dbu - $macro_halo}]
}

# Take the link or lane number from a macro's hierarchical name
proc xic_link {inst pattern} {
    if {![regexp $pattern [$inst getName] -> link]} {
        error "[$inst getName] names no link"
    }
    return $link
}
