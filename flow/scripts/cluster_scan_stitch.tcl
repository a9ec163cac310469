# Cluster scan chains by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place coarsely when the flow skipped this placement
# Pins and tiles are fixed at the floorplan, so the flow has nothing to place here, and the chains need cell locations.
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { lappend scan_flops $inst }
}
if {![[lindex $scan_flops 0] isPlaced]} {
    global_placement -density [place_density_with_lb_addon] -overflow 0.3 \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Pack the units into their boxes, so that the chains follow the flops' final neighbourhoods
source flow/scripts/cluster_pack.tcl

# Return the clock port that drives a net, through clock gates and buffers
proc clock_port {net} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} { return [clock_port [$input getNet]] }
        }
    }
    return ""
}

# Return flop names in a serpentine over bands, from the top band down
proc serpentine {flops band_height} {
    set keyed {}
    foreach flop $flops {
        lassign $flop name x y
        set band [expr {-int($y / $band_height)}]
        lappend keyed [list $name $band [expr {($band % 2) ? -$x : $x}]]
    }
    set names {}
    foreach flop [lsort -integer -index 1 [lsort -real -index 2 $keyed]] { lappend names [lindex $flop 0] }
    return $names
}

# Split a list into count runs of equal length
proc equal_runs {items count} {
    set runs {}
    set first 0
    for {set run 0} {$run < $count} {incr run} {
        set length [expr {[llength $items] / $count + ($run < [llength $items] % $count ? 1 : 0)}]
        lappend runs [lrange $items $first [expr {$first + $length - 1}]]
        incr first $length
    }
    return $runs
}

# Move an output port onto a new driver and remove the tie or buffer it leaves idle
# A net that still links a tile chain to its top segment loses the port's name, or netlist writers print it as the port.
proc move_port {block port net} {
    set old [$port getNet]
    $port disconnect
    $port connect $net
    if {[llength [$old getBTerms]] > 0} return
    foreach iterm [$old getITerms] {
        if {![$iterm isOutputSignal]} {
            if {[$old getName] eq [$port getName]} { $old rename "[string map {[ _ ] {}} [$port getName]]_tile" }
            return
        }
    }
    foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
}

# Sort the flops by clock domain
set core {}
set ring {}
foreach inst $scan_flops {
    set box [$inst getBBox]
    set flop [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    switch [clock_port [[$inst findITerm CLK] getNet]] {
        clk { lappend core $flop }
        ring_clk { lappend ring $flop }
        default { utl::error FLW 903 "Scan flop [$inst getName] has no clock port." }
    }
}

# Return the number of cell inputs that a net reaches, through buffers and inverters
proc net_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        set output [[$iterm getInst] getFirstOutput]
        if {[regexp {^(BUF|INV)} [$master getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
            incr count [net_loads [$output getNet]]
        } else {
            incr count
        }
    }
    return $count
}

# Keep a head flop for each core chain beside the control pins
# A chain's scan_in port reaches its tile's scan input, up to 300 um across the die from the middle of the north edge,
# in half a cycle and into the tile's own setup. A top flop beside the port takes the port instead and gives that
# wire a whole cycle. Synchronizer stages, the registers that the tree stage takes out of the chains and registers
# whose output already drives more than two loads (the configuration broadcast among them) are not heads.
set pins_x [expr {[[$block getDieArea] xMax] / 2.0 / $dbu}]
set pins_y [expr {[[$block getDieArea] yMax] / double($dbu)}]
set skipped [concat $::env(SCAN_SYNC_STAGES) $::env(SCAN_CHAIN_OUT)]
set candidates {}
foreach flop $core {
    lassign $flop name x y
    set usable 1
    foreach pattern $skipped {
        if {[string match "*$pattern*" $name]} { set usable 0 }
    }
    set output [[[$block findInst $name] findITerm QN] getNet]
    if {$output ne "NULL" && [net_loads $output] > 2} { set usable 0 }
    if {$usable} { lappend candidates [list $name [expr {abs($x - $pins_x) + abs($y - $pins_y)}]] }
}
set heads {}
foreach candidate [lrange [lsort -real -index 1 $candidates] 0 15] {
    lappend heads [lindex $candidate 0]
}
set body {}
foreach flop $core {
    if {[lsearch -exact $heads [lindex $flop 0]] < 0} { lappend body $flop }
}
set core $body

# Give each of the 16 core chains a segment of top flops beside its tile
# Chains 2t and 2t+1 pass through tile t, so the segments follow the tiles in x by column and in y by row.
set band_height $::env(SCAN_BAND_HEIGHT)
set segments [dict create]
set columns [equal_runs [lsort -real -index 1 $core] 4]
for {set column 0} {$column < 4} {incr column} {
    set rows [equal_runs [lsort -decreasing -real -index 2 [lindex $columns $column]] 2]
    for {set row 0} {$row < 2} {incr row} {
        set tile [expr {4 * $row + $column}]
        set halves [equal_runs [lsort -real -index 1 [lindex $rows $row]] 2]
        dict set segments [expr {2 * $tile}] [serpentine [lindex $halves 0] $band_height]
        dict set segments [expr {2 * $tile + 1}] [serpentine [lindex $halves 1] $band_height]
    }
}
dict set segments 16 [serpentine $ring $band_height]

# Move each synchronizer second stage right behind its first stage
# A first stage must feed only its second stage, so no chain may pass from it to any other flop or port.
lassign $::env(SCAN_SYNC_STAGES) first_stage second_stage
dict for {chain order} $segments {
    set kept {}
    foreach name $order {
        if {[string first $second_stage $name] >= 0} continue
        lappend kept $name
        if {[string first $first_stage $name] >= 0} { lappend kept [string map [list $first_stage $second_stage] $name] }
    }
    dict set segments $chain $kept
}

# Put each head flop between its chain's scan_in port and the tile's scan input in shift mode
# A selector beside the tile's scan input takes the head flop's output while scan_en is high and the port
# otherwise, so that in functional mode the tile sees the port as the RTL has it. Without it, sign-off's rtl and
# equiv checks found the tile scan inputs differing from the RTL (16 of 2,536 macro inputs on the layout of d41f019),
# since a head flop's output carries its functional value there. The port's way through the selector is held off
# by scan_en in shift mode. In functional mode the tile's view times the path from its scan input to its first
# scan flop, and the cluster's functional constraints declare the path from the port false, as proven by
# make scan-false-path.
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach head $heads chain [lsort -integer [dict keys $segments]] {
    if {$head eq "" || $chain == 16} continue
    set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set inst [$block findInst $head]
    set output [$inst findITerm QN]
    set head_net [$output getNet]
    if {$head_net eq "NULL"} {
        set head_net [odb::dbNet_create $block "${head}_scan_qn"]
        $output connect $head_net
    }
    set selected_net [odb::dbNet_create $block "scan_head_select_net_$chain"]
    set tile_pin ""
    foreach iterm [$port_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set tile_pin $iterm
        $iterm disconnect
        $iterm connect $selected_net
    }
    lassign [$tile_pin getAvgXY] found pin_x pin_y
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] "scan_head_shift_n_$chain"]
    set selector [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_R] "scan_head_select_$chain"]
    set shift_n [odb::dbNet_create $block "scan_head_shift_n_net_$chain"]
    foreach cell [list $inverter $selector] {
        $cell setLocation $pin_x $pin_y
        $cell setPlacementStatus PLACED
    }
    [$inverter findITerm A] connect $scan_enable
    [$inverter findITerm Y] connect $shift_n
    [$selector findITerm A1] connect $scan_enable
    [$selector findITerm A2] connect $head_net
    [$selector findITerm B1] connect $shift_n
    [$selector findITerm B2] connect $port_net
    [$selector findITerm Y] connect $selected_net
    [$inst findITerm SI] connect $port_net
    puts $record "head $chain $head"
}

# Stitch each segment between the net that reaches the chain's output port and the port
# Core chains already run through their tiles in the RTL, and chain 16 is a bare feed-through there.
dict for {chain order} $segments {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set previous [$port getNet]
    if {$chain == 16} { set previous [[$block findBTerm "scan_in\[16\]"] getNet] }
    foreach name $order {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "${name}_scan_qn"]
            $output connect $previous
        }
    }
    move_port $block $port $previous
    set length [expr {[llength $order] + ($chain < 16)}]
    puts $record "segment $chain out scan_out\[$chain\] length $length inverting [expr {$length % 2}]"
    set position 0
    foreach name $order {
        puts $record "flop $chain $position $name"
        incr position
    }
    puts "Scan chain $chain: $length top flops, [expr {$length % 2 ? "inverting" : "not inverting"}]"
}
close $record
