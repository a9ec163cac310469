# Read the cluster's RTL with the hardened tile as a macro
# The RTL gives each tile instance the cluster's LANES. The macro is hardened at that same count (flow.mk passes
# one LANES to both levels) and its Liberty cell takes no parameter, so the overrides are dropped before the
# hierarchy is checked: the tile cell is set aside, the hierarchy elaborated, the override removed and the cell
# read again. The rest follows the flow's own canonicalize step.

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_design_sources

set tile_libs [lsearch -all -inline [concat $::env(LIB_FILES)] *dfc_tile*]
if { [llength $tile_libs] == 0 } {
    error "cluster_canonicalize: no dfc_tile Liberty among LIB_FILES"
}
delete =dfc_tile
hierarchy -top $::env(DESIGN_NAME)
setparam -unset LANES t:dfc_tile
read_liberty -overwrite -setattr liberty_cell -lib {*}$tile_libs
read_liberty -overwrite -setattr liberty_cell -unit_delay -wb -ignore_miss_func -ignore_buses {*}$tile_libs
hierarchy -check -top $::env(DESIGN_NAME)

opt_clean -purge
if { $::env(SYNTH_REPEATABLE_BUILD) } {
    setattr -unset src *
    setattr -mod -unset src *
}
write_rtlil $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
