# CHANGED REGION
# The ECO's gates and the nets that were routed again, over the region that they span with 5 um around it. Headless
# save_image cannot highlight, so the picture is drawn from a copy in memory that keeps only the new gates, the
# macros and the wires of the rerouted nets; nothing is written back.
# HQS_IMAGE_CELLS: glob patterns of the new cells' names (default eco1_u_*, release 1.1's)
read_db $::env(HQS_IMAGE_ODB)
set cells [expr {[info exists ::env(HQS_IMAGE_CELLS)] ? $::env(HQS_IMAGE_CELLS) : {eco1_u_*}}]
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set rerouted [dict create]
foreach file $::env(HQS_IMAGE_NETS) {
    set listing [open $file]
    foreach name [split [string trim [read $listing]] "\n"] {
        dict set rerouted $name 1
    }
    close $listing
}
set xs {}
set ys {}
foreach inst [$block getInsts] {
    set new 0
    foreach pattern $cells {
        if {[string match $pattern [$inst getName]]} { set new 1 }
    }
    if {$new} {
        set bbox [$inst getBBox]
        lappend xs [$bbox xMin] [$bbox xMax]
        lappend ys [$bbox yMin] [$bbox yMax]
    } elseif {![[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
    }
}
if {![llength $xs]} {
    error "image: no ECO gate found"
}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $rerouted [$net getName]] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set area [list [expr {[tcl::mathfunc::min {*}$xs] / $units - 5.0}] [expr {[tcl::mathfunc::min {*}$ys] / $units - 5.0}] \
               [expr {[tcl::mathfunc::max {*}$xs] / $units + 5.0}] [expr {[tcl::mathfunc::max {*}$ys] / $units + 5.0}]]
save_image -resolution 0.1 -area $area \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M8 false} -display_option {Layers/M9 false} $::env(HQS_IMAGE)
