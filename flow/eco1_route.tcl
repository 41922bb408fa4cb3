# LOAD
# The ECO's placed database with every routed net held as fixed shapes (flow/eco_hold_wires.py), so that only the
# nets without wires are routed: the changed nets, and the nets that passed within 0.04 um of their pins on M1 or
# M2. Held wires that cross a new gate's pins had left the router with shorts that it could not remove.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HQS_ECO1_INPUT) $::env(HQS_ECO1_SDC)
set block [ord::get_db_block]

# PIN ACCESS
# The router rewrites every pin's access point when it ends, and crashed there (dbITerm::setAccessPoint) on the
# access points that the release route had stored. They are cleared, so that pin access is computed afresh for
# every cell; this changes no shape.
set slots 0
set masters [dict create]
foreach inst [$block getInsts] {
    set slots [expr {max($slots, [$inst getPinAccessIdx] + 1)}]
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    $inst setPinAccessIdx -1
}
dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            for {set slot 0} {$slot < $slots} {incr slot} {
                $mpin clearPinAccess $slot
            }
        }
    }
}
foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
}

# GLOBAL ROUTE
source $::env(FASTROUTE_TCL)
source $::env(HQS_FLOW)/grt_layers.tcl
global_route -congestion_iterations 30 -verbose

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -drc_report_iter_step 1 -verbose 1 -droute_end_iter 64
set names {}
foreach file {eco1_changed_nets.txt eco1_freed_nets.txt} {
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
    error "eco1: [llength $unrouted] changed nets have no wires: [lrange $unrouted 0 9]"
}
puts "eco1: [llength $names] changed and freed nets routed"
orfs_write_db $::env(RESULTS_DIR)/$::env(HQS_ECO1_OUTPUT)
