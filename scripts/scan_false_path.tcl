# Scan input false path

set level $::env(CHECK_LEVEL)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
    puts "scan_false_path: FAIL $message"
    incr ::failures
}

proc single_stage {master} {
    expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}
}

# Plant a scan input on a functional pin, or a tile's scan_en on test_mode, to see the check fail
if {[info exists ::env(CHECK_BAD)] && $::env(CHECK_BAD) && $level eq "tile"} {
    set net [[$block findBTerm "scan_in\[0\]"] getNet]
    set planted 0
    while {!$planted} {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                set data [$inst findITerm D]
                $data disconnect
                $data connect $net
                puts "scan_false_path: planted [$net getName] on [$inst getName]/D"
                set planted 1
                break
            }
            if {[single_stage $master]} {
                set net [[$inst findITerm Y] getNet]
                break
            }
        }
    }
}

if {[info exists ::env(CHECK_BAD)] && $::env(CHECK_BAD) && $level eq "cluster"} {
    set pin [[$block findInst u_tile_r0_c0] findITerm scan_en]
    $pin disconnect
    $pin connect [[$block findBTerm test_mode] getNet]
    puts "scan_false_path: planted test_mode on u_tile_r0_c0/scan_en"
}

# Follow scan_en through buffers and inverters
# Each net that carries scan_en gets its polarity: 0 where it equals scan_en, 1 where inverted.
set enable [dict create]
set queue [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net polarity
    if {[dict exists $enable [$net getName]]} continue
    dict set enable [$net getName] $polarity
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![single_stage $master]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        lappend queue [list $output [expr {$polarity ^ [string match INV* $master]}]]
    }
}
puts "scan_false_path: $level, scan_en reaches [dict size $enable] nets"

proc enable_polarity {net} {
    if {$net eq "NULL" || ![dict exists $::enable [$net getName]]} { return "" }
    return [dict get $::enable [$net getName]]
}

# Tile: every load of a scan input is a scan flop's SI pin whose SE is scan_en
# With scan_en at 0 each such flop captures D, so the scan inputs reach no state.
if {$level eq "tile"} {
    foreach bterm [$block getBTerms] {
        if {![string match {scan_in*} [$bterm getName]]} continue
        set flops 0
        set queue [list [$bterm getNet]]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[single_stage $master]} {
                    lappend queue [[$inst findITerm Y] getNet]
                } elseif {[string match SDF* $master] && $pin eq "SI"} {
                    if {[enable_polarity [[$inst findITerm SE] getNet]] ne "0"} {
                        fail "[$bterm getName] reaches [$inst getName]/SI, whose SE is not scan_en"
                    }
                    incr flops
                } else {
                    fail "[$bterm getName] reaches [$inst getName]/$pin ($master)"
                }
            }
            foreach port [$net getBTerms] {
                if {[$port getIoType] eq "OUTPUT"} {
                    fail "[$bterm getName] reaches output [$port getName] without a flop"
                }
            }
        }
        puts "scan_false_path: [$bterm getName] reaches $flops scan flop SI pins"
        if {$flops == 0} { fail "[$bterm getName] reaches no scan flop" }
    }
}

# Cluster: every tile's scan_en pin carries the cluster's scan_en
if {$level eq "cluster"} {
    set tiles 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "dfc_tile"} continue
        incr tiles
        if {[enable_polarity [[$inst findITerm scan_en] getNet]] ne "0"} {
            fail "[$inst getName]/scan_en does not carry scan_en"
        }
    }
    puts "scan_false_path: $tiles tiles checked"
    if {$tiles != 8} { fail "$tiles tiles found, 8 expected" }
}

if {$failures} {
    puts "scan_false_path: FAIL $level, $failures problems"
    exit 1
}
puts "scan_false_path: PASS $level"
