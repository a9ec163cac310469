# Flat timing across the tile and the cluster

set started [clock seconds]
set corner $::env(FLAT_CORNER)
set structural [expr {[info exists ::env(FLAT_STRUCTURAL)] && $::env(FLAT_STRUCTURAL) eq "1"}]
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir

# Stop with the reason
proc fail {message} {
    puts "flat_timing: $message"
    puts "flat_timing: $::corner FAIL"
    exit 1
}

# Find the worst path of one kind as {slack startpoint endpoint}, keeping its report
# report_checks lists the worst path of each group, so the lowest slack of the file is taken.
proc worst_path {file args} {
    report_checks {*}$args -sort_by_slack -format full_clock_expanded -fields {capacitance slew} -digits 1 > $file
    set stream [open $file]
    set text [read $stream]
    close $stream
    set worst {}
    foreach block [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
        if {![regexp {^\s*(\S+)} $block -> start]
            || ![regexp {Endpoint: (\S+)} $block -> end]
            || ![regexp {(-?[0-9.]+)\s+slack \(} $block -> slack]} {
            fail "cannot read a path in $file"
        }
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack $start $end]
        }
    }
    return $worst
}

# Print the worst path of one kind, and return its slack
proc report_worst {label worst} {
    if {![llength $worst]} {
        puts "flat_timing: $::corner $label: no path"
        return ""
    }
    puts [format "flat_timing: %s %s %.1f ps, %s to %s" $::corner $label {*}$worst]
    return [lindex $worst 0]
}

# Check that every SPEF is there before anything is read
if {!$structural} {
    foreach spef [list $::env(FLAT_CLUSTER_SPEF) $::env(FLAT_TILE_SPEF)] {
        if {![file readable $spef]} {
            fail "cannot read $spef"
        }
    }
}

# Read every threshold voltage of this corner alone
set corner_tag [dict get {slow SS fast FF} $corner]
set libraries {}
foreach vt {R L SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [lsort [glob -nocomplain $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_2*.lib*]]
        if {[llength $found] == 0} {
            fail "no $corner_tag Liberty for $group ${vt}VT"
        }
        lappend libraries [lindex $found 0]
    }
}
puts "flat_timing: $corner corner, [llength $libraries] Liberty files"
foreach library $libraries {
    read_liberty $library
}

# Link the cluster with the tile's netlist under every tile instance
foreach netlist [list $::env(FLAT_TILE_NETLIST) $::env(FLAT_CLUSTER_NETLIST)] {
    if {![file readable $netlist]} {
        fail "cannot read $netlist"
    }
    puts "flat_timing: reading $netlist"
    read_verilog $netlist
}
link_design dfc_cluster
set tiles [lsort [lmap cell [get_cells -filter "ref_name == dfc_tile" *] { get_full_name $cell }]]
if {[llength $tiles] != 8} {
    fail "found [llength $tiles] instances of dfc_tile, not 8"
}
foreach tile $tiles {
    if {[llength [get_cells -quiet $tile/*]] == 0} {
        fail "$tile has no cells under it, so the tile netlist did not link"
    }
}
puts "flat_timing: linked dfc_cluster with [llength [get_cells -hierarchical *]] instances"

# Annotate the parasitics of both levels
# Read the cluster first: a SPEF read at the top replaces the whole network of a net, while a read under a
# tile adds the tile's side of each port net to the cluster's wires.
if {$structural} {
    puts "flat_timing: STRUCTURAL CHECK, no parasitics are read and clocks stay ideal"
} else {
    puts "flat_timing: reading $::env(FLAT_CLUSTER_SPEF)"
    read_spef $::env(FLAT_CLUSTER_SPEF)
    foreach tile $tiles {
        puts "flat_timing: reading $::env(FLAT_TILE_SPEF) under $tile"
        read_spef -path $tile $::env(FLAT_TILE_SPEF)
    }
}

# Apply the functional constraints
# Disable the tiles' clock roots while the SDC measures the mean register arrival, so that the port budgets count
# from the top's own registers as in sign-off, which reads each tile as its Liberty view. set_propagated_clock
# then makes the timer find the clock network again, or every tile register stays unclocked.
if {$structural} {
    source constraints/dfc_cluster_func.sdc
} else {
    set tile_clock_roots [get_pins -of_objects [get_nets [lmap tile $tiles { string cat $tile/clk }]] -filter "direction == input"]
    set_disable_timing $tile_clock_roots
    set ::clock_tree_built 1
    source constraints/dfc_cluster_func.sdc
    puts [format "flat_timing: %s mean register clock arrival of the top, clk %.1f ps, ring_clk %.1f ps" \
        $corner [mean_clock_arrival clk] [mean_clock_arrival ring_clk]]
    unset_disable_timing $tile_clock_roots
    set_propagated_clock [all_clocks]
}

# Carry the scan inputs' false path through the tiles' pins
# The functional constraints end it at the tiles' scan_in pins, which sign-off reads as macro pins. Here those pins
# are hierarchical and end no path, so the same exception is given through them.
set tile_scan_inputs [get_pins -quiet [lmap tile $tiles { string cat $tile/scan_in* }]]
if {[llength $tile_scan_inputs] != 4 * [llength $tiles]} {
    fail "found [llength $tile_scan_inputs] tile scan inputs, not [expr {4 * [llength $tiles]}]"
}
set_false_path -from $core_scan_inputs -through $tile_scan_inputs

# Show the reference pins that the port budgets count from
write_sdc -no_timestamp $out_dir/constraints_$corner.sdc
set stream [open $out_dir/constraints_$corner.sdc]
set references {}
foreach {match pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]*)\}\]} [read $stream]] {
    lappend references $pin
}
set references [lsort -unique $references]
close $stream
puts "flat_timing: port budgets count from [expr {[llength $references] ? [join $references {, }] : {the clock edge}}]"

# Check that every register is clocked
check_setup -no_clock > $out_dir/unclocked_$corner.txt
set stream [open $out_dir/unclocked_$corner.txt]
set text [read $stream]
close $stream
if {[regexp {There are (\d+) unclocked} $text -> unclocked]} {
    fail "$unclocked register clock pins without a clock, see $out_dir/unclocked_$corner.txt"
}

# Check that every loaded net has its parasitics
# Drivers with no load (the tree's dummy loads and spare tie cells) have no wire to annotate and are only counted.
if {!$structural} {
    report_parasitic_annotation -report_unannotated > $out_dir/annotation_$corner.txt
    set stream [open $out_dir/annotation_$corner.txt]
    set text [read $stream]
    close $stream
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n?(.*)$} $text \
              -> unannotated_count unannotated_list partial_count partial_list]} {
        fail "cannot read the annotation report $out_dir/annotation_$corner.txt"
    }
    puts "flat_timing: $unannotated_count drivers without parasitics, $partial_count partly annotated"
    set loadless 0
    set missing {}
    foreach name [split $unannotated_list\n$partial_list \n] {
        set name [string trim $name]
        if {$name eq ""} {
            continue
        }
        set pin [get_pins -quiet $name]
        set port [get_ports -quiet $name]
        set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
        set loads [get_pins -quiet -of_objects $net -filter "direction != output"]
        if {([llength $pin] || [llength $port]) && [llength $loads] == 0} {
            incr loadless
        } elseif {[llength [lappend missing $name]] == 10} {
            break
        }
    }
    if {[llength $missing]} {
        fail "drivers with a load and without full parasitics, such as [join $missing {, }]"
    }
    puts "flat_timing: every driver without parasitics has no load ($loadless)"
}

# Report the worst paths both ways
set setup [report_worst "worst setup" [worst_path $out_dir/setup_$corner.txt -path_delay max -group_path_count 5]]
set hold [report_worst "worst hold" [worst_path $out_dir/hold_$corner.txt -path_delay min -group_path_count 5]]
if {![string is double -strict $setup] || ![string is double -strict $hold]} {
    fail "no constrained path was timed"
}

# Report the port paths, whose budgets count from the reference pins
report_worst "setup from an input port" [worst_path $out_dir/setup_from_port_$corner.txt -path_delay max -from [all_inputs -no_clocks]]
report_worst "hold from an input port" [worst_path $out_dir/hold_from_port_$corner.txt -path_delay min -from [all_inputs -no_clocks]]
report_worst "setup to an output port" [worst_path $out_dir/setup_to_port_$corner.txt -path_delay max -to [all_outputs]]
report_worst "hold to an output port" [worst_path $out_dir/hold_to_port_$corner.txt -path_delay min -to [all_outputs]]

# Report the paths across the tile boundary
set tile_inputs {}
set tile_outputs {}
foreach tile $tiles {
    lappend tile_inputs {*}[get_pins $tile/* -filter "direction == input && name != clk"]
    lappend tile_outputs {*}[get_pins $tile/* -filter "direction == output"]
}
report_worst "setup into a tile" [worst_path $out_dir/setup_into_tile_$corner.txt -path_delay max -through $tile_inputs]
set hold_into [report_worst "hold into a tile" [worst_path $out_dir/hold_into_tile_$corner.txt -path_delay min -through $tile_inputs]]
report_worst "setup out of a tile" [worst_path $out_dir/setup_out_of_tile_$corner.txt -path_delay max -through $tile_outputs]
report_worst "hold out of a tile" [worst_path $out_dir/hold_out_of_tile_$corner.txt -path_delay min -through $tile_outputs]

# Report the paths inside each tile
set tile_clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict lappend tile_clock_pins [lindex [split [get_full_name $pin] /] 0] $pin
}
set tile_data_pins {}
foreach pin [all_registers -data_pins] {
    dict lappend tile_data_pins [lindex [split [get_full_name $pin] /] 0] $pin
}
set setup_inside {}
set hold_inside {}
foreach tile $tiles {
    set from [dict get $tile_clock_pins $tile]
    set to [dict get $tile_data_pins $tile]
    set worst [worst_path $out_dir/setup_inside_${tile}_$corner.txt -path_delay max -from $from -to $to]
    if {[llength $worst] && (![llength $setup_inside] || [lindex $worst 0] < [lindex $setup_inside 0])} {
        set setup_inside $worst
    }
    set worst [worst_path $out_dir/hold_inside_${tile}_$corner.txt -path_delay min -from $from -to $to]
    if {[llength $worst] && (![llength $hold_inside] || [lindex $worst 0] < [lindex $hold_inside 0])} {
        set hold_inside $worst
    }
}
report_worst "setup inside a tile" $setup_inside
set hold_inside [report_worst "hold inside a tile" $hold_inside]
if {$hold_inside eq "" || $hold_into eq ""} {
    fail "no hold path ends inside a tile"
}
puts [format "flat_timing: %s tile hold margin in the cluster %.1f ps (inside a tile %.1f ps, into a tile %.1f ps)" \
    $corner [expr {min($hold_inside, $hold_into)}] $hold_inside $hold_into]

# Judge
set peak [lindex [exec grep VmHWM /proc/[pid]/status] 1]
puts [format "flat_timing: %s took %d s, peak memory %.1f GB" $corner [expr {[clock seconds] - $started}] [expr {$peak / 1048576.0}]]
if {$setup < 0 || $hold < 0} {
    fail [format "negative slack at the %s corner, setup %.1f ps, hold %.1f ps" $corner $setup $hold]
}
if {$structural} {
    puts "flat_timing: $corner PASS as a structural check only, without parasitics and with ideal clocks"
    exit 0
}
puts "flat_timing: $corner PASS"
exit 0
