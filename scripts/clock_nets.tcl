# Mokpo-XIC: clock-net typing on a database from the clock tree on
#
# The global router gives nets of type CLOCK the clock layers, parasitic
# estimation gives them the clock wire values, and the resizer and the
# repair after routing leave their drivers alone. Only the nets of the two
# clock trees may carry that type: the nets of the ports clk_core and
# clk_cfg and the output nets of the buffers, inverters and clock gates
# reached from them through their inputs. The output nets of the
# registers, latches and SRAMs that the trees clock are signals.
#
# The check traces the trees from the ports on its own, then fails on a
# net of type CLOCK that is not on a tree (naming its driver) and on a tree
# net that is not of type CLOCK. With XIC_CHECK_SELFTEST=1 it then types
# one register output net CLOCK and one tree net SIGNAL, in this session
# only, and expects each damage to fail the check by itself.
#
# Environment: XIC_CHECK_ODB, the database; XIC_CHECK_SELFTEST, 1 for the
# damaged cases. Prints PASS or FAIL lines and exits non-zero on a FAIL or
# an unexpected self-test outcome.

read_db $::env(XIC_CHECK_ODB)
set block [ord::get_db_block]

# Tree cells: the kit's buffers, inverters and clock gates
proc tree_cell {inst} {
    return [regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$inst getMaster] getName]]
}

# Names of the tree nets of both clocks
proc tree_nets {block} {
    set nets {}
    foreach port {clk_core clk_cfg} {
        set net [$block findNet $port]
        if {$net eq "NULL"} {
            error "no net of port $port"
        }
        set pending [list $net]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            if {[dict exists $nets [$net getName]]} {
                continue
            }
            dict set nets [$net getName] $port
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || ![tree_cell [$iterm getInst]]} {
                    continue
                }
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $nets
}

# Check the typing; returns the number of failing nets and prints a line
# for up to ten of each kind
proc check_typing {block label} {
    set tree [tree_nets $block]
    set clock_nets 0
    set off_tree {}
    set untyped {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net getSigType] eq "CLOCK"} {
            incr clock_nets
            if {![dict exists $tree $name]} {
                set driver [$net getFirstOutput]
                set what [expr {$driver eq "NULL" ? "no driver" : "driven by [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"}]
                lappend off_tree "$name, $what"
            }
        } elseif {[dict exists $tree $name]} {
            lappend untyped "$name ([$net getSigType]), on the tree of [dict get $tree $name]"
        }
    }
    set detail "[dict size $tree] tree nets, $clock_nets nets of type CLOCK"
    set failures [expr {[llength $off_tree] + [llength $untyped]}]
    if {$failures == 0} {
        puts [format "PASS  %-14s %s; every CLOCK net is on a tree and every tree net is CLOCK" $label $detail]
    } else {
        puts [format "FAIL  %-14s %s; %d CLOCK nets off the trees, %d tree nets not CLOCK" $label $detail \
            [llength $off_tree] [llength $untyped]]
        foreach line [lrange $off_tree 0 9] {
            puts "    off the trees: $line"
        }
        foreach line [lrange $untyped 0 9] {
            puts "    not CLOCK: $line"
        }
    }
    return $failures
}

# Give a net a wrong type, expect the check to fail, and restore it;
# returns 1 when the check passed anyway
proc damaged_case {block net type label} {
    set old [$net getSigType]
    $net setSigType $type
    set failures [check_typing $block $label]
    $net setSigType $old
    if {$failures == 0} {
        puts "UNEXPECTED  $label: [$net getName] typed $type passed"
        return 1
    }
    puts "AS EXPECTED  $label fails"
    return 0
}

set failed [expr {[check_typing $block clock_nets] > 0}]

if {[info exists ::env(XIC_CHECK_SELFTEST)] && $::env(XIC_CHECK_SELFTEST) eq "1"} {
    set unexpected 0
    set tree [tree_nets $block]
    # A register output net typed CLOCK
    set register_net NULL
    foreach inst [$block getInsts] {
        if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm Q] getNet]
            if {$net ne "NULL" && ![dict exists $tree [$net getName]]} {
                set register_net $net
                break
            }
        }
    }
    if {$register_net eq "NULL"} {
        puts "FAIL  selftest       no scan register with an output net found"
        exit 1
    }
    incr unexpected [damaged_case $block $register_net CLOCK register_q]
    # A tree net typed SIGNAL
    incr unexpected [damaged_case $block [$block findNet [lindex [dict keys $tree] end]] SIGNAL tree_signal]
    puts "selftest: [expr {2 - $unexpected}] of 2 damaged cases failed as expected"
    if {$unexpected} {
        exit 1
    }
}

if {$failed} {
    exit 1
}
