# DETAILED ROUTING OF AN ECO'S CHANGED NETS
# The router's own schedule starts with three passes that visit every tile of the block; on a routed database
# they run in its incremental mode, which routes only the nets without wires, and a pass over this block took
# 45 minutes (run eco-2). This runs the router one pass at a time instead: one incremental pass, then only the
# passes that rip up nets around the markers left (ripup mode DRC or NEARDRC, the settings of the router's passes
# 3 to 32 in order, without its passes 17 and 25 that rip up every net of a tile). It stops when no marker is left
# or after max_passes of those passes (28 at most, the length of the list).
#
# The pass settings are size, offset, maze end iteration, DRC cost, marker cost, fixed shape cost, marker decay,
# ripup mode (0 DRC, 2 NEARDRC, 3 incremental) and follow-guide, with the router's shape cost of 8 and marker
# cost of 32.
proc hqs_route_changed_nets {drc_report max_passes} {
    set s 8
    set m 32
    set passes [list \
        [list 7  0  8 $s $m [expr {2 * $s}] 0.95 0 0] [list 7 -1  8 $s $m [expr {2 * $s}] 0.95 0 0] \
        [list 7 -2  8 $s $m [expr {2 * $s}] 0.95 0 0] [list 7 -3  8 $s $m [expr {2 * $s}] 0.95 0 0] \
        [list 7 -4  8 $s $m [expr {2 * $s}] 0.95 0 0] [list 7 -5  8 $s $m [expr {2 * $s}] 0.95 0 0] \
        [list 7 -6  8 $s $m [expr {2 * $s}] 0.95 0 0] \
        [list 7  0  8 [expr {2 * $s}] $m [expr {3 * $s}] 0.95 0 0] [list 7 -1  8 [expr {2 * $s}] $m [expr {3 * $s}] 0.95 0 0] \
        [list 7 -2  8 [expr {2 * $s}] $m [expr {3 * $s}] 0.95 0 0] [list 7 -3  8 [expr {2 * $s}] $m [expr {3 * $s}] 0.95 0 0] \
        [list 7 -4  8 [expr {2 * $s}] $m [expr {3 * $s}] 0.95 0 0] [list 7 -5  8 [expr {2 * $s}] $m [expr {4 * $s}] 0.95 0 0] \
        [list 7 -6  8 [expr {2 * $s}] $m [expr {4 * $s}] 0.95 0 0] \
        [list 7  0  8 [expr {4 * $s}] $m [expr {4 * $s}] 0.95 0 0] [list 7 -1  8 [expr {4 * $s}] $m [expr {4 * $s}] 0.95 0 0] \
        [list 7 -2  8 [expr {4 * $s}] $m [expr {10 * $s}] 0.95 0 0] [list 7 -3  8 [expr {4 * $s}] $m [expr {10 * $s}] 0.95 0 0] \
        [list 7 -4  8 [expr {4 * $s}] $m [expr {10 * $s}] 0.95 0 0] [list 7 -5  8 $s $m [expr {10 * $s}] 0.95 2 0] \
        [list 7 -6  8 [expr {4 * $s}] $m [expr {10 * $s}] 0.95 0 0] \
        [list 7  0  8 [expr {8 * $s}] [expr {2 * $m}] [expr {10 * $s}] 0.95 0 0] \
        [list 7 -1  8 [expr {8 * $s}] [expr {2 * $m}] [expr {10 * $s}] 0.95 0 0] \
        [list 7 -2  8 [expr {8 * $s}] [expr {2 * $m}] [expr {10 * $s}] 0.95 0 0] \
        [list 7 -3  8 [expr {8 * $s}] [expr {2 * $m}] [expr {10 * $s}] 0.95 0 0] \
        [list 7 -4  8 $s $m [expr {50 * $s}] 0.95 2 0] \
        [list 7 -5  8 [expr {8 * $s}] [expr {2 * $m}] [expr {50 * $s}] 0.95 0 0] \
        [list 7 -6  8 [expr {8 * $s}] [expr {2 * $m}] [expr {50 * $s}] 0.95 0 0]]
    detailed_route -single_step_dr -output_drc $drc_report -verbose 1
    puts "eco-route: incremental pass"
    drt::step_dr 7 0 3 $s 0 $s 0.95 3 1
    set markers [drt::detailed_route_num_drvs]
    puts "eco-route: $markers markers after the incremental pass"
    set done 0
    foreach pass $passes {
        if {$markers == 0 || $done >= $max_passes} break
        drt::step_dr {*}$pass
        incr done
        set markers [drt::detailed_route_num_drvs]
        puts "eco-route: $markers markers after marker pass $done ([lindex $pass 1] offset, ripup mode [lindex $pass 7])"
    }
    drt::step_end
    puts "eco-route: $done marker passes, $markers markers left"
    if {$markers != 0} {
        error "eco-route: $markers router markers left after $done marker passes"
    }
}
