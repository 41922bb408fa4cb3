# SCAN CHAINS
# Sixteen chains stitched after global placement: chains 0 to 14 take the clk flops by clock-gate group (see
# CHAIN ORDER), chain 15 the pclk flops. SDFH has only QN, so each stage inverts and the chain list records it.
# The two stages of every synchronizer stay next to each other, first stage first, so no first stage feeds
# anything but its second stage and no chain ends on one.
set block [ord::get_db_block]
set db [ord::get_db]
set chains 16
set longest 700
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]

proc hqs_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The clock port behind a clock pin, through clock gates, buffers and inverters
proc hqs_clock_root {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [hqs_driver $net]
        if {$driver eq "NULL"} {
            return unknown
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return unknown
        }
    }
    return unknown
}

# A flop's successor inside its synchronizer: the scope's flop whose D it drives, directly or through one buffer
proc hqs_next_stage {inst members} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
            lappend nets [[$load findITerm Y] getNet]
        }
    }
    foreach net $nets {
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "D" && [dict exists $members [$load getName]]} {
                return [$load getName]
            }
        }
    }
    return ""
}

# FLOPS AND THEIR CLOCKS
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set flops [$inst getName] $inst
    }
}

# SYNCHRONIZER UNITS
set scopes {}
set listing [open $::env(RESULTS_DIR)/hqs_sync_scopes.txt]
while {[gets $listing line] >= 0} {
    if {[llength $line] == 2} {
        lappend scopes [lindex $line 0]
    }
}
close $listing

set unit_of {}
set units {}
foreach scope $scopes {
    set members {}
    dict for {name inst} $flops {
        if {[string first "$scope." [string map {\\ {}} $name]] == 0} {
            dict set members $name $inst
        }
    }
    set next {}
    set later {}
    dict for {name inst} $members {
        set successor [hqs_next_stage $inst $members]
        if {$successor ne ""} {
            dict set next $name $successor
            dict set later $successor 1
        }
    }
    dict for {name inst} $members {
        if {[dict exists $later $name]} continue
        set unit [list $name]
        while {[dict exists $next [lindex $unit end]]} {
            lappend unit [dict get $next [lindex $unit end]]
        }
        foreach member $unit {
            dict set unit_of $member 1
        }
        lappend units $unit
    }
}
set sync_units [llength $units]
dict for {name inst} $flops {
    if {![dict exists $unit_of $name]} {
        lappend units [list $name]
    }
}

# CHAIN ORDER
# Flops under different clock gates arrive at different times after the tree (cts-2 measured up to 127 ps
# between gated and ungated registers), so every hop of a chain from one gate's flops to another's is a likely
# hold repair on a scan input. Chains made of horizontal bands hopped between gates at almost every flop and
# needed thousands of hold buffers. Here each chain runs through whole clock-gate groups: the groups are taken
# by the centre of their flops from west to east, a group that does not fit in what is left of a chain is split
# by location, and within its part of a group a chain walks to the nearest flop not yet taken.
set grouped {core {} pclk {}}
foreach unit $units {
    set head [dict get $flops [lindex $unit 0]]
    set clock_net [[$head findITerm CLK] getNet]
    set root [hqs_clock_root $clock_net]
    if {$root eq "clk"} {
        set domain core
    } elseif {$root eq "pclk"} {
        set domain pclk
    } else {
        error "scan_stitch: [lindex $unit 0] is clocked from $root"
    }
    lassign [$head getLocation] x y
    set groups [dict get $grouped $domain]
    dict lappend groups [$clock_net getName] [list $x $y $unit]
    dict set grouped $domain $groups
}

# The groups of a domain as one list of entries, group after group by the x of their centres, each group's
# entries by x, and each entry tagged with its group
proc hqs_group_sequence {groups} {
    set centres {}
    dict for {name entries} $groups {
        set sum 0.0
        foreach entry $entries {
            set sum [expr {$sum + [lindex $entry 0]}]
        }
        lappend centres [list $name [expr {$sum / [llength $entries]}]]
    }
    set sequence {}
    foreach centre [lsort -real -index 1 $centres] {
        set name [lindex $centre 0]
        foreach entry [lsort -real -index 0 [dict get $groups $name]] {
            lappend sequence [list {*}$entry $name]
        }
    }
    return $sequence
}

# A chain's flops in stitching order: each run of one group is walked nearest-first, starting from where the
# previous run ended, and the first run from the scan-in port
proc hqs_walk {entries start} {
    set order {}
    set here $start
    set index 0
    while {$index < [llength $entries]} {
        set group [lindex $entries $index 3]
        set run {}
        while {$index < [llength $entries] && [lindex $entries $index 3] eq $group} {
            lappend run [lindex $entries $index]
            incr index
        }
        while {[llength $run]} {
            lassign $here hx hy
            set best 0
            set best_distance 1e30
            set position 0
            foreach entry $run {
                set distance [expr {abs([lindex $entry 0] - $hx) + abs([lindex $entry 1] - $hy)}]
                if {$distance < $best_distance} {
                    set best $position
                    set best_distance $distance
                }
                incr position
            }
            set entry [lindex $run $best]
            set run [lreplace $run $best $best]
            lappend order {*}[lindex $entry 2]
            set here [lrange $entry 0 1]
        }
    }
    return $order
}

proc hqs_port_place {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CHAIN MEMBERSHIP
set core_entries [hqs_group_sequence [dict get $grouped core]]
set core_flops 0
foreach entry $core_entries {
    incr core_flops [llength [lindex $entry 2]]
}
set target [expr {int(ceil($core_flops / double($chains - 1)))}]
if {$target > $longest} {
    error "scan_stitch: $core_flops clk flops need chains of $target, over $longest"
}
set members [lrepeat $chains {}]
set part {}
set count 0
set chain 0
foreach entry $core_entries {
    set size [llength [lindex $entry 2]]
    if {$count + $size > $target && $chain < $chains - 2} {
        lset members $chain [hqs_walk $part [hqs_port_place [$block findBTerm "scan_in\[$chain\]"]]]
        incr chain
        set part {}
        set count 0
    }
    lappend part $entry
    incr count $size
}
lset members $chain [hqs_walk $part [hqs_port_place [$block findBTerm "scan_in\[$chain\]"]]]
lset members 15 [hqs_walk [hqs_group_sequence [dict get $grouped pclk]] [hqs_port_place [$block findBTerm "scan_in\[15\]"]]]
set hops 0
foreach order $members {
    set previous ""
    foreach name $order {
        set net [[[dict get $flops $name] findITerm CLK] getNet]
        if {$previous ne "" && $net ne $previous} {
            incr hops
        }
        set previous $net
    }
}
puts "scan_stitch: $hops hops between clock-gate groups"

# STITCHING

proc hqs_buffer_at {name master input output place} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    lassign $place x y
    set x [expr {max([$core xMin], min([$core xMax] - 2000, $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - 2000, $y))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# A net that drives nothing but tie cells or buffers of ties, with those cells
proc hqs_remove_tied {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isOutputSignal] || ![regexp {^(TIELO|TIEHI|BUF)} $master]} {
            error "scan_stitch: [$net getName] is driven by [$inst getName] ($master), not a tie"
        }
        set input [expr {[string match BUF* $master] ? [[$inst findITerm A] getNet] : "NULL"}]
        odb::dbInst_destroy $inst
        if {$input ne "NULL" && [llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
            hqs_remove_tied $input
        }
    }
    odb::dbNet_destroy $net
}

# SCAN ENABLE TREE
# One buffer for the flops of each 25 um tile, driven from scan_en, so that repair starts from a tree and not
# from one net with a pin on every flop. A tile with more than HQS_SE_FANOUT flops splits them into groups of at
# most that many (halving the group along the longer side of its bounding box, at the median), each with a leaf
# buffer of its own at the group's centre, driven by the tile's buffer. Run rel-3 left one tile's flops on a
# single net of 86 SE pins in a 12 x 8 um area, which repair kept whole and the router strung out: its far pins
# read 0.39 ns of slew against the 0.32 ns limit.
proc hqs_se_groups {insts limit} {
    if {[llength $insts] <= $limit} {
        return [list $insts]
    }
    set xs {}
    set ys {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set keyed {}
    foreach inst $insts {
        lappend keyed [list [lindex [$inst getLocation] $axis] [$inst getName] $inst]
    }
    # lsort is stable: equal coordinates keep the order of their names
    set sorted [lsort -integer -index 0 [lsort -index 1 $keyed]]
    set half [expr {[llength $sorted] / 2}]
    set low {}
    set high {}
    foreach item [lrange $sorted 0 [expr {$half - 1}]] {
        lappend low [lindex $item 2]
    }
    foreach item [lrange $sorted $half end] {
        lappend high [lindex $item 2]
    }
    return [concat [hqs_se_groups $low $limit] [hqs_se_groups $high $limit]]
}

proc hqs_centre {insts} {
    set sx 0
    set sy 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        incr sx $x
        incr sy $y
    }
    return [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}

set se_fanout $::env(HQS_SE_FANOUT)
if {![string is integer -strict $se_fanout] || $se_fanout < 2} {
    error "scan_stitch: HQS_SE_FANOUT must be an integer of at least 2, not '$se_fanout'"
}
set tile [expr {25 * [$block getDbUnitsPerMicron]}]
set scan_enable [[$block findBTerm scan_en] getNet]
set leaves {}
dict for {name inst} $flops {
    lassign [$inst getLocation] x y
    dict lappend leaves "[expr {int(($x - [$core xMin]) / $tile)}] [expr {int(($y - [$core yMin]) / $tile)}]" $inst
}
set leaf_master [$db findMaster BUFx4_ASAP7_75t_L]
set se_groups 0
set se_largest 0
dict for {key tile_flops} $leaves {
    lassign $key column row
    set tile_net [odb::dbNet_create $block "scan_en_tile_${column}_$row"]
    set place [list [expr {[$core xMin] + int(($column + 0.5) * $tile)}] [expr {[$core yMin] + int(($row + 0.5) * $tile)}]]
    hqs_buffer_at "scan_en_buffer_${column}_$row" $leaf_master $scan_enable $tile_net $place
    set groups [hqs_se_groups $tile_flops $se_fanout]
    set index 0
    foreach group $groups {
        set leaf_net $tile_net
        if {[llength $groups] > 1} {
            set leaf_net [odb::dbNet_create $block "scan_en_tile_${column}_${row}_$index"]
            hqs_buffer_at "scan_en_buffer_${column}_${row}_$index" $leaf_master $tile_net $leaf_net [hqs_centre $group]
        }
        foreach inst $group {
            [$inst findITerm SE] connect $leaf_net
        }
        set se_largest [expr {max($se_largest, [llength $group])}]
        incr se_groups
        incr index
    }
}
if {$se_largest > $se_fanout} {
    error "scan_stitch: a scan-enable leaf drives $se_largest flops, over HQS_SE_FANOUT ($se_fanout)"
}
puts "scan_stitch: scan_en drives [dict size $leaves] tile buffers and $se_groups leaf groups of at most $se_largest flops"

set out [open $::env(RESULTS_DIR)/hqs_scan_chains.csv w]
puts $out "chain,position,instance,clock,inversions"
for {set chain 0} {$chain < $chains} {incr chain} {
    set order [lindex $members $chain]
    if {![llength $order]} {
        error "scan_stitch: chain $chain is empty"
    }
    if {[llength $order] > $longest} {
        error "scan_stitch: chain $chain has [llength $order] flops"
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set pad_net [$scan_in getNet]
    if {$pad_net eq "NULL"} {
        set pad_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $pad_net
    }
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    hqs_buffer_at "scan_in_buffer_$chain" $buffer $pad_net $previous [hqs_port_place $scan_in]

    set position 0
    foreach name $order {
        set inst [dict get $flops $name]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "${name}_scan_qn"]
            [$inst findITerm QN] connect $previous
        }
        incr position
        puts $out "$chain,$position,$name,[expr {$chain == 15 ? "pclk" : "clk"}],$position"
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        hqs_remove_tied $old
    }
    set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $scan_out connect $port_net
    hqs_buffer_at "scan_out_buffer_$chain" $buffer $previous $port_net [hqs_port_place $scan_out]
    puts "scan_stitch: chain $chain, [llength $order] flops"
}
close $out
global_connect
puts "scan_stitch: [dict size $flops] flops in $chains chains, $sync_units synchronizer units kept whole"
