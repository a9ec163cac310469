# Cluster power grid

# Supply connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Band rails and straps
# M5 and M6 stop at the tiles, whose own grid uses those layers.
lassign $::env(CLUSTER_M5_STRAP) m5_width m5_spacing m5_pitch m5_offset
lassign $::env(CLUSTER_M6_STRAP) m6_width m6_spacing m6_pitch m6_offset
lassign $::env(CLUSTER_M7_STRAP) m7_width m7_spacing m7_pitch m7_offset
define_pdn_grid -name cluster -voltage_domains CORE
add_pdn_stripe -grid cluster -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid cluster -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid cluster -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid cluster -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid cluster -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset

# Bump straps on M8 and M9
# A VDD and VSS pair is centred on every row and column of the bump lattice and repeats between them,
# so that each pad lands on several straps of its own rail and M8 and M9 spread its current as a mesh.
lassign $::env(CLUSTER_BUMP_STRAP) bump_width bump_spacing bump_pitch
set bump_pairs [expr {$::env(CLUSTER_BUMP_PITCH) / double($bump_pitch)}]
if {abs($bump_pairs - round($bump_pairs)) > 1e-6} {
    error "CLUSTER_BUMP_STRAP pitch $bump_pitch does not divide CLUSTER_BUMP_PITCH $::env(CLUSTER_BUMP_PITCH)"
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach {layer core_edge} [list M8 [$core yMin] M9 [$core xMin]] {
    set first [expr {$::env(CLUSTER_BUMP_OFFSET) - $core_edge / double($micron) - $bump_width - $bump_spacing / 2.0}]
    set offset [expr {$first - floor($first / $bump_pitch) * $bump_pitch}]
    add_pdn_stripe -grid cluster -layer $layer -width $bump_width -spacing $bump_spacing -pitch $bump_pitch -offset $offset
}

# Vias
# V6 and V8 arrays get a wider cut pitch, because pdngen's default spacing breaks the deck's via rules.
add_pdn_connect -grid cluster -layers {M1 M2}
add_pdn_connect -grid cluster -layers {M2 M5}
add_pdn_connect -grid cluster -layers {M5 M6}
add_pdn_connect -grid cluster -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid cluster -layers {M7 M8}
add_pdn_connect -grid cluster -layers {M8 M9} -cut_pitch 0.114

# Tile supply pins
# The cluster's M7 straps land on the tile's M6 straps.
define_pdn_grid -name tiles -macro -cells dfc_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}
