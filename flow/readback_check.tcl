# READ BACK
# The detailed router's first pass and its checker on a window of a routed database (HQS_READBACK_WINDOW, x0 y0 x1
# y1 in um). Neither may find a marker inside the window less 2 um. HQS_READBACK_DAMAGE is for the selftest: rules
# keeps the nets' non-default rules for the router, and short puts an M2 obstruction across a wire.
read_db $::env(HQS_READBACK_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set out $::env(HQS_READBACK_OUT)
file mkdir $out
set damage none
if {[info exists ::env(HQS_READBACK_DAMAGE)] && $::env(HQS_READBACK_DAMAGE) ne ""} {
    set damage $::env(HQS_READBACK_DAMAGE)
}
if {$damage ni {none rules short}} {
    error "readback: unknown damage $damage"
}

# WINDOW
# The router's first pass visits every tile of the block (45 minutes and 32 GB at 12 threads, run eco-2), so the
# check keeps the cells that reach into the window, the nets with a pin on them and the nets whose wires reach into
# it. Every kept net keeps its wires. A net that lost pins to the cut loses its guides, which would fail the
# router's guide check, and it is not routed again, since it has wires.
lassign $::env(HQS_READBACK_WINDOW) x0 y0 x1 y1
set x0 [expr {round($x0 * $micron)}]
set y0 [expr {round($y0 * $micron)}]
set x1 [expr {round($x1 * $micron)}]
set y1 [expr {round($y1 * $micron)}]
set inside {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        dict set inside $inst 1
    }
}
set kept_nets {}
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set keep 0
    foreach iterm [$net getITerms] {
        if {[dict exists $inside [$iterm getInst]]} {
            set keep 1
            break
        }
    }
    if {!$keep} {
        set itr [odb::dbWirePathItr]
        $itr begin [$net getWire]
        while {!$keep && [$itr getNextPath $path]} {
            while {[$itr getNextShape $shape]} {
                set box [$shape cget -shape]
                if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                    set keep 1
                    break
                }
            }
        }
    }
    if {$keep} {
        dict set kept_nets $net [llength [$net getITerms]]
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $inside $inst]} {
        odb::dbInst_destroy $inst
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[dict exists $kept_nets $net]} {
        if {[llength [$net getITerms]] < [dict get $kept_nets $net]} {
            $net clearGuides
        }
        continue
    }
    foreach bterm [$net getBTerms] {
        odb::dbBTerm_destroy $bterm
    }
    odb::dbNet_destroy $net
}
remove_fillers
puts "readback: [dict size $inside] cells and [dict size $kept_nets] nets kept"

# DAMAGE
if {$damage eq "short"} {
    set done 0
    foreach net [dict keys $kept_nets] {
        set itr [odb::dbWirePathItr]
        $itr begin [$net getWire]
        while {!$done && [$itr getNextPath $path]} {
            while {[$itr getNextShape $shape]} {
                set box [$shape cget -shape]
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M2"} continue
                if {[$box xMin] < $x0 + 4 * $micron || [$box xMax] > $x1 - 4 * $micron} continue
                if {[$box yMin] < $y0 + 4 * $micron || [$box yMax] > $y1 - 4 * $micron} continue
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                odb::dbObstruction_create $block [$tech findLayer M2] \
                    [expr {$x - 20}] [expr {$y - 9}] [expr {$x + 20}] [expr {$y + 9}]
                set at "[expr {$x / double($micron)}] [expr {$y / double($micron)}]"
                puts "readback: M2 obstruction across [$net getName] at $at um"
                set done 1
                break
            }
        }
        if {$done} break
    }
}

# NON-DEFAULT RULES
# The router writes the pins' vias and patches of a net with a non-default rule under the default rule (TAPER in
# DEF), but reads every shape of the net back under the net's rule, pins included. The clock nets' rules
# (CTS_NDR_*) double the spacing on M1 to M5, so the pass flags those pins and vias near the rails (run
# readback-1). The rules are taken off for the route. The router writes every net again at its end, with all the
# shapes of a net under one rule, so each ruled net's wiring is copied first and put back afterwards.
proc hqs_wire_shapes {wire} {
    set itr [odb::dbWirePathItr]
    $itr begin $wire
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set shapes {}
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $shape]} {
            set box [$shape cget -shape]
            if {[$box isVia]} {
                set via [$box getTechVia]
                set name [expr {$via ne "NULL" ? [$via getName] : [[$box getVia] getName]}]
            } else {
                set name [[$box getTechLayer] getName]
            }
            lappend shapes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $shapes]
}
set held {}
foreach net [dict keys $kept_nets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} continue
    set copy [odb::dbWire_create $block]
    $copy append [$net getWire]
    lappend held $net $rule $copy [hqs_wire_shapes [$net getWire]]
    if {$damage ne "rules"} {
        $net setNonDefaultRule NULL
    }
}
puts "readback: [expr {[llength $held] / 4}] nets with a non-default rule held aside"

# INCREMENTAL PASS
# The same first pass as the ECO route (flow/eco_route.tcl): only nets without wires are routed, and there are none.
detailed_route -single_step_dr -output_drc $out/route_drc.rpt -verbose 1
drt::step_dr 7 0 3 8 0 8 0.95 3 1
set route_total [drt::detailed_route_num_drvs]
drt::step_end

# WIRES BACK
set moved {}
foreach {net rule copy shapes} $held {
    if {[hqs_wire_shapes [$net getWire]] ne $shapes} {
        lappend moved [$net getName]
    }
    $net setNonDefaultRule $rule
    odb::dbWire_destroy [$net getWire]
    [odb::dbWire_create $net] append $copy
    odb::dbWire_destroy $copy
}

# ROUTER'S CHECKER
# drt::check_drc checks tiles of 7 gcells with 0.5 um around each and reads the shapes within 4 um of the tile. A
# via is read whole when one of its layers reaches that far, a wire only where it does, and the markers on such a
# cut are kept although they lie outside the tile (run readback-1). A box narrower than 3.5 um cannot hold both a
# part of a tile's checked area and that tile's 4 um line, so the window is checked in boxes of 3 um.
set step [expr {3 * $micron}]
set cx0 [expr {$x0 + 2 * $micron}]
set cy0 [expr {$y0 + 2 * $micron}]
set cx1 [expr {$x1 - 2 * $micron}]
set cy1 [expr {$y1 - 2 * $micron}]
set boxes 0
set check_rpt $out/check_drc.rpt
set report [open $check_rpt w]
for {set x $cx0} {$x < $cx1} {incr x $step} {
    for {set y $cy0} {$y < $cy1} {incr y $step} {
        drt::check_drc -box [list $x $y [expr {min($x + $step, $cx1)}] [expr {min($y + $step, $cy1)}]] \
            -output_file $out/check_box.rpt
        set box_report [open $out/check_box.rpt]
        puts -nonewline $report [read $box_report]
        close $box_report
        incr boxes
    }
}
close $report
file delete $out/check_box.rpt

# MARKERS IN THE WINDOW
# Markers are counted inside the window less 2 um, away from the cells and pins that the cut took out.
proc hqs_count_markers {file x0 y0 x1 y1 micron} {
    set count 0
    set report [open $file]
    foreach line [split [read $report] "\n"] {
        set number {\s*([-0-9.]+)}
        if {[regexp "bbox = \\($number,$number\\) - \\($number,$number\\)" $line -> a b c d]} {
            if {$c * $micron >= $x0 && $a * $micron <= $x1 && $d * $micron >= $y0 && $b * $micron <= $y1} {
                incr count
            }
        }
    }
    close $report
    return $count
}
set route_markers [hqs_count_markers $out/route_drc.rpt $cx0 $cy0 $cx1 $cy1 $micron]
set check_markers [hqs_count_markers $check_rpt $cx0 $cy0 $cx1 $cy1 $micron]

# VERDICT
set window {}
foreach coordinate [list $cx0 $cy0 $cx1 $cy1] {
    lappend window [expr {$coordinate / double($micron)}]
}
puts "readback: window $window um, damage $damage"
puts "readback: incremental pass $route_markers markers in the window ($route_total in all)"
puts "readback: router's checker $check_markers markers in $boxes boxes"
puts "readback: [llength $moved] held nets changed by the router"
set failed {}
if {$route_markers} {
    lappend failed "$route_markers markers after the incremental pass"
}
if {$check_markers} {
    lappend failed "$check_markers markers from the router's checker"
}
if {[llength $moved]} {
    lappend failed "the router changed [llength $moved] held nets: [lrange $moved 0 4]"
}
if {[llength $failed]} {
    error "readback: FAIL: [join $failed {; }]"
}
puts "readback: PASS"
