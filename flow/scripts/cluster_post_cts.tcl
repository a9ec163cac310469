# Cluster clock balance and timing repair after the tree

# Read the constraints again now that the tree is built
# Port budgets count from the mean register clock arrival, which only the built tree gives.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Read the tile's clock insertion from its slow Liberty view
set view [open $::env(TILE_VIEWS)/dfc_tile_slow.lib]
set text [read $view]
close $view
regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> insertion
puts [format "Clock balance: tile insertion %.1f ps at the slow corner" $insertion]

set block [ord::get_db_block]
set tiles {}
foreach cell [get_cells -filter "ref_name==dfc_tile" *] {
    lappend tiles [get_full_name $cell]
}
set tiles [lsort $tiles]

# Delay with a small clock buffer, in steps of about 23 ps at the slow corner
set delay_cell BUFx4_ASAP7_75t_L

# Return the mean late arrival of the rising clock edge over a list of pins
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Return the clock pins of the top's own registers
proc register_clock_pins {} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ne "dfc_tile"} { lappend pins $pin }
    }
    return $pins
}

# Return the late arrival of each tile's clock pin less the top registers' mean, with the tile's insertion added
proc tile_offsets {tiles insertion} {
    set reference [mean_arrival [register_clock_pins]]
    set offsets [dict create]
    foreach tile $tiles {
        dict set offsets $tile [expr {[get_property [get_pins $tile/clk] arrival_max_rise] + $insertion - $reference}]
    }
    return [list $reference $offsets]
}

# Report where the tile flops see the edge against the top's flops
proc report_offsets {label tiles insertion} {
    lassign [tile_offsets $tiles $insertion] reference offsets
    set line [format "Clock balance %s: registers at %.1f ps, tile flops" $label $reference]
    dict for {tile offset} $offsets {
        append line [format " %+.0f" $offset]
    }
    puts "$line ps"
    return $offsets
}

set offsets [report_offsets "after the tree" $tiles $insertion]

# Balance the designed tree
# The tiles' flops count from the tile pin plus the insertion from the tile's slow view.
source flow/scripts/clock_tree_balance.tcl
balance_clock_tree $insertion 23.0 8.0 6 $delay_cell
report_offsets "balanced" $tiles $insertion

# Return the worst setup slack of the core clock's own paths
# Paths under a maximum delay without clock latency, such as the reset into the ring crossing, do not move with the tap.
proc group_slack {args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 -path_group clk {*}$args]
    if {[llength $paths] == 0} { return 1e9 }
    return [get_property [lindex $paths 0] slack]
}

# Return the clock pin of the tile nearest to a cell
proc nearest_tile_pin {cell tiles} {
    set block [ord::get_db_block]
    set box [[$block findInst [get_full_name $cell]] getBBox]
    set nearest ""
    foreach tile $tiles {
        lassign [[[$block findInst $tile] findITerm clk] getAvgXY] found x y
        set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $tile
            set nearest_distance $distance
        }
    }
    return [get_pins $nearest/clk]
}

# Clock the tiles' enable register from the nearest tile's clock pin
# It drives the tiles' clock_enable pins, whose gates see the edge at the tile pin, and its inputs come from the
# five stall tree registers. On the tile pin's own net the output path keeps the cycle less the wire to the farthest
# tile, and the input path the cycle less the tile's insertion delay (specification, section Tile ports).
set enable [get_cells u_clock_control.tile_clock_enable*]
set tile_pin [nearest_tile_pin $enable $tiles]
set tile_net [[[$block findInst [get_full_name [get_cells -of_objects $tile_pin]]] findITerm clk] getNet]
set clock_iterm [[$block findInst [get_full_name $enable]] findITerm CLK]
$clock_iterm disconnect
$clock_iterm connect $tile_net
estimate_parasitics -placement
puts [format "Clock balance: enable register on %s at %.1f ps, input slack %.1f ps, output slack %.1f ps before repair" \
    [$tile_net getName] [get_property [get_pins -of_objects $enable -filter "name==CLK"] arrival_max_rise] \
    [group_slack -to [get_pins -of_objects $enable -filter "name==D"]] [group_slack -from $enable]]

# The core reset synchronizer's last stage keeps the tree's edge: each of its copies sits beside its own users.

# Buffer the stall links between neighboring tiles
# A tile's stall output reaches its neighbor's stall input across the channel with no top cell between them. The
# tile view drives it weakly (about 72 ps of rising edge into 11.5 fF at the slow corner), and the input's edge
# limit is 60 ps: the routed cluster of 5b2dbad read 79 to 85 ps on ten such inputs, which the route stage's design
# repair did not mend. A buffer beside each input gives it the buffer's edge.
set stall_links 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name==dfc_tile" *] -filter "direction==input"] {
    if {![string match *_stall_in [get_property $pin lib_pin_name]]} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1 || [get_property [get_cells -of_objects $driver] ref_name] ne "dfc_tile"} continue
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pin -buffer_name stall_link -net_name stall_link_net
    incr stall_links
}
puts "Stall links: $stall_links tile-to-tile inputs buffered"

# Buffer the scan links from a tile back into itself
# Each tile's chain 0 continues into its chain 1, and chain 2 into chain 3, by a net from the tile's scan output to
# its own scan input beside it. The view gives the output pin of chain 0 7.6 fF of its own on the tile of a51835a
# (6.1 fF before), so the input reads 62 to 64 ps against its limit of 60 ps at the slow corner, and neither the
# route stage's nor the ECO's design repair buffers a net that a tile drives (the ECO of 8a80f49 left all eight
# inputs over, runs/signoff_clean_8a80f49.rst). A buffer beside each input gives it the buffer's edge.
set scan_links 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name==dfc_tile" *] -filter "direction==input"] {
    if {![string match scan_in* [get_property $pin lib_pin_name]]} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1 || [get_property [get_cells -of_objects $driver] ref_name] ne "dfc_tile"} continue
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pin -buffer_name scan_link -net_name scan_link_net
    incr scan_links
}
puts "Scan links: $scan_links tile-to-tile scan inputs buffered"

# Order the top's scan segments by clock leaf
# The segments were stitched by location before the tree, and the enable register on its early tap leaves the chains.
source flow/scripts/scan_order.tcl
order_scan_segments $::env(RESULTS_DIR)/scan_chains.txt $::env(RESULTS_DIR)/4_cts_scan_chains.txt \
    $::env(SCAN_CHAIN_PENALTY) $::env(SCAN_CHAIN_TOLERANCE) cts
estimate_parasitics -placement

# Buffer the scan links that the new order made long
repair_design_helper
estimate_parasitics -placement

# Repair setup on the worst tenth of the failing endpoints, and hold
set ::env(TNS_END_PERCENT) 10
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# Connect the supplies of the repair buffers
global_connect
