# Static drop of one level at a scaled workload

set level $::env(IR_LEVEL)
set scale $::env(IR_SCALE)
set supply 0.63
set out_dir $::env(IR_OUT)
file mkdir $out_dir

proc fail {message} {
    puts "ir_map: $message"
    puts "ir_map: FAIL"
    exit 1
}

# Read the database
read_db $::env(IR_DB)
source tests/power/plain_names.tcl

# Spread each tile's current along its M6 supply pins
# analyze_power_grid draws a block's current at the middle of each of its pin shapes, which would send a
# tile's whole current along its M6 straps to their centres. Small load cells on the straps, at the
# tile's own M5 pitch, draw it evenly instead, and the tile instance then draws nothing itself.
proc place_tile_loads {tiles step out_dir} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set straps {}
    foreach tile $tiles {
        set inst [$block findInst $tile]
        if {[$inst getOrient] ne "R0"} {
            fail "tile $tile is not placed in R0"
        }
        lassign [$inst getOrigin] origin_x origin_y
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                continue
            }
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[[$box getTechLayer] getName] eq "M6"} {
                        lappend straps [list $tile [$mterm getName] \
                            [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
                            [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
                    }
                }
            }
        }
    }
    if {[llength $straps] == 0} {
        fail "the tiles have no M6 supply pins"
    }

    # Write one load cell a supply pin, as wide as the strap
    set height [expr {([lindex $straps 0 5] - [lindex $straps 0 3]) / double($micron)}]
    set lef [open $out_dir/tile_loads.lef w]
    puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
    foreach {pin use} {VDD POWER VSS GROUND} {
        puts $lef "MACRO TILE_LOAD_$pin\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 0.4 BY $height ;"
        puts $lef "  PIN $pin\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;\n        RECT 0 0 0.4 $height ;\n    END\n  END $pin"
        puts $lef "END TILE_LOAD_$pin"
    }
    puts $lef "END LIBRARY"
    close $lef
    read_lef $out_dir/tile_loads.lef

    # Place them along every strap
    set loads {}
    set pitch [expr {round($step * $micron)}]
    set width [expr {round(0.4 * $micron)}]
    foreach strap $straps {
        lassign $strap tile pin x_low y_low x_high y_high
        set master [[ord::get_db] findMaster TILE_LOAD_$pin]
        for {set x [expr {$x_low + $pitch / 2}]} {$x + $width <= $x_high} {incr x $pitch} {
            set load [odb::dbInst_create $block $master "${tile}_load_[llength $loads]"]
            $load setLocation $x $y_low
            $load setPlacementStatus FIRM
            lappend loads [list $tile $pin [$load getName]]
        }
    }
    return $loads
}

# Connect every cell's supply pins
# Buffers added in placement repair come without supply connections, and the solver would leave their
# current out, so the connection rules stored in the database are applied again here.
proc count_unpowered {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set supplies 0
        set open 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                incr supplies
                if {[$iterm getNet] eq "NULL"} {
                    set open 1
                }
            }
        }
        if {$supplies == 0 || $open} {
            incr count
        }
    }
    return $count
}
puts "ir_map: [count_unpowered] instances in the database have a supply pin without a net"
global_connect
set unpowered [count_unpowered]
if {$unpowered > 0} {
    fail "$unpowered instances still have a supply pin without a net"
}
if {$level eq "dfc_cluster"} {
    set tile_loads [place_tile_loads [lsort [dict keys [read [open $::env(IR_TILE_POWERS)]]]] $::env(IR_TILE_STRAP_PITCH) $out_dir]
    global_connect
    puts "ir_map: [llength $tile_loads] load cells along the tiles' M6 straps"
}

# Read the typical corner
foreach vt {R L SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [lsort [glob -nocomplain $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_2*.lib*]]
        if {[llength $found] == 0} {
            fail "no TT Liberty for $group ${vt}VT"
        }
        read_liberty [lindex $found 0]
    }
}
if {$level eq "dfc_cluster"} {
    read_liberty $::env(IR_TILE_LIBERTY)
}
source constraints/${level}_func.sdc

# Set the layer resistance
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
source $::env(IR_RC_SCRIPT)

# Give M8 and M9 the extraction rules' resistance
# The platform leaves both at zero, and the solver then stops with PSM-0021.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Annotate parasitics, extracted after routing and estimated before it
if {$::env(IR_SPEF) ne ""} {
    puts "ir_map: reading $::env(IR_SPEF)"
    read_spef $::env(IR_SPEF)
    set_propagated_clock [all_clocks]
} else {
    puts "ir_map: ESTIMATE, parasitics from placement"
    estimate_parasitics -placement
}

# Take the workload activity of the chosen instance
puts "ir_map: $level activity from $::env(IR_SCOPE)"
read_vcd -scope $::env(IR_SCOPE) $::env(IR_VCD)

# Scale every cell's power
# analyze_power_grid takes its currents from each instance's power, so each one is set to the scaled figure
# and a hardened tile gets its own level's scaled total.
set scene [sta::cmd_scene]
set total 0.0
set cells 0
# The solver adds a power set here to the cell's own power from STA, so each cell is given only the
# difference. Setting every tile cell to its own power doubled the tile's drop (0.82% to 1.64%).
foreach inst [get_cells *] {
    set power [lindex [sta::instance_power $inst $scene] 3]
    if {$power > 0} {
        set_pdnsim_inst_power -inst [get_full_name $inst] -power [expr {($scale - 1.0) * $power}]
        set total [expr {$total + $scale * $power}]
        incr cells
    }
}
if {$level eq "dfc_cluster"} {
    set tile_powers [read [open $::env(IR_TILE_POWERS)]]
    foreach {tile power} $tile_powers {
        if {[get_cells -quiet $tile] eq ""} {
            fail "no tile instance $tile"
        }
        foreach pin {VDD VSS} {
            set names {}
            foreach load $tile_loads {
                if {[lrange $load 0 1] eq [list $tile $pin]} {
                    lappend names [lindex $load 2]
                }
            }
            foreach name $names {
                set_pdnsim_inst_power -inst $name -power [expr {$scale * $power / [llength $names]}]
            }
        }
        set total [expr {$total + $scale * $power}]
        puts [format "ir_map: %s draws %.3f mW at %.2f times its workload power" $tile [expr {1e3 * $scale * $power}] $scale]
    }
}
puts [format "ir_map: %d cells, %.3f mW in all at %.2f times the workload" $cells [expr {1e3 * $total}] $scale]

# Record the die and the hardened blocks for the map
set block [ord::get_db_block]
set outline [open $out_dir/outline.txt w]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
puts $outline "die [expr {[$die xMin] / double($micron)}] [expr {[$die yMin] / double($micron)}] [expr {[$die xMax] / double($micron)}] [expr {[$die yMax] / double($micron)}]"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![string match TILE_LOAD_* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        puts $outline "block [$inst getName] [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]"
    }
}
close $outline

# Solve each rail from its sources
set results [open $out_dir/drop.txt w]
foreach {net voltage} [list VDD $supply VSS 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $voltage
    set options [list -net $net -voltage_file $out_dir/$net.voltage.csv -error_file $out_dir/$net.errors.txt]
    if {$level eq "dfc_cluster"} {
        lappend options -vsrc $out_dir/$net.vsrc
    } else {
        lappend options -source_type FULL
    }
    puts "ir_map: solving $net"
    tee -file $out_dir/$net.report.txt -variable report [list analyze_power_grid {*}$options]
    if {![regexp {Worstcase IR drop:\s*(\S+)\s*V} $report -> drop]} {
        fail "no worst drop in the report of $net"
    }
    puts $results "$net [expr {100.0 * $drop / $supply}]"
}
close $results
exit 0
