# Tile slew and capacitance repair after the global route stage's timing repair
# The stage repairs slew and capacitance first and timing after. The setup repair then takes buffers out, and on
# the scan-enable tree, which it works on for the test-mode paths to the root clock gates, a removed buffer hands
# all its loads to the buffer before it: with the 2.7 um M5 pitch one net came to 80 scan-enable pins, 471 ps of
# slew at the far pins on global-route parasitics and 520 ps extracted, against 320 ps. Slew and capacitance are
# therefore repaired once more on the stage's final netlist, and the changed nets routed again.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_route_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
