# CHANGED REGION
# The ECO's gates (highlighted) and the nets that were routed again, over the region that they span with 5 um around
# it, with supplies and the M8 and M9 mesh hidden.
read_db $::env(HQS_IMAGE_ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {![string match eco1_u_* [$inst getName]]} continue
    set bbox [$inst getBBox]
    lappend xs [$bbox xMin] [$bbox xMax]
    lappend ys [$bbox yMin] [$bbox yMax]
}
if {![llength $xs]} {
    error "image: no ECO gate found"
}
set area [list [expr {[tcl::mathfunc::min {*}$xs] / $units - 5.0}] [expr {[tcl::mathfunc::min {*}$ys] / $units - 5.0}] \
               [expr {[tcl::mathfunc::max {*}$xs] / $units + 5.0}] [expr {[tcl::mathfunc::max {*}$ys] / $units + 5.0}]]
select -type Inst -name eco1_u_* -highlight 0
set listing [open $::env(HQS_IMAGE_NETS)]
foreach name [split [string trim [read $listing]] "\n"] {
    select -type Net -name $name -highlight 1
}
close $listing
save_image -resolution 0.08 -area $area \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M8 false} -display_option {Layers/M9 false} $::env(HQS_IMAGE)
