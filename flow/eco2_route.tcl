# LOAD
# The ECO's placed database with every routed net held as fixed shapes (flow/eco_hold_wires.py), so that only the
# nets without wires are routed: the changed nets, and the nets that passed within 0.04 um of a new gate's pins on M1
# or M2. Held wires that cross a new gate's pins had left the router with shorts that it could not remove.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HQS_ECO2_INPUT) $::env(HQS_ECO2_SDC)
set block [ord::get_db_block]

# PIN ACCESS
# The access points were computed before the nets were held (flow/eco2_edit.tcl), so that no held wire hides one;
# the router takes them as they are (-no_pin_access).

# GLOBAL ROUTE
source $::env(FASTROUTE_TCL)
source $::env(HQS_FLOW)/grt_layers.tcl
global_route -congestion_iterations 30 -verbose

# DETAILED ROUTE
detailed_route -no_pin_access -output_drc $::env(REPORTS_DIR)/eco2_route_drc.rpt -drc_report_iter_step 1 -verbose 1 \
    -droute_end_iter 64
set names {}
foreach file {eco2_changed_nets.txt eco2_freed_nets.txt} {
    set listing [open $::env(RESULTS_DIR)/$file]
    lappend names {*}[split [string trim [read $listing]] "\n"]
    close $listing
}
set unrouted {}
foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted]} {
    error "eco2: [llength $unrouted] changed nets have no wires: [lrange $unrouted 0 9]"
}
puts "eco2: [llength $names] changed and freed nets routed"
orfs_write_db $::env(RESULTS_DIR)/$::env(HQS_ECO2_OUTPUT)
