# ECO BY FLAVOR SWAP
# A repair round on the routed, filled database that changes only cell flavors (threshold voltage). The kit's L, R
# and SL cells of one size share one layout, so no wire moves and the extracted parasitics stay exact; the round
# reads them (HQS_ECO_SPEF, from flow/eco_extract.tcl) at both corners. It repairs, in order:
# - port-register skew: the clock buffers below each clock gate with early port registers go from L to R, level
#   by level from the gate down, until the earliest port register is inside the window less the guard band;
# - slew: the driver of each net over its slew limit goes to its SL flavor;
# - clock-pin slew: the driver of each register clock pin over a threshold goes to its SL flavor;
# - setup: the combinational cells of the paths under the setup margin go to SL, 20 paths a round;
# - hold: the data-path cells of the paths under the hold margin go one flavor slower (SL to L, L to R), where
#   their own setup slack allows it; a round that takes setup below its floor is undone. A path that this does
#   not mend needs new cells, which this round cannot add.
# Any swap whose new master has another footprint is an error, and so is any cell added, removed or moved.
source $::env(SCRIPTS_DIR)/load.tcl
# The margins are numbers in ps; Tcl's expr would compare any other word as a string and go on without an error.
foreach name {HQS_ECO_SKEW_GUARD HQS_ECO_CLOCK_SLEW HQS_ECO_SETUP_MARGIN HQS_ECO_HOLD_MARGIN HQS_ECO_HOLD_SETUP_ROOM} {
    if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
        error "eco-swap: $name must be a number of ps, not '[expr {[info exists ::env($name)] ? $::env($name) : {}}]'"
    }
}
# It starts from the router's database, whose wires the parasitics were extracted from, so that the round gives
# the same result each time it runs.
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(HQS_ECO_SPEF)
read_spef -corner fast $::env(HQS_ECO_SPEF)
source $::env(HQS_FLOW)/eco_skew.tcl
source $::env(HQS_FLOW)/eco_slew.tcl
source $::env(HQS_FLOW)/eco_state.tcl

set block [ord::get_db_block]
set before [hqs_instance_state]

# The same cell in another flavor: the suffix _L, _R or _SL of ASAP7 cell names
proc hqs_flavor {master flavor} {
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem old]} { return "" }
    set name $stem$flavor
    if {[[ord::get_db] findMaster $name] eq "NULL"} { return "" }
    return $name
}

proc hqs_swap {inst_name master} {
    set sta_inst [sta::find_instance $inst_name]
    if {$sta_inst eq "NULL" || $sta_inst eq ""} { error "eco-swap: no instance $inst_name" }
    set inst [sta::sta_to_db_inst $sta_inst]
    set old [$inst getMaster]
    set new [[ord::get_db] findMaster $master]
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
        error "eco-swap: $master has another footprint than [$old getName]"
    }
    replace_cell $sta_inst $master
}

hqs_eco_report "eco-swap: before the round"

# PORT-REGISTER SKEW
set period [get_property [get_clocks clk] period]
set window [expr {0.05 * $period * 1e-12}]
set guard [expr {$::env(HQS_ECO_SKEW_GUARD) * 1e-12}]
set patterns {axi_* dsp_* cpl_*}
lassign [hqs_port_skew_report clk $patterns $window] arrivals means ports
set floor [expr {[dict get $means slow] - $window + $guard}]
set gates {}
dict for {pin at} $arrivals {
    set inst_name [join [lrange [split $pin /] 0 end-1] /]
    if {![dict exists $ports $inst_name] || [dict get $at slow] >= $floor} continue
    set gate [hqs_clock_gate_of [get_pins $pin]]
    if {$gate eq ""} {
        puts "eco-swap: early port register $inst_name under no clock gate; not repaired"
        continue
    }
    dict lappend gates [get_full_name [$gate instance]] $pin
}
dict for {gate pins} $gates {
    # The clock buffers below the gate, by level
    set levels {}
    set frontier [list [get_pins -of_objects [sta::find_instance $gate] -filter "direction == output"]]
    while {[llength $frontier]} {
        set next {}
        set level {}
        foreach driver $frontier {
            foreach sink [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
                set inst [$sink instance]
                set cell [get_property $inst ref_name]
                if {[string match BUF* $cell] || [string match INV* $cell]} {
                    lappend level [get_full_name $inst]
                    lappend next [get_pins -of_objects $inst -filter "direction == output"]
                }
            }
        }
        if {[llength $level]} { lappend levels [lsort -unique $level] }
        set frontier $next
    }
    puts "eco-swap: clock gate $gate: [llength $pins] early port registers, [llength $levels] buffer levels"
    foreach level $levels {
        sta::worst_slack_cmd max
        set earliest 1.0
        foreach pin $pins {
            set earliest [expr {min($earliest, [dict get [hqs_clock_arrival [get_pins $pin] clk] slow])}]
        }
        if {$earliest >= $floor} break
        set swapped 0
        foreach inst_name $level {
            set master [get_property [sta::find_instance $inst_name] ref_name]
            set slower [hqs_flavor $master R]
            if {$slower ne "" && $slower ne $master && [string match *_L $master]} {
                hqs_swap $inst_name $slower
                incr swapped
            }
        }
        puts "eco-swap: $swapped buffers of this level to R"
    }
}
hqs_port_skew_report clk $patterns $window

# Each driver instance named in the dict's keys goes to its SL flavor; kind names it in the log.
proc hqs_drivers_to_sl {kind drivers} {
    foreach inst_name [dict keys $drivers] {
        set master [get_property [sta::find_instance $inst_name] ref_name]
        set faster [hqs_flavor $master SL]
        if {$faster eq "" || $faster eq $master} {
            puts "eco-swap: $kind driver $inst_name ($master) has no faster flavor; not repaired"
            continue
        }
        hqs_swap $inst_name $faster
        puts "eco-swap: $kind driver $inst_name $master -> $faster"
    }
}

# SLEW
set drivers {}
foreach name [hqs_slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 1} { dict set drivers [get_full_name [$driver instance]] 1 }
}
hqs_drivers_to_sl slew $drivers

# CLOCK-PIN SLEW
# The driver of each register or clock-gate clock pin whose slew at the slow corner is over HQS_ECO_CLOCK_SLEW ps
# goes to its SL flavor. Sign-off judges clock-pin slew at TT against 60 ps, which this session has no corner for:
# rel-1's one miss read 64.4 ps there and 81.3 ps here (0.79 of it, at the L flavor), so 68 ps was taken for about
# 54 ps at TT. After its driver went to SL the same pin read 73.8 ps here and 60.79 ps at TT (0.82, run rel-2), so
# the threshold does not hold a margin to sign-off. A pin still over the threshold after the swap is reported; it
# needs a buffer, which this round cannot add.
proc hqs_clock_slew_pins {threshold} {
    set over {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        set slew [get_property $pin slew_max]
        if {$slew > $threshold} { lappend over [list [get_full_name $pin] $slew] }
    }
    return $over
}
set clock_slew $::env(HQS_ECO_CLOCK_SLEW)
set drivers {}
foreach item [hqs_clock_slew_pins $clock_slew] {
    lassign $item name slew
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
    puts [format "eco-swap: clock pin %s at %.1f ps, driven by %s" $name $slew [get_full_name $driver]]
    if {[llength $driver] == 1} { dict set drivers [get_full_name [$driver instance]] 1 }
}
hqs_drivers_to_sl clock $drivers
foreach item [hqs_clock_slew_pins $clock_slew] {
    puts [format "eco-swap: clock pin %s still at %.1f ps, over %s ps; not repaired" {*}$item $clock_slew]
}

# PATH CELLS
# The data-path cells of the paths that report_checks lists for one check, each once, in the order in which they
# first appear, as instance and master pairs: registers, latches, clock gates and clock-tree cells are left out.
# repair_timing's flavor swap stops this session in the global router's callback (no global route is loaded), so
# the rounds below read their paths from the report.
proc hqs_path_cells {delay count margin} {
    sta::redirect_string_begin
    report_checks -path_delay $delay -group_path_count $count -endpoint_path_count 1 -slack_max $margin -digits 4
    set text [sta::redirect_string_end]
    set cells {}
    foreach line [split $text "\n"] {
        if {![regexp {^\s+[-0-9.]+\s+[-0-9.]+\s+[\^v]\s+(\S+)/([A-Za-z0-9]+)\s+\((\S+)\)} $line -> inst pin master]} continue
        if {[dict exists $cells $inst]} continue
        if {[string match clkbuf* $inst] || [string match clkload* $inst]} continue
        if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} continue
        dict set cells $inst $master
    }
    return $cells
}

# SETUP
# Every combinational cell on the paths under the setup margin (slow corner, 20 paths a round) that is not SL yet
# goes to SL.
proc hqs_setup_swaps {margin rounds} {
    for {set round 0} {$round < $rounds} {incr round} {
        set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
        if {$wns >= $margin} break
        set cells {}
        dict for {inst master} [hqs_path_cells max 20 $margin] {
            set faster [hqs_flavor $master SL]
            if {$faster ne "" && $faster ne $master} { dict set cells $inst $faster }
        }
        puts [format "eco-swap: setup round %d: worst %.2f ps, %d cells to SL" $round $wns [dict size $cells]]
        if {![dict size $cells]} break
        dict for {inst master} $cells { hqs_swap $inst $master }
    }
    puts [format "eco-swap: setup after the swaps: worst %.2f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
}
hqs_setup_swaps $::env(HQS_ECO_SETUP_MARGIN) 8

# HOLD
# Every combinational cell on the paths under the hold margin (fast corner, 50 paths a round) goes one flavor
# slower: SL to L, L to R, the same footprint, so no wire moves. Registers, clock gates and clock-tree cells keep
# theirs. A cell goes only where the worst setup slack through its output at the slow corner is at least
# setup_room ps, about twice what one flavor step adds to a small cell there. After each round the worst setup
# slack must stay at or above the smaller of the setup margin and its value before the round; otherwise the
# round's swaps are undone and the step ends.
proc hqs_slower_flavor {master} {
    if {[string match *_SL $master]} { return [hqs_flavor $master L] }
    if {[string match *_L $master]} { return [hqs_flavor $master R] }
    return ""
}
proc hqs_hold_swaps {margin setup_margin setup_room rounds} {
    for {set round 0} {$round < $rounds} {incr round} {
        set whs [expr {[sta::worst_slack_cmd min] * 1e12}]
        set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
        if {$whs >= $margin} break
        set cells {}
        set held 0
        dict for {inst master} [hqs_path_cells min 50 $margin] {
            set slower [hqs_slower_flavor $master]
            if {$slower eq ""} continue
            set room 1.0
            foreach out [get_pins -of_objects [get_cells $inst] -filter "direction == output"] {
                set room [expr {min($room, [get_property $out slack_max])}]
            }
            if {$room * 1e12 < $setup_room} {
                incr held
                continue
            }
            dict set cells $inst [list $master $slower]
        }
        puts [format "eco-swap: hold round %d: worst hold %.2f ps, setup %.2f ps; %d cells one flavor slower, %d held by their setup slack" \
            $round $whs $wns [dict size $cells] $held]
        if {![dict size $cells]} break
        dict for {inst pair} $cells { hqs_swap $inst [lindex $pair 1] }
        set after [expr {[sta::worst_slack_cmd max] * 1e12}]
        if {$after < min($wns, $setup_margin)} {
            dict for {inst pair} $cells { hqs_swap $inst [lindex $pair 0] }
            puts [format "eco-swap: hold round %d undone: setup would fall to %.2f ps" $round $after]
            break
        }
    }
    puts [format "eco-swap: hold after the swaps: worst %.2f ps, setup %.2f ps" \
        [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}]]
}
hqs_hold_swaps $::env(HQS_ECO_HOLD_MARGIN) $::env(HQS_ECO_SETUP_MARGIN) $::env(HQS_ECO_HOLD_SETUP_ROOM) 8

# FOOTPRINTS
set changed 0
dict for {name now} [hqs_instance_state] {
    if {![dict exists $before $name]} { error "eco-swap: new instance $name" }
    lassign [dict get $before $name] master x y
    if {[lrange $now 1 2] ne [list $x $y]} { error "eco-swap: $name moved" }
    if {[lindex $now 0] ne $master} {
        incr changed
        set old [[ord::get_db] findMaster $master]
        if {[$old getWidth] != [[[$block findInst $name] getMaster] getWidth]} { error "eco-swap: $name changed footprint" }
    }
}
if {[llength [$block getInsts]] != [dict size $before]} { error "eco-swap: the instance count changed" }
puts "eco-swap: $changed cells changed flavor, no cell added, removed or moved"

hqs_eco_report "eco-swap: after the round"
orfs_write_db $::env(RESULTS_DIR)/5_5_swap.odb
