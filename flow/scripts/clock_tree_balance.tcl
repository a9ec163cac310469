# Cluster clock tree balance

# The designed tree (cluster_clock_tree.tcl) leaves the registers under the deskew word gates later than the
# registers on plain leaves by the gate and the tree below it, and the near regions earlier than the far ones. Delay
# buffers go in front of the leaf buffers first, so that every leaf of a region matches the region's latest, then in
# front of the region drivers and the tile drivers, so that every region and every tile's flops match the latest of
# all. Nothing is taken out, so the latest group sets the insertion delay.

# Return the clock pins of the registers under a net, through clock gates, buffers and inverters
proc tree_sinks {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
            lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            continue
        }
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend pins {*}[tree_sinks [$output getNet]]
        }
    }
    return $pins
}

# Return the mean late rising arrival over a list of pins
proc mean_late_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Put a number of delay buffers in front of a cell's clock input
proc pad_clock_input {inst count cell} {
    set pin [get_pins [$inst getName]/A]

    # Name the nets apart from the buffers
    # insert_buffer numbers both names alike, and a netlist with a net and an instance of one name stops Verilator
    # and leaves the net without parasitics in sta.
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name ctree_delay -net_name ctree_delay_net
    }
}

# Take out the delay buffer right in front of a cell's clock input, and return whether there was one
proc unpad_clock_input {inst} {
    set input_net [[$inst findITerm A] getNet]
    set driver [$input_net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set delay [$driver getInst]
    if {![string match ctree_delay* [$delay getName]] || [llength [$input_net getITerms]] != 2} { return 0 }
    remove_buffers [$delay getName]
    return 1
}

# Return the mean arrival under each leaf and the arrival at each tile's flops
proc measure_groups {leaf_sinks tiles insertion} {
    set arrivals [dict create]
    dict for {inst pins} $leaf_sinks {
        dict set arrivals $inst [mean_late_arrival $pins]
    }
    dict for {tile inst} $tiles {
        dict set arrivals $inst [expr {[get_property [get_pins $tile/clk] arrival_max_rise] + $insertion}]
    }
    return $arrivals
}

# Return the designed tree's leaf buffers by region, its region drivers and its tile drivers
proc tree_drivers {} {
    set leaves [dict create]
    set drivers [dict create]
    set tiles [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[regexp {^ctree_leaf_(.+)_\d+$} $name -> region]} {
            dict lappend leaves $region $inst
        } elseif {[regexp {^ctree_region_(.+)$} $name -> region]} {
            dict set drivers $region $inst
        } elseif {[regexp {^ctree_tile_(u_tile_.+)$} $name -> tile]} {
            dict set tiles $tile $inst
        }
    }
    return [list $leaves $drivers $tiles]
}

# Balance every leaf and every tile's flops on one target
# The target is the latest group of the first measurement. A region first takes, in front of its driver, the delay
# buffers that all its leaves need, rounded down, and then each leaf and tile takes its own, rounded to the nearest.
# A group, or a region whose leaves all are, that ends up later than the target by more than half a step loses the
# delay buffer in front of it, because a delay buffer in front of a large driver adds more than a step.
proc balance_clock_tree {insertion step tolerance rounds cell} {
    lassign [tree_drivers] leaves drivers tiles
    set leaf_sinks [dict create]
    set all_pins {}
    dict for {region insts} $leaves {
        foreach inst $insts {
            set pins [tree_sinks [[$inst findITerm Y] getNet]]
            if {[llength $pins] > 0} {
                dict set leaf_sinks $inst $pins
                lappend all_pins {*}$pins
            }
        }
    }

    set target ""
    for {set round 0} {$round <= $rounds} {incr round} {
        set arrivals [measure_groups $leaf_sinks $tiles $insertion]
        set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
        set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
        if {$target eq ""} {
            set target $latest
            dict for {inst arrival} $arrivals {
                if {$arrival == $latest} { puts "Clock tree balance: the latest group is under [$inst getName]" }
            }
        }
        puts [format "Clock tree balance round %d: registers at %.1f ps, groups from %+.1f to %+.1f ps around %.1f ps" \
            $round [mean_late_arrival $all_pins] [expr {$earliest - $target}] [expr {$latest - $target}] $target]
        if {$round == $rounds} break

        # Delay each region by what all its leaves need, or advance it when all are late
        set changed 0
        dict for {region insts} $leaves {
            set region_latest -1e9
            set region_earliest 1e9
            foreach inst $insts {
                if {![dict exists $arrivals $inst]} continue
                set region_latest [expr {max($region_latest, [dict get $arrivals $inst])}]
                set region_earliest [expr {min($region_earliest, [dict get $arrivals $inst])}]
            }
            set count [expr {int(($target - $region_latest) / $step)}]
            if {$count > 0} {
                pad_clock_input [dict get $drivers $region] $count $cell
                incr changed $count
            } elseif {$region_earliest - $target > $tolerance + $step / 2.0} {
                incr changed [unpad_clock_input [dict get $drivers $region]]
            }
        }
        if {$changed > 0} {
            estimate_parasitics -placement
            set arrivals [measure_groups $leaf_sinks $tiles $insertion]
        }

        # Delay or advance each leaf and tile
        set groups [dict keys $leaf_sinks]
        dict for {tile inst} $tiles {
            lappend groups $inst
        }
        foreach inst $groups {
            set offset [expr {[dict get $arrivals $inst] - $target}]
            set count [expr {int(-$offset / $step + 0.5)}]
            if {$offset < -$tolerance && $count > 0} {
                pad_clock_input $inst $count $cell
                incr changed $count
            } elseif {$offset > $tolerance + $step / 2.0} {
                incr changed [unpad_clock_input $inst]
            }
        }
        puts "Clock tree balance round $round: $changed delay buffers put in or taken out"
        if {$changed == 0} break
        estimate_parasitics -placement
    }
}

# Balance the designed tree once more on extracted parasitics, in one step
# The tree stage estimates every clock net at M5, while the routed trunk runs as fast as M7 and the crowded north
# band as M5 or M6, so after routing the word groups' mean arrivals spread over about 96 ps
# (runs/cluster_clock_extraction.rst). This step reads the arrivals as they are, so it never estimates again:
# each region driver first takes or gives up the delay buffers that the mean of its leaves calls for, then each
# leaf and each tile's driver the rest, counted from the arrivals less what the region moved. The target is the
# median group, and a group within the tolerance of it is left alone.
proc rebalance_clock_tree {insertion step tolerance cell} {
    lassign [tree_drivers] leaves drivers tiles
    set leaf_sinks [dict create]
    dict for {region insts} $leaves {
        foreach inst $insts {
            set pins [tree_sinks [[$inst findITerm Y] getNet]]
            if {[llength $pins] > 0} { dict set leaf_sinks $inst $pins }
        }
    }
    set arrivals [measure_groups $leaf_sinks $tiles $insertion]
    set sorted [lsort -real [dict values $arrivals]]
    set target [lindex $sorted [expr {[llength $sorted] / 2}]]
    puts [format "Clock rebalance: %d groups from %+.1f to %+.1f ps around the median %.1f ps" [llength $sorted] \
        [expr {[lindex $sorted 0] - $target}] [expr {[lindex $sorted end] - $target}] $target]

    # Move each region by the mean of its leaves
    set added 0
    set removed 0
    set moved [dict create]
    dict for {region insts} $leaves {
        set offsets {}
        foreach inst $insts {
            if {[dict exists $arrivals $inst]} { lappend offsets [expr {[dict get $arrivals $inst] - $target}] }
        }
        if {[llength $offsets] == 0} continue
        set mean [expr {[tcl::mathop::+ {*}$offsets] / double([llength $offsets])}]
        set count [expr {abs($mean) > $tolerance ? int(-$mean / $step + ($mean < 0 ? 0.5 : -0.5)) : 0}]
        set shift 0
        if {$count > 0} {
            pad_clock_input [dict get $drivers $region] $count $cell
            incr added $count
            set shift $count
        } else {
            for {set index 0} {$index < -$count} {incr index} {
                if {![unpad_clock_input [dict get $drivers $region]]} break
                incr removed
                incr shift -1
            }
        }
        foreach inst $insts { dict set moved $inst $shift }
    }

    # Move each leaf and tile by what is left
    set groups [dict keys $leaf_sinks]
    dict for {tile inst} $tiles { lappend groups $inst }
    foreach inst $groups {
        set shift [expr {[dict exists $moved $inst] ? [dict get $moved $inst] : 0}]
        set offset [expr {[dict get $arrivals $inst] + $shift * $step - $target}]
        if {abs($offset) <= $tolerance} continue
        set count [expr {int(-$offset / $step + ($offset < 0 ? 0.5 : -0.5))}]
        if {$count > 0} {
            pad_clock_input $inst $count $cell
            incr added $count
        } else {
            for {set index 0} {$index < -$count} {incr index} {
                if {![unpad_clock_input $inst]} break
                incr removed
            }
        }
    }
    puts "Clock rebalance: $added delay buffers added, $removed removed"
}

# Delay the clock of each port register that arrives early against the port registers' mean
# The port budgets hold only while every register on a port path sees the clock close to their mean. The balance
# moves whole leaves, so a single register whose leaf sits early, such as a chain's head flop under a gate copy,
# keeps its offset. It takes delay buffers right in front of its clock pin. A register is padded when it stands
# earlier than the sign-off limit, a share of its clock's period, less a margin. Late registers are only reported.
proc pad_port_registers {ignored share margin step cell} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_name $port] ni $ignored} { lappend inputs $port }
    }
    set pins [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]]
    set registers [dict create]
    foreach pin $pins {
        if {[get_property $pin is_port]} continue
        set name [get_full_name $pin]
        dict set registers [string range $name 0 [expr {[string last / $name] - 1}]] 1
    }
    set clock_pins [dict create]
    foreach inst [dict keys $registers] {
        set pin [get_pins -quiet $inst/CLK]
        if {[llength $pin] != 1 || ![get_property $pin is_register_clock]} continue
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 1} { dict lappend clock_pins [get_name $clocks] $pin }
    }

    dict for {clock pins} $clock_pins {
        set limit [expr {$share * [get_property [get_clocks $clock] period] - $margin}]
        pad_early_registers $clock $pins $limit $step $cell
    }
}

proc pad_early_registers {clock pins limit step cell} {
    set mean [mean_late_arrival $pins]
    set padded 0
    set late 0
    foreach pin $pins {
        set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
        if {$offset > $limit} {
            incr late
            puts [format "Port registers: %s %+.1f ps after the mean" [get_full_name $pin] $offset]
            continue
        }
        if {$offset >= -$limit} continue
        set count [expr {int(-$offset / $step + 0.5)}]
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name ctree_port_delay -net_name ctree_port_delay_net
        }
        puts [format "Port registers: %s %+.1f ps before the mean, %d delay buffers" [get_full_name $pin] $offset $count]
        incr padded
    }
    puts [format "Port registers: %d on %s at a mean late arrival of %.1f ps, %d padded, %d later than %.1f ps" \
        [llength $pins] $clock $mean $padded $late $limit]
}
