# PORT-REGISTER SKEW
# Sign-off wants every register on a port path of the core clock within 5% of the period of the mean clock
# arrival over all the clock's registers, at every corner (the sign-off tool's timing help, clocks). The tree
# builder leaves a few port registers early. This round puts a buffer between such a register's clock pin and
# its leaf net, and slows that buffer down a ladder of cells until the register's arrival at the slow corner is
# inside the window less a guard band. Arrivals are the midpoint of the early and the late arrival of the
# rising edge, as in the port budgets. Registers that are late are reported, not repaired.

# The midpoint of the early and late rising-edge arrival of clock at pin, in seconds, per corner: {corner seconds}
proc hqs_clock_arrival {pin clock} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner name]} continue
            if {$name ne $clock} continue
            dict lappend found $corner [$path arrival]
        }
        $paths finish
    }
    set midpoints {}
    dict for {corner values} $found {
        dict set midpoints $corner [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
    }
    return $midpoints
}

# Clock pins of the clock's registers, macros and clock gates left out
proc hqs_register_clock_pins {clock} {
    set pins {}
    foreach pin [sta::all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
        lappend pins $pin
    }
    return $pins
}

# Register instance names on paths from and to the ports named by patterns
proc hqs_port_register_names {patterns} {
    set names {}
    set inputs {}
    set outputs {}
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
    }
    foreach inst [get_fanout -from $inputs -endpoints_only -flat -only_cells] {
        dict set names [get_full_name $inst] 1
    }
    foreach inst [get_fanin -to $outputs -startpoints_only -flat -only_cells] {
        dict set names [get_full_name $inst] 1
    }
    return $names
}

# {pin_name {corner seconds}} for every register of the clock, and the means per corner
proc hqs_arrivals {clock} {
    sta::worst_slack_cmd max
    set arrivals {}
    set sums {}
    foreach pin [hqs_register_clock_pins $clock] {
        set at [hqs_clock_arrival $pin $clock]
        if {![dict size $at]} continue
        dict set arrivals [get_full_name $pin] $at
        dict for {corner time} $at { dict lappend sums $corner $time }
    }
    set means [dict map {corner values} $sums { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
    return [list $arrivals $means]
}

proc hqs_port_skew_report {clock patterns window} {
    lassign [hqs_arrivals $clock] arrivals means
    set ports [hqs_port_register_names $patterns]
    set worst {}
    dict for {pin at} $arrivals {
        if {![dict exists $ports [join [lrange [split $pin /] 0 end-1] /]]} continue
        dict for {corner time} $at {
            set off [expr {$time - [dict get $means $corner]}]
            if {![dict exists $worst $corner] || abs($off) > abs([lindex [dict get $worst $corner] 0])} {
                dict set worst $corner [list $off $pin]
            }
        }
    }
    dict for {corner entry} $worst {
        lassign $entry off pin
        puts [format "eco: port skew %s: worst %.1f ps at %s, mean %.1f ps, window %.1f ps" $corner \
            [expr {$off * 1e12}] $pin [expr {[dict get $means $corner] * 1e12}] [expr {$window * 1e12}]]
    }
    return [list $arrivals $means $ports]
}

# The clock pin of the clock gate that drives pin's clock through buffers and inverters, or "" if none does
proc hqs_clock_gate_of {pin} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} { return "" }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} { return "" }
        set inst [$driver instance]
        set cell [get_property $inst ref_name]
        if {[string match ICG* $cell]} { return [$inst find_pin CLK] }
        if {![string match BUF* $cell] && ![string match INV* $cell]} { return "" }
        set pin [$inst find_pin A]
        if {$pin eq "NULL" || $pin eq ""} { return "" }
    }
    return ""
}

# Delay the early port registers of clock at corner; window and guard in seconds. The tree builder balances the
# gated branches coarsely, so early port registers come in whole gated subtrees: each clock gate above an early
# port register gets a buffer ahead of its clock pin, slowed down the ladder while the earliest port register
# under it is early and the latest stays inside the window. Early port registers under no clock gate are
# reported, not repaired.
proc hqs_port_skew_repair {clock patterns corner window guard ladder} {
    lassign [hqs_port_skew_report $clock $patterns $window] arrivals means ports
    set mean [dict get $means $corner]
    set floor [expr {$mean - $window + $guard}]
    set late [expr {$mean + $window - $guard}]
    set gates {}
    set early 0
    dict for {pin at} $arrivals {
        set inst_name [join [lrange [split $pin /] 0 end-1] /]
        if {![dict exists $ports $inst_name]} continue
        set gate [hqs_clock_gate_of [get_pins $pin]]
        if {$gate ne ""} { dict lappend gates [get_full_name $gate] $pin }
        if {[dict get $at $corner] > $late} {
            puts [format "eco: port register %s late by %.1f ps at %s; not repaired" $inst_name \
                [expr {([dict get $at $corner] - $mean) * 1e12}] $corner]
        }
        if {[dict get $at $corner] >= $floor} continue
        incr early
        if {$gate eq ""} {
            puts [format "eco: port register %s early by %.1f ps at %s, under no clock gate; not repaired" \
                $inst_name [expr {($mean - [dict get $at $corner]) * 1e12}] $corner]
        }
    }
    # Only the gates with an early port register under them
    set chosen {}
    dict for {gate pins} $gates {
        set earliest 1.0
        foreach pin $pins { set earliest [expr {min($earliest, [dict get $arrivals $pin $corner])}] }
        if {$earliest < $floor} { dict set chosen $gate $pins }
    }
    puts "eco: $early early port registers at $corner, under [dict size $chosen] clock gates"
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set added {}
    dict for {gate pins} $chosen {
        set clock_pin [get_pins $gate]
        set gate_inst [sta::sta_to_db_inst [$clock_pin instance]]
        lassign [$gate_inst getLocation] x y
        set index [dict size $added]
        insert_buffer -buffer_cell [lindex $ladder 0] -load_pins $clock_pin \
            -buffer_name eco_skew_buf_$index -net_name eco_skew_net_$index \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        set buffer [[[[$gate_inst findITerm CLK] getNet] getFirstOutput] getInst]
        puts "eco: clock gate $gate: [llength $pins] port registers, buffer [$buffer getName]"
        dict set added [$buffer getName] [list 0 $pins]
    }
    # Slow each buffer down the ladder while the earliest of its port registers is early, and the next rung
    # would keep the latest inside the window
    for {set step 1} {$step < [llength $ladder]} {incr step} {
        sta::worst_slack_cmd max
        set slowed 0
        dict for {buffer entry} $added {
            lassign $entry rung pins
            set earliest 1.0
            set latest 0.0
            foreach pin $pins {
                set time [dict get [hqs_clock_arrival [get_pins $pin] $clock] $corner]
                set earliest [expr {min($earliest, $time)}]
                set latest [expr {max($latest, $time)}]
            }
            if {$earliest >= $floor || $rung + 1 >= [llength $ladder]} continue
            replace_cell [get_cells $buffer] [lindex $ladder [expr {$rung + 1}]]
            sta::worst_slack_cmd max
            set after 0.0
            foreach pin $pins { set after [expr {max($after, [dict get [hqs_clock_arrival [get_pins $pin] $clock] $corner])}] }
            if {$after > $late} {
                replace_cell [get_cells $buffer] [lindex $ladder $rung]
                continue
            }
            dict set added $buffer [list [expr {$rung + 1}] $pins]
            incr slowed
        }
        puts "eco: ladder step $step: $slowed buffers slowed"
        if {!$slowed} break
    }
    dict for {buffer entry} $added { puts "eco: $buffer is [lindex $ladder [lindex $entry 0]]" }
    hqs_port_skew_report $clock $patterns $window
    return $added
}

# The core clock's port-register skew repair: the port paths of the AXI, dispatch and completion interfaces, the
# sign-off window of 5% of the period at the slow corner, a guard band in ps, and the ladder from the tree's own
# buffer to the slowest delay cell. The tree stage (flow/cts_post.tcl) and the ECO round (flow/eco.tcl) call it.
proc hqs_core_port_skew_repair {guard_ps} {
    set period [get_property [get_clocks clk] period]
    return [hqs_port_skew_repair clk {axi_* dsp_* cpl_*} slow [expr {0.05 * $period * 1e-12}] \
        [expr {$guard_ps * 1e-12}] \
        {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
}
