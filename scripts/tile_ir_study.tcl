# Tile drop at 1.25 times a uniform input activity, for grid studies
# The project's drop map (ir_map.py) takes the tile's activity from the cluster's workload dump, which needs the
# cluster built. This study needs only the tile: every input toggles at STUDY_ACTIVITY and the activity
# propagates, the grid is fed at every node of its M6 straps, and the worst cells of each rail are listed with
# their power. Environment: STUDY_DB, STUDY_SPEF (empty for placement estimates), STUDY_ACTIVITY, STUDY_OUT.

set out $::env(STUDY_OUT)
file mkdir $out
read_db $::env(STUDY_DB)
source tests/power/plain_names.tcl
global_connect

# Read the typical corner
foreach vt {R L SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [lsort [glob -nocomplain $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_2*.lib*]]
        if {[llength $found] == 0} {
            puts "tile_ir_study: no TT Liberty for $group ${vt}VT"
            exit 1
        }
        read_liberty [lindex $found 0]
    }
}
source constraints/dfc_tile_func.sdc
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
source flow/scripts/tile_rc.tcl
if {$::env(STUDY_SPEF) ne ""} {
    read_spef $::env(STUDY_SPEF)
} else {
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set_power_activity -input -activity $::env(STUDY_ACTIVITY)

# Scale every cell's power to 1.25 times its own
# The solver adds the power set here to the cell's own, so each cell is given a quarter of it.
set scene [sta::cmd_scene]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set total 0.0
set cells {}
foreach inst [get_cells *] {
    set power [lindex [sta::instance_power $inst $scene] 3]
    if {$power > 0} {
        set name [get_full_name $inst]
        set_pdnsim_inst_power -inst $name -power [expr {0.25 * $power}]
        set total [expr {$total + 1.25 * $power}]
        dict set cells $name [list [[[$block findInst $name] getMaster] getName] [expr {1.25 * $power}]]
    }
}
puts [format "tile_ir_study: %.3f mW at 1.25 times, inputs at activity %s" [expr {1e3 * $total}] $::env(STUDY_ACTIVITY)]

# Solve each rail and list its worst cells
foreach {net voltage} {VDD 0.63 VSS 0.0} {
    set_pdnsim_net_voltage -net $net -voltage $voltage
    tee -file $out/$net.report.txt -variable report \
        [list analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv -source_type FULL]
    if {![regexp {Worstcase IR drop:\s*(\S+)\s*V} $report -> drop]} {
        puts "tile_ir_study: no worst drop in the report of $net"
        exit 1
    }
    puts [format "tile_ir_study: %s worst drop %.3f%% of 0.63 V" $net [expr {100.0 * $drop / 0.63}]]
    set file [open $out/$net.voltage.csv]
    gets $file
    set nodes {}
    while {[gets $file line] >= 0} {
        lassign [split $line ,] inst pin layer x y node_voltage
        if {[dict exists $cells $inst]} {
            lappend nodes [list [expr {abs($voltage - $node_voltage)}] $inst $x $y]
        }
    }
    close $file
    foreach node [lrange [lsort -real -decreasing -index 0 $nodes] 0 5] {
        lassign $node node_drop inst x y
        lassign [dict get $cells $inst] master power
        puts [format "tile_ir_study: %s %.3f%% at (%s, %s) um: %s %s, %.1f uW" $net [expr {100.0 * $node_drop / 0.63}] \
            $x $y $inst $master [expr {1e6 * $power}]]
    }
}
exit 0
