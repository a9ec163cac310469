# Cluster ECO routing

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/$::env(ECO_NAME)_placed.odb
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(LAYER_PARASITICS_FILE)

# Remove the buffers that the new scan order left without a load
# Hold buffers of the old scan links drive nothing once their scan inputs have moved, and the router stops on a
# net with one pin (DRT-0222). Their input nets lose a pin, so those lose their wires too.
set block [ord::get_db_block]
set removed_total 0
set removed 1
while {$removed > 0} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} { continue }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0} { continue }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        if {$input ne "NULL" && [$input getWire] ne "NULL"} {
            odb::dbWire_destroy [$input getWire]
        }
        incr removed
    }
    incr removed_total $removed
}
puts "eco: $removed_total buffers without a load removed"

# Keep the route stage's guides of every net that the edit stage left routed
# Each such net keeps its pins, so the guides that its wires were routed in still hold. The detailed router stops
# with DRT-1231 (a pin without an access point) when it rips up a net that kept its wires (runs of 5b2dbad, d41f019
# and aa504e0), so every signal net is routed again, but within its old guides: a whole route from a new global
# route cost 24.3 ps of setup on the pack trial of e66d4fb (runs/cluster_pack_ports.rst).
set kept_guides [dict create]
set guide_count 0
set open 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getWire] eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { incr open }
        continue
    }
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    odb::dbWire_destroy [$net getWire]
    if {[llength $guides] == 0} {
        incr open
        continue
    }
    dict set kept_guides [$net getName] $guides
    incr guide_count [llength $guides]
}
puts "eco: [dict size $kept_guides] signal nets keep their guides ($guide_count guides), $open get new ones"

# Route globally for the new nets, then put the kept guides back
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -congestion_report_file $reports/$::env(ECO_NAME)_congestion.rpt -verbose
dict for {name guides} $kept_guides {
    set net [$block findNet $name]
    $net clearGuides
    foreach guide $guides {
        lassign $guide layer via_layer x0 y0 x1 y1 congested to_term jumper
        set box [odb::new_Rect $x0 $y0 $x1 $y1]
        set new [odb::dbGuide_create $net $layer $via_layer $box $congested]
        odb::delete_Rect $box
        $new setIsConnectedToTerm $to_term
        $new setIsJumper $jumper
    }
}
puts "eco: guides of [dict size $kept_guides] nets restored"

# Route in detail
detailed_route -output_drc $reports/$::env(ECO_NAME)_route_drc.rpt -output_maze $reports/$::env(ECO_NAME)_maze.log \
    -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/$::env(ECO_NAME)_antennas.log

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Write the ECO database and its views
write_db $results/$::env(ECO_NAME).odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/$::env(ECO_NAME).def
write_verilog $results/$::env(ECO_NAME).v -remove_cells [find_physical_only_masters]
write_sdc -no_timestamp $results/$::env(ECO_NAME).sdc

# Extract the routed ECO and time it at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/$::env(ECO_NAME).spef
file delete $::env(DESIGN_NAME).totCap
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/$::env(ECO_NAME).spef
}
foreach corner $::env(CORNERS) {
    puts [format "eco routed: %s setup_wns %.1f ps setup_tns %.1f ps hold_wns %.1f ps hold_tns %.1f ps" $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
        [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
puts "eco: wrote $results/$::env(ECO_NAME).odb, .def, .v, .sdc, .spef"
