# LAYOUT PICTURE
# Without a window only save_image's own display options apply: supply nets and the M8 and M9 mesh stay hidden
# so that the macros, the cells and the signal routes show.
read_db $::env(HQS_IMAGE_ODB)
set options [list -resolution 0.2 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M8 false} \
    -display_option {Layers/M9 false}]
save_image {*}$options $::env(HQS_IMAGE)

# STORE AND ITS CHANNELS
# The packet store's 16 macros with 10 um around them, at a finer resolution.
if {[info exists ::env(HQS_IMAGE_STORE)]} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set box {}
    foreach inst [$block getInsts] {
        if {![string match u_packet_store*u_macro [$inst getName]]} continue
        set bbox [$inst getBBox]
        set edges [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
        if {![llength $box]} {
            set box $edges
        } else {
            set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
                          [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
        }
    }
    if {![llength $box]} {
        error "image: no store macro found"
    }
    set area [lmap value $box sign {-1 -1 1 1} { expr {$value / double($units) + 10.0 * $sign} }]
    save_image -resolution 0.08 -area $area {*}[lrange $options 2 end] $::env(HQS_IMAGE_STORE)
}
