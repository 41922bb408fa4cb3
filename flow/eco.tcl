# LOAD
# A routed and filled database (HQS_ECO_INPUT, by default the router's 5_3_fillcell.odb) with its extracted
# parasitics (flow/eco_extract.tcl, one set of rules for both corners), the slow corner for setup and the fast one
# for hold. The wires must be those of the extracted database: a flavor-swapped copy of it qualifies. Nets that the
# round changes are estimated again from their new routes.
# HQS_ECO_STEPS names the repairs to run, in their fixed order: skew (port-register skew), design (repair_design),
# split (one buffer on each net still over its slew limit), setup, hold. The round writes HQS_ECO_OUTPUT.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HQS_ECO_INPUT) 5_route.sdc
set steps $::env(HQS_ECO_STEPS)
foreach step $steps {
    if {$step ni {skew design split setup hold}} { error "eco: unknown step $step" }
}
puts "eco: input $::env(HQS_ECO_INPUT), steps $steps"
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(HQS_ECO_SPEF)
read_spef -corner fast $::env(HQS_ECO_SPEF)
source $::env(HQS_FLOW)/eco_state.tcl
hqs_eco_report "eco: before the round"

# PLACEMENT STATE
# Only new and resized cells may move: the others are locked around legalization.
set block [ord::get_db_block]
set before [hqs_instance_state]

# REPAIR
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# PORT-REGISTER SKEW
# Registers on the core clock's port paths within 5% of its period of the mean arrival, with a guard band of
# HQS_ECO_SKEW_GUARD ps. The ladder goes from the tree's own buffer to the slowest delay cell.
source $::env(HQS_FLOW)/eco_skew.tcl
set period [get_property [get_clocks clk] period]
puts "eco: clk period $period"
if {"skew" in $steps} {
    hqs_core_port_skew_repair $::env(HQS_ECO_SKEW_GUARD)
}
if {"design" in $steps} {
    repair_design -slew_margin $::env(HQS_ECO_SLEW_MARGIN) -cap_margin $::env(HQS_ECO_SLEW_MARGIN)
}
# One split of each net still over its slew limit at any corner. Until the changed nets are routed, their
# parasitics are the old net's, so the count printed after the split is not yet the routed figure.
source $::env(HQS_FLOW)/eco_slew.tcl
if {"split" in $steps} {
    hqs_split_slew_nets BUFx12f_ASAP7_75t_R 1
}
if {"setup" in $steps} {
    repair_timing -setup -setup_margin $::env(HQS_ECO_SETUP_MARGIN) -sequence "unbuffer,sizeup,swap,buffer"
}
if {"hold" in $steps} {
    repair_timing -hold -hold_margin $::env(HQS_ECO_HOLD_MARGIN)
}

# The flow's padding of one site each side holds in the round's legalization too.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
# Every net on a new, resized or moved cell loses its wires, so that the router draws it afresh.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $changed] nets to route again"
global_route -end_incremental
hqs_eco_report "eco: after the repairs, before routing"
if {[info exists ::env(HQS_ECO_DRY)] && $::env(HQS_ECO_DRY)} {
    puts "eco: HQS_ECO_DRY is set: the round stops before detailed routing and writes no database"
    exit
}

# ROUTING
# Nets that kept their wires enter the router as routed: its first three passes route only the nets without
# wires and leave the others in place, and the later passes rip up only around the markers that remain.
# HQS_ECO_ROUTE = steps runs the router one pass at a time: one pass that routes only the nets without wires,
# then passes that rip up only around markers (the router's own schedule from its fourth pass on, less its passes
# that rip up every net of the block), until no marker is left or HQS_ECO_ROUTE_PASSES passes have run.
set stem [file rootname $::env(HQS_ECO_OUTPUT)]
if {[info exists ::env(HQS_ECO_ROUTE)] && $::env(HQS_ECO_ROUTE) eq "steps"} {
    source $::env(HQS_FLOW)/eco_route.tcl
    hqs_route_changed_nets $::env(REPORTS_DIR)/${stem}_drc.rpt $::env(HQS_ECO_ROUTE_PASSES)
} else {
    detailed_route -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log
if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/$::env(HQS_ECO_OUTPUT)
