# Scan segment order by clock leaf

# Return the late clock arrival at a register's clock pin
proc clock_arrival {inst} {
    return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

# Return the centre of a cell in microns
proc centre {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Return whether a register stays in its scan chain
proc chained_register {inst} {
    if {![string match SDF* [[$inst getMaster] getName]]} { return 0 }
    foreach pattern $::env(SCAN_CHAIN_OUT) {
        if {[string match $pattern [$inst getName]]} { return 0 }
    }
    return 1
}

# Order the top's scan segments by clock leaf and stitch them again
# Segments were stitched by location before the tree, so a scan input often follows a flop on another branch
# whose edge comes earlier, which the hold repair then has to pad. The new order keeps the flops of one leaf
# net together and walks from leaf to leaf, nearest first, charging a move onto a later edge by distance.
# Each synchronizer pair stays together. Registers on early taps sit 200 to 300 ps ahead of every other
# register, so any successor in a chain, or the scan output, would miss hold by that much. They leave the
# chains, and each takes its scan input from its own data input.
proc order_scan_segments {chains_in_path chains_out_path penalty tolerance label} {
    set block [ord::get_db_block]
    set segments [dict create]
    set head_lines {}
    set chains_in [open $chains_in_path]
    while {[gets $chains_in line] >= 0} {
        if {[regexp {^flop (\d+) (\d+) (\S+)} $line -> chain position name]} {
            dict lappend segments $chain $name
        } elseif {[regexp {^head (\d+) } $line -> chain]} {
            lappend head_lines $line
        }
    }
    close $chains_in

    lassign $::env(SCAN_SYNC_STAGES) first_stage second_stage
    set moved 0
    set segment_lines {}
    set chains_out [open $chains_out_path w]
    foreach line $head_lines {
        puts $chains_out $line
    }
    dict for {chain names} $segments {
        set insts {}
        foreach name $names { lappend insts [$block findInst $name] }
        set start [[[lindex $insts 0] findITerm SI] getNet]
        set port [$block findBTerm "scan_out\[$chain\]"]

        # Form units of one flop, or of a synchronizer pair, and group them by leaf net
        set units {}
        set outside 0
        foreach inst $insts {
            set name [$inst getName]
            if {[string first $second_stage $name] >= 0} { continue }
            set unit [list $inst]
            if {[string first $first_stage $name] >= 0} {
                lappend unit [$block findInst [string map [list $first_stage $second_stage] $name]]
            }
            set last [lindex $unit end]
            set entry [list $unit [clock_arrival $inst] [clock_arrival $last] {*}[centre $inst] {*}[centre $last]]
            if {![chained_register $inst]} {
                set scan_input [$inst findITerm SI]
                $scan_input disconnect
                $scan_input connect [[$inst findITerm D] getNet]
                incr outside
                continue
            }
            lappend units $entry
        }
        set groups [dict create]
        set group_order {}
        foreach entry $units {
            set key [[[lindex [lindex $entry 0] 0] findITerm CLK] getNet]
            set key [$key getName]
            if {![dict exists $groups $key]} { lappend group_order $key }
            dict lappend groups $key $entry
        }

        # Keep the group nearest the scan output for the end of the walk
        # A segment that ends where the walk happens to stop can leave the port's path a die's width long.
        set port_box [$port getBBox]
        set dbu [$block getDbUnitsPerMicron]
        set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
        set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
        set final ""
        foreach key [lrange $group_order 1 end] {
            foreach entry [dict get $groups $key] {
                set distance [expr {abs([lindex $entry 5] - $port_x) + abs([lindex $entry 6] - $port_y)}]
                if {$final eq "" || $distance < $final_distance} {
                    set final $key
                    set final_distance $distance
                }
            }
        }

        # Walk the groups from the one that holds the segment's first flop
        set order {}
        set current [lindex $group_order 0]
        set remaining [lsearch -all -inline -not -exact [lrange $group_order 1 end] $final]
        set walk [dict get $groups $current]
        while {1} {
            foreach entry $walk { lappend order $entry }
            if {[llength $remaining] == 0} break
            set tail [lindex $walk end]
            lassign $tail unit first_arrival last_arrival first_x first_y last_x last_y
            set best ""
            foreach key $remaining {
                set members [dict get $groups $key]
                foreach direction {forward backward} {
                    set candidate [expr {$direction eq "forward" ? $members : [lreverse $members]}]
                    set head [lindex $candidate 0]
                    set distance [expr {abs([lindex $head 3] - $last_x) + abs([lindex $head 4] - $last_y)}]
                    set later [expr {max(0.0, [lindex $head 1] - $last_arrival - $tolerance)}]
                    set cost [expr {$distance + $penalty * $later}]
                    if {$best eq "" || $cost < $best_cost} {
                        set best $key
                        set best_cost $cost
                        set best_walk $candidate
                    }
                }
            }
            set walk $best_walk
            set remaining [lsearch -all -inline -not -exact $remaining $best]
        }

        # End with the last group, its flop nearest the port last
        if {$final ne ""} {
            set members [dict get $groups $final]
            set head [lindex $members 0]
            set tail [lindex $members end]
            if {abs([lindex $head 5] - $port_x) + abs([lindex $head 6] - $port_y) <
                abs([lindex $tail 5] - $port_x) + abs([lindex $tail 6] - $port_y)} {
                set members [lreverse $members]
            }
            foreach entry $members { lappend order $entry }
        }

        # Stitch the new order from the segment's start to its port
        set previous $start
        set length 0
        foreach entry $order {
            foreach inst [lindex $entry 0] {
                set scan_input [$inst findITerm SI]
                if {[$scan_input getNet] ne $previous} {
                    $scan_input disconnect
                    $scan_input connect $previous
                    incr moved
                }
                set previous [[$inst findITerm QN] getNet]
                puts $chains_out "flop $chain $length [$inst getName]"
                incr length
            }
        }
        # The port takes the last flop's output through a buffer of its own, since that output also feeds logic and
        # a port must not meet logic directly: the buffer that drives the port alone is kept, else one is added.
        # Either way the buffer stands beside the port. A kept buffer had stood beside the tail of the order
        # before the tree, and on the clean run of 8a80f49 the new tail of chain 13 lay at the north edge while
        # that buffer stayed at the south edge, so the scan output ran down the die and back (setup -86.3 ps at
        # global route, runs/scan_out_ports.rst).
        set old [$port getNet]
        set driver ""
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        set own_buffer [expr {$driver ne "" && [string match "BUF*" [[$driver getMaster] getName]]
                              && [llength [$old getITerms]] == 1}]
        set box [$port getBBox]
        set core [$block getCoreArea]
        if {$own_buffer} {
            set buffer $driver
            set buffer_input [$driver findITerm A]
            if {[$buffer_input getNet] ne $previous} {
                $buffer_input disconnect
                $buffer_input connect $previous
            }
        } else {
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)] \
                "scan_out_buffer_${chain}_$label"]
        }
        set master [$buffer getMaster]
        set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        if {!$own_buffer} {
            set port_net [odb::dbNet_create $block "scan_out_${chain}_$label"]
            $port disconnect
            $port connect $port_net
            [$buffer findITerm Y] connect $port_net
            [$buffer findITerm A] connect $previous
            if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
                odb::dbNet_destroy $old
            } elseif {[$old getName] eq [$port getName]} {
                $old rename "[string map {[ _ ] {}} [$port getName]]_old_$label"
            }
        }
        if {$length + $outside != [llength $names]} {
            utl::error FLW 910 "Scan segment $chain has $length flops and $outside outside after the new order, [llength $names] before."
        }
        set total [expr {$length + [llength [lsearch -all -regexp $head_lines "^head $chain "]]}]
        lappend segment_lines "segment $chain out scan_out\[$chain\] length $total inverting [expr {$total % 2}]"
        puts "$label: scan segment $chain, $length flops in [dict size $groups] clock groups, $outside taken out"
    }
    foreach line $segment_lines {
        puts $chains_out $line
    }
    close $chains_out
    puts "$label: $moved scan inputs moved"
    return $moved
}
