# LAYOUT PICTURE
# Without a window only save_image's own display options apply: supply nets and the M8 and M9 mesh stay hidden
# so that the macros, the cells and the signal routes show.
read_db $::env(HQS_IMAGE_ODB)
set display [list \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M8 false} \
    -display_option {Layers/M9 false}]
save_image -resolution 0.2 {*}$display $::env(HQS_IMAGE)

# STORE AND ITS CHANNELS
# The packet store's 16 macros with 10 um around them, at a finer resolution.
if {[info exists ::env(HQS_IMAGE_STORE)]} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![string match u_packet_store*u_macro [$inst getName]]} continue
        set bbox [$inst getBBox]
        lappend xs [$bbox xMin] [$bbox xMax]
        lappend ys [$bbox yMin] [$bbox yMax]
    }
    if {![llength $xs]} {
        error "image: no store macro found"
    }
    set area [list [expr {[tcl::mathfunc::min {*}$xs] / $units - 10.0}] [expr {[tcl::mathfunc::min {*}$ys] / $units - 10.0}] \
                   [expr {[tcl::mathfunc::max {*}$xs] / $units + 10.0}] [expr {[tcl::mathfunc::max {*}$ys] / $units + 10.0}]]
    save_image -resolution 0.08 -area $area {*}$display $::env(HQS_IMAGE_STORE)
}
