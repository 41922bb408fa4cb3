source $::env(HQS_FLOW)/cts_leaves.tcl

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $::env(HQS_MODE_SDC)
estimate_parasitics -placement

# PORT-REGISTER SKEW AT THE TREE
# The tree builder balances gated branches coarsely: rel-4's tree left the 518 port registers under the two AXI
# write-data gates (u_axi_front.g_hold[*].u_gate) up to 82.8 ps early at SS, against a window of 58.8 ps, and
# those gates' clock pins early enough that their enables, which come from axi_wvalid in the same cycle, missed
# setup by 5.7 ps at global route. Each clock gate above an early port register gets a delay buffer ahead of its
# clock pin here, before timing repair, slowed down the ladder while its earliest port register is early and its
# latest stays inside the window, both less HQS_TREE_SKEW_GUARD ps (flow/eco_skew.tcl, the post-route round's
# procedure). Timing repair then sees the final clock arrivals, and where a buffer went in, the budgets are read
# again, since the mean arrival that they count from moves.
source $::env(HQS_FLOW)/eco_skew.tcl
if {[dict size [hqs_core_port_skew_repair $::env(HQS_TREE_SKEW_GUARD)]]} {
    source $::env(HQS_MODE_SDC)
    estimate_parasitics -placement
}
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
# Both corners are loaded, so setup is repaired at the slow one and hold, with its margin, at the fast one.
repair_timing_helper -setup
# The worst hold path before its repair, for the run's record
report_checks -path_delay min -fields {slew cap fanout} -digits 1
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
