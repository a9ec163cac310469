# Cluster unit packing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the outline that the floorplan recorded
set plan [dict create]
set record [open $::env(REPORTS_DIR)/cluster_size.txt]
while {[gets $record line] >= 0} {
    dict set plan {*}$line
}
close $record
dict with plan {}
set margin $::env(CLUSTER_CORE_MARGIN)
set strip $::env(CLUSTER_PORT_STRIP)
set gap $::env(CLUSTER_BOX_GAP)
set density $::env(CLUSTER_BOX_DENSITY)
set array_right [expr {$x_origin + 3 * $x_step + $tile_width}]
set array_top [expr {$y_origin + $y_step + $tile_height}]

# Remove the timing-driven placement's buffers
# Their places no longer fit once the units move, and a gate that drives one would not be seen to serve its box.
# This OpenROAD names them wire* (1,529 on the placed cluster), older ones place*; no other buffer of those names
# exists before the first global placement. Left in, they kept the west stall group's AO22 gate at the east edge,
# 409 um from its only load (runs/tile_grid_pitch.rst, section Cluster on the new tile).
# Name each buffer on its own, because remove_buffers with no name it can match strips every buffer, port buffers too.
set stale {}
foreach cell [get_cells -quiet {place* wire*}] {
    lappend stale [get_full_name $cell]
}
if {[llength $stale] > 0} {
    remove_buffers {*}$stale
}

# Name the members of each unit's box
set patterns [dict create]
for {set stream 0} {$stream < 12} {incr stream} {
    dict set patterns deskew_$stream "^gen_deskew\\\\\\\[$stream\\\\\\\]\\."
}
# The top registers select each cluster edge's status into a read register of its own (north_read, south_read,
# west_read, east_read) and the top's own into control_read, and the edge register belongs with its sources. Left
# to the placer, the edge registers sat by the control block, except that one of south_read stood in the channel
# between the tile rows, and its net to the read combination crossed tile u_tile_r0_c2 (blocked from M1 to M6) on
# the run of 1df0d9c: routed around the tile on M2 to M4, about 200 um for 118 um apart, it read 339.4 ps against
# the 320 ps edge limit at global route. In its edge's stall group the register reaches the read combination along
# a band or a channel, and the selects before it follow it.
foreach side {north south west east} {
    dict set patterns stall_$side "^(u_stall_$side\\.|u_top_registers\\.${side}_read)"
}
dict set patterns control {^((u_stall_tree|u_clock_control|u_ring_node|u_ring_crossing|u_ring_reset_synchronizer)\.|u_top_registers\.control_read)}

# Seed each box with its named registers and clock gates
set member [dict create]
set free {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} continue
    set name [$inst getName]
    set found ""
    dict for {unit pattern} $patterns {
        if {[regexp $pattern $name]} {
            set found $unit
            break
        }
    }
    if {$found eq ""} {
        if {![$master isSequential]} { lappend free $inst }
    } else {
        dict set member $inst $found
    }
}

# Name the nets that reach a port, directly or through the buffer that the flow puts on each port
# The ports are buffered before the first global placement (input* and output* cells), so a gate on a port
# would otherwise see only a buffer's net and join a box through its other pins.
set port_nets [dict create]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    dict set port_nets $net 1
    foreach iterm [$net getITerms] {
        set buffer [$iterm getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} continue
        foreach other [$buffer getITerms] {
            set other_net [$other getNet]
            if {$other_net ne "NULL" && [$other_net getSigType] eq "SIGNAL"} { dict set port_nets $other_net 1 }
        }
    }
}

# Pull in the gates that serve one box only
# Synthesis flattens the design, so its gates lose their module names and are found through their nets instead.
# Nets of wide fanout (resets, scan and test enables, the wavefront enable) say nothing about place and are skipped.
# Gates on a port or a tile pin stay with the placer, so that the valid gating and the stall inputs sit beside their pins.
for {set pass 0} {$pass < 6} {incr pass} {
    set still_free {}
    set joined 0
    foreach inst $free {
        set seen [dict create]
        set outside 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[dict exists $port_nets $net]} { set outside 1 }
            set others [$net getITerms]
            if {[llength $others] > 24} continue
            foreach other $others {
                set other_inst [$other getInst]
                if {[[$other_inst getMaster] isBlock]} { set outside 1 }
                if {[dict exists $member $other_inst]} {
                    dict incr seen [dict get $member $other_inst]
                }
            }
        }
        if {!$outside && [dict size $seen] == 1} {
            dict set member $inst [lindex [dict keys $seen] 0]
            incr joined
        } else {
            lappend still_free $inst
        }
    }
    set free $still_free
    if {$joined == 0} break
}

# Pull in the gates whose loads all lie in one box
# A gate between a stall input port, or the control block's registers, and one box's registers serves that box
# alone, whatever drives its inputs. Left to the placer, such gates stayed where the global placement had put
# the box's registers before this packing moved them: on the run of d41f019 the two gates between
# stall_west_in[1] and its group's register lay 225 um away by the control block (setup -142.8 ps after the tree).
# A gate on a port joins a box like any other here, since its loads decide its place; the port buffers sit by
# their pins.
for {set pass 0} {$pass < 6} {incr pass} {
    set still_free {}
    set joined 0
    foreach inst $free {
        set unit ""
        set serves 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {![$iterm isOutputSignal]} continue
            if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 25} { set serves 0; continue }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {![dict exists $member $other_inst]} { set serves 0; break }
                set other_unit [dict get $member $other_inst]
                if {$unit eq ""} { set unit $other_unit } elseif {$unit ne $other_unit} { set serves 0; break }
            }
        }
        if {$serves && $unit ne ""} {
            dict set member $inst $unit
            incr joined
        } else {
            lappend still_free $inst
        }
    }
    set free $still_free
    if {$joined == 0} break
}

# Add up each box's cell area
set area [dict create]
set cells [dict create]
dict for {inst unit} $member {
    set master [$inst getMaster]
    dict set cells $unit [expr {[dict exists $cells $unit] ? [dict get $cells $unit] + 1 : 1}]
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    dict set area $unit [expr {[dict exists $area $unit] ? [dict get $area $unit] + $cell_area : $cell_area}]
}

# Return a box of the given area, centred on x, between two y bounds
# A small group gets at least the width of a few scan flops, so that every cell fits across it.
proc column_box {area density x_centre bottom top} {
    set width [expr {max($area / $density / ($top - $bottom), 5.4)}]
    return [list [expr {$x_centre - $width / 2.0}] $bottom [expr {$x_centre + $width / 2.0}] $top]
}

# Return a box of the given area, centred on y, between two x bounds
proc row_box {area density y_centre left right} {
    set height [expr {max($area / $density / ($right - $left), 2.16)}]
    return [list $left [expr {$y_centre - $height / 2.0}] $right [expr {$y_centre + $height / 2.0}]]
}

# Lay out the boxes in the bands
# Each deskew buffer sits in front of its own tile's port group, with a strip along the die edge left free for the port buffers.
set north_bottom [expr {$array_top + $gap}]
set north_top [expr {$die_height - $margin - $strip}]
set south_bottom [expr {$margin + $strip}]
set south_top [expr {$y_origin - $gap}]
set west_left [expr {$margin + $strip}]
set west_right [expr {$x_origin - $gap}]
set east_left [expr {$array_right + $gap}]
set east_right [expr {$die_width - $margin - $strip}]
set boxes [dict create]
for {set column 0} {$column < 4} {incr column} {
    set x_centre [expr {$x_origin + $column * $x_step + $tile_width / 2.0}]
    dict set boxes deskew_$column [column_box [dict get $area deskew_$column] $density $x_centre $north_bottom $north_top]
    dict set boxes deskew_[expr {4 + $column}] [column_box [dict get $area deskew_[expr {4 + $column}]] $density $x_centre $south_bottom $south_top]
}
for {set row 0} {$row < 2} {incr row} {
    set y_centre [expr {$y_origin + (1 - $row) * $y_step + $tile_height / 2.0}]
    dict set boxes deskew_[expr {8 + $row}] [row_box [dict get $area deskew_[expr {8 + $row}]] $density $y_centre $west_left $west_right]
    dict set boxes deskew_[expr {10 + $row}] [row_box [dict get $area deskew_[expr {10 + $row}]] $density $y_centre $east_left $east_right]
}

# Put the control block above the centre channel with the north stall group beside it
# A middle north deskew buffer that would overlap it moves aside, partly over the channel beside its tile.
set control [column_box [dict get $area control] $density [expr {$die_width / 2.0}] $north_bottom $north_top]
dict set boxes control $control
set north_stall [column_box [dict get $area stall_north] $density 0 $north_bottom $north_top]
set north_width [expr {[lindex $north_stall 2] - [lindex $north_stall 0]}]
set north_right [expr {[lindex $control 0] - $gap}]
dict set boxes stall_north [list [expr {$north_right - $north_width}] $north_bottom $north_right $north_top]
lassign [dict get $boxes deskew_1] x1 y1 x2 y2
set shift [expr {min(0.0, $north_right - $north_width - $gap - $x2)}]
dict set boxes deskew_1 [list [expr {$x1 + $shift}] $y1 [expr {$x2 + $shift}] $y2]
lassign [dict get $boxes deskew_2] x1 y1 x2 y2
set shift [expr {max(0.0, [lindex $control 2] + $gap - $x1)}]
dict set boxes deskew_2 [list [expr {$x1 + $shift}] $y1 [expr {$x2 + $shift}] $y2]

# Put the other stall groups at the middle of their bands
dict set boxes stall_south [column_box [dict get $area stall_south] $density [expr {$die_width / 2.0}] $south_bottom $south_top]
set channel_centre [expr {$y_origin + $tile_height + ($y_step - $tile_height) / 2.0}]
dict set boxes stall_west [row_box [dict get $area stall_west] $density $channel_centre $west_left $west_right]
dict set boxes stall_east [row_box [dict get $area stall_east] $density $channel_centre $east_left $east_right]

# Move each unit's cells into its box, keeping the placer's order along both axes
# The global placer's own regions are not used, because it counts the whole die outside a region into the region's fixed area and diverges.
# Cells are spread evenly by rank, so the box fills at its planned density and legalization moves them little.
dict for {unit box} $boxes {
    lassign $box x1 y1 x2 y2
    set x1 [expr {max($x1, $margin)}]
    set x2 [expr {min($x2, $die_width - $margin)}]
    set y1 [expr {max($y1, $margin)}]
    set y2 [expr {min($y2, $die_height - $margin)}]
    set placed {}
    dict for {inst owner} $member {
        if {$owner ne $unit} continue
        set bounds [$inst getBBox]
        lappend placed [list $inst [expr {([$bounds xMin] + [$bounds xMax]) / 2.0}] [expr {([$bounds yMin] + [$bounds yMax]) / 2.0}]]
    }
    set count [llength $placed]
    set new_x [dict create]
    set rank 0
    foreach cell [lsort -real -index 1 $placed] {
        dict set new_x [lindex $cell 0] [expr {$x1 + ($rank + 0.5) / $count * ($x2 - $x1)}]
        incr rank
    }
    set rank 0
    foreach cell [lsort -real -index 2 $placed] {
        set inst [lindex $cell 0]
        set master [$inst getMaster]
        set x [expr {[dict get $new_x $inst] - [$master getWidth] / 2.0 / $dbu}]
        set y [expr {$y1 + ($rank + 0.5) / $count * ($y2 - $y1) - [$master getHeight] / 2.0 / $dbu}]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        incr rank
    }
    set fill [expr {[dict get $area $unit] / (($x2 - $x1) * ($y2 - $y1))}]
    puts [format "Pack %-12s %5d cells %7.1f um2 in %7.2f %7.2f %7.2f %7.2f, %.0f%% full" \
        $unit $count [dict get $area $unit] $x1 $y1 $x2 $y2 [expr {100 * $fill}]]
}
puts "Pack: [dict size $member] cells in [dict size $boxes] boxes, [llength $free] gates left to the placer"

# Put a buffer back on each input port that lost it
# The flow buffers every port before the first global placement, and the removal above takes some of those buffers
# with the wire* buffers behind them: on the run of 8a80f49 it reported 9,121 buffers removed for 2,230 names, and
# stall_south_in[0], stall_south_in[3] and stall_north_in[3] reached their gates with no buffer. Unbuffered, such
# a net is never repaired: the routed cluster read 353 ps of edge behind stall_north_in[3] and a hold miss of
# -3.2 to -4.6 ps behind stall_south_in[0], where no hold buffer was put on the port's own net. The new buffer is
# the flow's port buffer cell, at the port, with all the port's loads behind it; the clock ports keep their trees.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [lsearch -exact $clock_ports [$bterm getName]] >= 0} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set loads [$net getITerms]
    if {[llength $loads] == 0} continue
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set box [$bterm getBBox]
    insert_buffer -buffer_cell $::env(CLUSTER_PORT_BUFFER) -net [get_nets [$net getName]] \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name port_input -net_name port_input_net
    puts "Pack: input port [$bterm getName] buffered again ([llength $loads] loads)"
    incr port_buffers
}

# Start each long net that a tile drives into the top with a buffer beside the tile's pin
# No design repair of this flow buffers a net whose driver is a tile, so such a net stays one wire from the tile's
# output to its farthest load: the routed cluster of 8a80f49 had 100 of them over 60 um (up to 168 um), and the
# error output of u_tile_r1_c1 reached the control block at 341 ps against the 320 ps edge limit. With a buffer
# beside the pin the tile drives a few micrometres, and the design repair below sizes and extends the rest. Links
# into the band box in front of the tile lie within the reach and keep their single wire.
set reach_limit $::env(CLUSTER_TILE_NET_REACH)
set tile_buffers 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name==dfc_tile" *] -filter "direction==output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if {[llength $loads] == 0 || [llength [get_ports -quiet -of_objects $net]] > 0} continue
    set top_only 1
    foreach load $loads {
        if {[get_property [get_cells -of_objects $load] ref_name] eq "dfc_tile"} { set top_only 0; break }
    }
    if {!$top_only} continue
    set pin_box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    set reach 0.0
    foreach load $loads {
        set load_box [[sta::sta_to_db_pin $load] getBBox]
        set distance [expr {abs(([$load_box xMin] + [$load_box xMax]) / 2.0 / $dbu - $x) + abs(([$load_box yMin] + [$load_box yMax]) / 2.0 / $dbu - $y)}]
        set reach [expr {max($reach, $distance)}]
    }
    if {$reach <= $reach_limit} continue
    insert_buffer -buffer_cell $::env(CLUSTER_TILE_NET_BUFFER) -net $net -location [list $x $y] \
        -buffer_name tile_output -net_name tile_output_net
    incr tile_buffers
}
puts "Pack: $port_buffers input ports buffered again, $tile_buffers tile outputs over $reach_limit um buffered at their pins"

# Buffer the nets again from the packed places
# The fanout limit makes the core reset a tree, because as one net to about 14,000 flops it was buffered along its Steiner tree and took over 1 ns.
if {[llength $stale] + $port_buffers + $tile_buffers > 0} {
    estimate_parasitics -placement
    set_max_fanout 24 [current_design]
    repair_design
    puts "Pack: [llength $stale] placement buffers replaced"
}
