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

# Unroute every signal net and route the whole cluster again
# Routing only the changed nets stopped three times on the routed cluster (copies of 5b2dbad and d41f019) with
# DRT-1231, each time when the router first ripped up a net that had kept its wires: scan-enable pins in its first
# and second passes, a data pin and a scan input at the start of its third. Every signal net, the clock nets
# included, therefore loses its wires; the supply nets keep their special wiring. The global route runs whole and
# the detailed route starts from its guides, as the route stage does.
# (The global router's incremental mode had stopped the ECO's setup repair with GRT-0703 on nets whose pins the
# repair moved, which is why the edits run without it.)
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    odb::dbWire_destroy $wire
    incr unrouted
}
puts "eco: $unrouted routed signal nets unrouted"
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -congestion_report_file $reports/$::env(ECO_NAME)_congestion.rpt -verbose

# Route in detail, unrouting the net of any pin that the router finds without an access point
# Should the router still stop with DRT-1231, its messages are kept, the named pin's net loses any wires, and the
# route runs again; a stop for any other reason, or more than ECO_ROUTE_TRIES stops, ends the ECO.
set tries 0
while 1 {
    incr tries
    utl::teeStringBegin
    set failed [catch {
        detailed_route -output_drc $reports/$::env(ECO_NAME)_route_drc.rpt -output_maze $reports/$::env(ECO_NAME)_maze.log \
            -droute_end_iter 64 -verbose 1
    } message]
    set messages [utl::teeStringEnd]
    if {!$failed} break
    set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $messages]
    if {[llength $found] == 0 || $tries >= $::env(ECO_ROUTE_TRIES)} {
        error "eco: detailed route stopped after $tries tries: $message"
    }
    # The router prints the database's own name, brackets escaped as the database keeps them.
    set pin [lindex $found end]
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} { error "eco: DRT-1231 names $pin, which is not in the database" }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts "eco: route try $tries stopped with DRT-1231 on $pin, net [$net getName] unrouted"
    global_route -congestion_report_file $reports/$::env(ECO_NAME)_congestion.rpt
}
puts "eco: detailed route finished in $tries tries"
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
