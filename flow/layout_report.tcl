set step $::env(HQS_LAYOUT_STEP)
set out $::env(HQS_LAYOUT_OUT)

# Every step writes its facts as Tcl lists, one a line, and ends them with "end". A step that stops early leaves no
# end line, so the summary fails it.
proc fact {args} {
    puts $::facts [list {*}$args]
}

proc entry {values key default} {
    if {[dict exists $values $key]} {
        return [dict get $values $key]
    }
    return $default
}

proc ps {seconds} {
    format %.2f [expr {$seconds * 1e12}]
}

if {$step eq "area"} {
    # AREA AND THRESHOLD MIX
    read_db $::env(HQS_LAYOUT_ODB)
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set facts [open $out/area.facts w]

    set core [$block getCoreArea]
    set core_x0 [expr {[$core xMin] / $micron}]
    set core_y0 [expr {[$core yMin] / $micron}]
    set core_x1 [expr {[$core xMax] / $micron}]
    set core_y1 [expr {[$core yMax] / $micron}]
    fact core [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]

    # Fillers and decaps are LEF class CORE SPACER. Tie cells are counted in the area but left out of the threshold mix.
    lassign $::env(HQS_LAYOUT_HALO) halo_x halo_y
    set groups {}
    set halos {}
    set whole 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
        switch -glob [$master getType] {
            BLOCK* {
                set group macro
                set box [$inst getBBox]
                set whole [expr {$whole + ([$box getDX] / $micron + 2 * $halo_x) * ([$box getDY] / $micron + 2 * $halo_y)}]
                lappend halos [list \
                    [expr {max($core_x0, [$box xMin] / $micron - $halo_x)}] [expr {max($core_y0, [$box yMin] / $micron - $halo_y)}] \
                    [expr {min($core_x1, [$box xMax] / $micron + $halo_x)}] [expr {min($core_y1, [$box yMax] / $micron + $halo_y)}]]
            }
            CORE_SPACER { set group filler }
            CORE_WELLTAP { set group tap }
            CORE_TIEHIGH - CORE_TIELOW { set group tie }
            CORE - CORE_* { set group logic }
            default { set group other }
        }
        dict incr groups "$group count"
        dict set groups "$group area" [expr {[entry $groups "$group area" 0.0] + $area}]
        if {$group eq "logic"} {
            if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} [$master getName] -> flavour]} {
                set flavour unknown
            }
            dict incr groups "vt $flavour"
        }
    }
    foreach group {logic tie tap filler macro other} {
        fact cells $group [entry $groups "$group count" 0] [entry $groups "$group area" 0.0]
    }
    foreach flavour {L R SL SRAM unknown} {
        fact vt $flavour [entry $groups "vt $flavour" 0]
    }

    # Whole halos give the utilization. For comparison they are also clipped to the core and merged where they
    # overlap, on a grid of their own edges.
    set xs [lsort -real -unique [concat $core_x0 $core_x1 {*}[lmap box $halos { lindex $box 0 }] {*}[lmap box $halos { lindex $box 2 }]]]
    set ys [lsort -real -unique [concat $core_y0 $core_y1 {*}[lmap box $halos { lindex $box 1 }] {*}[lmap box $halos { lindex $box 3 }]]]
    set covered 0.0
    for {set i 1} {$i < [llength $xs]} {incr i} {
        set x [expr {([lindex $xs $i-1] + [lindex $xs $i]) / 2}]
        for {set j 1} {$j < [llength $ys]} {incr j} {
            set y [expr {([lindex $ys $j-1] + [lindex $ys $j]) / 2}]
            foreach box $halos {
                lassign $box x0 y0 x1 y1
                if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                    set covered [expr {$covered + ([lindex $xs $i] - [lindex $xs $i-1]) * ([lindex $ys $j] - [lindex $ys $j-1])}]
                    break
                }
            }
        }
    }
    fact halo $halo_x $halo_y $whole $covered
    fact end
    close $facts
    exit
}

if {$step eq "timing"} {
    set mode $::env(HQS_LAYOUT_MODE)
    set corner $::env(HQS_LAYOUT_CORNER)
    set spef $::env(HQS_LAYOUT_SPEF)
    set facts [open $out/timing_${mode}_$corner.facts w]
    if {$spef ne "" && ![file readable $spef]} {
        error "no parasitics for corner $corner: $spef is missing"
    }

    # LIBRARIES
    # The kit's cells in the three flavours that the flow uses. The macros have one typical view, which every corner
    # reads, and the SDC derates it.
    suppress_message STA 1212
    set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    foreach flavour {LVT RVT SLVT} {
        foreach {part date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz} {
            read_liberty $kit/asap7sc7p5t_${part}_${flavour}_${corner}_nldm_$date
        }

        # The clock gate's falling arc from CLK to GCLK has a condition. Where case analysis holds ENA or SE at 1,
        # the timer takes it to disable the default arc, so no rising edge passes the gate and its registers lose
        # their clock (scan_en in shift mode). The condition is dropped from a copy of the library, which is read
        # and deleted.
        set name asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
        set handle [open $kit/$name]
        set text [read $handle]
        close $handle
        set mended [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
        if {!$mended} {
            error "$name: the clock gate's conditional arc is not found"
        }
        set copy $out/timing_${mode}_${corner}_$name
        set handle [open $copy w]
        puts -nonewline $handle $text
        close $handle
        read_liberty $copy
        file delete $copy
    }
    foreach macro $::env(HQS_LAYOUT_MACROS) {
        read_liberty $kit/$macro.lib
    }
    read_db $::env(HQS_LAYOUT_ODB)

    # A master without a timing view would leave its paths untimed.
    set untimed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        if {[sta::find_liberty_cell [$master getName]] eq "NULL"} {
            dict set untimed [$master getName] 1
        }
    }
    if {[dict size $untimed]} {
        error "no Liberty view for [join [dict keys $untimed] {, }]"
    }

    # PARASITICS
    # The flat layout's names hold slashes, so the SPEF may name another divider, which the reader must be told.
    proc read_parasitics {spef} {
        if {$spef eq ""} {
            estimate_parasitics -placement
            return
        }
        set divider /
        set handle [open $spef]
        while {[gets $handle line] >= 0} {
            if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
        }
        close $handle
        sta::set_path_divider $divider
        read_spef $spef
        sta::set_path_divider /
    }
    if {$spef eq ""} {
        # Without a SPEF the wires are estimated as the flow does, with the clock nets on M5.
        source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
        set_wire_rc -clock -layer M5
        fact parasitics estimated
    } else {
        fact parasitics spef $spef
    }
    read_parasitics $spef

    # CONSTRAINTS
    # The mode's SDC as sign-off reads it: clocks propagated through the built tree, on-chip variation. It is read
    # from the repository's root, and the parasitics are read again afterwards, since a reduced net does not see a
    # later set_load.
    set ::clock_tree_built 1
    foreach file $::env(HQS_LAYOUT_SDC) {
        source $file
    }
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    set_operating_conditions -analysis_type on_chip_variation
    read_parasitics $spef
    write_sdc -digits 4 $out/timing_${mode}_$corner.sdc

    # CLOCK TREE
    # A tree is missing where the clock port, through a chain of single buffers, reaches more than one register or
    # macro clock pin on one net.
    proc source_net {source} {
        if {[$source is_top_level_port]} {
            return [[$source term] net]
        }
        return [$source net]
    }

    proc clock_pin {pin} {
        expr {[get_property $pin is_register_clock] || [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]}
    }

    proc tree_root {source} {
        set net [source_net $source]
        while 1 {
            set loads [get_pins -of_objects $net -filter "direction == input"]
            if {![llength $loads]} {
                return [list [get_full_name $net] 0 0]
            }
            set cell [[lindex $loads 0] instance]
            if {[llength $loads] == 1 && ([[$cell liberty_cell] is_buffer] || [[$cell liberty_cell] is_inverter])} {
                set net [[get_pins -of_objects $cell -filter "direction == output"] net]
                continue
            }
            set clocked [llength [lmap pin $loads { if {![clock_pin $pin]} continue; set pin }]]
            return [list [get_full_name $net] [llength $loads] $clocked]
        }
    }

    # Every pin that the clock passes, from the port to the register and macro clock pins.
    proc tree_pins {source} {
        set pins {}
        set seen {}
        set nets [list [source_net $source]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach pin [get_pins -of_objects $net -filter "direction == input"] {
                lappend pins $pin
                set cell [$pin instance]
                if {[clock_pin $pin]} continue
                # The tree builder's dummy loads (clkload*) leave their outputs open.
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    if {[sta::is_clock $output] && [$output net] ne "NULL"} {
                        lappend pins $output
                        lappend nets [$output net]
                    }
                }
            }
        }
        return $pins
    }

    # Limits on clock-path slew, as the timer holds them after the SDC.
    set limits {}
    set handle [open $out/timing_${mode}_$corner.sdc]
    foreach line [split [read $handle] \n] {
        if {[regexp {^set_max_transition\s.*-clock_path\s.*?([0-9.eE+-]+)\s+\[get_clocks \{?([^\]\}]+)\}?\]} $line -> value names]} {
            foreach name $names {
                dict set limits $name [expr {min($value, [entry $limits $name inf])}]
            }
        }
    }
    close $handle

    # PORT REGISTERS
    # Registers that capture from an input or launch to an output with a port delay. Paths under set_max_delay
    # (resets, crossings) carry no port budget and are left out.
    set port_registers {}
    foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000000 -endpoint_path_count 1] {
        if {[$end is_path_delay] || !([$end is_check] || [$end is_latch_check])} continue
        dict set port_registers [get_full_name [[$end target_clk_path] pin]] input
    }
    set budgeted {}
    foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000000 -endpoint_path_count 1] {
        if {[$end is_output_delay]} {
            lappend budgeted [$end pin]
        }
    }
    if {[llength $budgeted]} {
        foreach pin [get_fanin -to $budgeted -flat -startpoints_only] {
            if {![$pin is_top_level_port]} {
                dict set port_registers [get_full_name $pin] output
            }
        }
    }

    # CLOCK ARRIVALS
    # The latency of each register is the one that the port budgets count from, as the sign-off procedure that the SDC
    # sources measures it: the active edge, midway between early and late, with clock gates and macros left out.
    foreach clock [all_clocks] {
        if {[$clock is_virtual]} continue
        set name [get_full_name $clock]
        fact clock $name [ps [sta::time_ui_sta [get_property $clock period]]] {*}[lmap pin [$clock sources] { get_full_name $pin }]
        lassign [::clock_arrival::measure $clock] - sinks means
        set latencies {}
        dict for {pin corners} $sinks {
            dict set latencies [get_full_name $pin] [ps [lindex $corners 1]]
        }
        fact sinks $name [dict size $latencies] {*}[expr {[dict size $latencies] ? [ps [lindex $means 1]] : {}}]
        set at_ports {}
        dict for {pin latency} $latencies {
            if {[dict exists $port_registers $pin]} {
                lappend at_ports [list $latency $pin [dict get $port_registers $pin]]
            }
        }
        foreach row [lsort -real -index 0 $at_ports] {
            fact port_register $name {*}$row
        }

        foreach source [$clock sources] {
            fact tree $name [get_full_name $source] {*}[tree_root $source]
            set slews {}
            foreach pin [tree_pins $source] {
                lappend slews [list [format %.2f [expr {[sta::time_ui_sta [get_property $pin slew_max]] * 1e12}]] [get_full_name $pin]]
            }
            set slews [lsort -real -decreasing -index 0 $slews]
            fact slew $name [get_full_name $source] [llength $slews] {*}[lindex $slews 0]
            if {[dict exists $limits $name]} {
                set limit [ps [sta::time_ui_sta [dict get $limits $name]]]
                fact slew_limit $name $limit
                foreach row $slews {
                    if {[lindex $row 0] <= $limit} break
                    fact slew_over $name {*}$row
                }
            } else {
                fact slew_limit $name none
            }
        }
    }

    # BIST SELECT
    # In func the BIST select register u_mbist.bist_active_q is free: the worst setup and hold slack of the paths
    # that start at it, by the kind of endpoint (the macros' pins, the arbiter, the AXI front end, the tracker,
    # anything else), in bist_select_MODE_CORNER.txt. The register and at least one path of each of the first four
    # kinds must be found.
    if {$mode eq "func"} {
        set select [get_pins -quiet {u_mbist.bist_active*$*/CLK}]
        if {[llength $select] != 1} {
            error "the BIST select flop u_mbist.bist_active* is not found once"
        }
        set kinds {macro {} arbiter u_arbiter.* front u_axi_front.* tracker u_tracker.* other *}
        set worst [dict create]
        foreach delay {max min} {
            foreach end [find_timing_paths -from $select -path_delay $delay -group_path_count 100000000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
                set endpoint [get_property $end endpoint]
                set pin [get_full_name $endpoint]
                if {[[[sta::sta_to_db_inst [$endpoint instance]] getMaster] isBlock]} {
                    set kind macro
                } else {
                    foreach {kind pattern} $kinds {
                        if {[string match $pattern $pin]} break
                    }
                }
                set slack [ps [sta::time_ui_sta [get_property $end slack]]]
                set key [list $kind $delay]
                if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
                    dict set worst $key [list $slack $pin]
                }
                dict incr worst [list $kind $delay count]
            }
        }
        set report [open $out/bist_select_${mode}_$corner.txt w]
        puts $report "# worst slack (ps) of the paths from [get_full_name $select], by endpoint kind: kind check endpoints slack endpoint"
        foreach {kind pattern} $kinds {
            foreach delay {max min} {
                set check [expr {$delay eq "max" ? "setup" : "hold"}]
                if {![dict exists $worst [list $kind $delay]]} {
                    if {$kind ne "other"} {
                        error "no $check path from the BIST select to the $kind"
                    }
                    continue
                }
                lassign [dict get $worst [list $kind $delay]] slack pin
                puts $report [list $kind $check [dict get $worst [list $kind $delay count]] $slack $pin]
            }
        }
        close $report
    }
    fact end
    close $facts
    exit
}

if {$step eq "summary"} {
    # SUMMARY
    set modes $::env(HQS_LAYOUT_MODES)
    set corners $::env(HQS_LAYOUT_CORNERS)
    set failed 0
    set checks {}
    set rows [list [join {check mode corner clock figure value unit limit result} ,]]

    proc check {result name detail} {
        lappend ::checks "$result $name: $detail"
        if {$result eq "FAIL"} {
            incr ::failed
        }
    }

    proc row {args} {
        lappend ::rows [join $args ,]
    }

    # {ok FACTS}, or {missing REASON} for a step that wrote nothing or stopped before its end line.
    proc read_facts {stem} {
        set reason "no error in [file tail $stem].log"
        if {[file exists $stem.log]} {
            set handle [open $stem.log]
            foreach line [split [read $handle] \n] {
                if {[regexp {^(Error|\[ERROR)} $line]} {
                    set reason $line
                    break
                }
            }
            close $handle
        } else {
            set reason "[file tail $stem].log is missing"
        }
        if {![file exists $stem.facts]} {
            return [list missing "no facts ($reason)"]
        }
        set handle [open $stem.facts]
        set facts [lmap line [split [read $handle] \n] { if {$line eq ""} continue; set line }]
        close $handle
        if {[lindex $facts end] ne "end"} {
            return [list missing "the step stopped early ($reason)"]
        }
        return [list ok $facts]
    }

    set report {}
    lappend report "Layout report on $::env(HQS_LAYOUT_ODB)" ""

    # AREA
    lassign [read_facts $out/area] status facts
    if {$status ne "ok"} {
        check FAIL area $facts
    } else {
        set count {}
        set area {}
        set flavours {}
        foreach fact $facts {
            switch [lindex $fact 0] {
                core { lassign $fact - core_width core_height }
                cells { lassign $fact - group number size; dict set count $group $number; dict set area $group $size }
                vt { dict set flavours [lindex $fact 1] [lindex $fact 2] }
                halo { lassign $fact - halo_x halo_y halo_area halo_inside }
            }
        }
        set core_area [expr {$core_width * $core_height}]
        set cells [expr {[dict get $area logic] + [dict get $area tie] + [dict get $area tap]}]
        set with_halos [expr {100 * ($cells + $halo_area) / $core_area}]
        set halos_inside [expr {100 * ($cells + $halo_inside) / $core_area}]
        set without_halos [expr {100 * ($cells + [dict get $area macro]) / $core_area}]
        set cells_only [expr {100 * $cells / $core_area}]
        set density [expr {100 * $cells / ($core_area - $halo_inside)}]
        set goal $::env(HQS_LAYOUT_UTILIZATION_PCT)

        lappend report "AREA" \
            [format "  %-28s %.2f x %.2f um, %.1f um2" core $core_width $core_height $core_area] \
            [format "  %-28s %d cells, %.1f um2" "logic cells" [dict get $count logic] [dict get $area logic]] \
            [format "  %-28s %d cells, %.1f um2" "tie cells" [dict get $count tie] [dict get $area tie]] \
            [format "  %-28s %d cells, %.1f um2" "tap cells" [dict get $count tap] [dict get $area tap]] \
            [format "  %-28s %d cells, %.1f um2, not counted" "fillers and decaps" [dict get $count filler] [dict get $area filler]] \
            [format "  %-28s %d, %.1f um2; %.1f um2 with %s x %s um halos, %.1f um2 of that in the core" macros \
                [dict get $count macro] [dict get $area macro] $halo_area $halo_x $halo_y $halo_inside] \
            [format "  %-28s %.2f%% (goal %s%%)" "utilization with halos" $with_halos $goal] \
            [format "  %-28s %.2f%%" "with halos inside the core" $halos_inside] \
            [format "  %-28s %.2f%%" "utilization without halos" $without_halos] \
            [format "  %-28s %.2f%%" "standard-cell utilization" $cells_only] \
            [format "  %-28s %.2f%%" "cell density outside halos" $density] \
            "  Cells are logic, tie and tap cells. Halos inside the core are clipped to it and merged where they overlap." ""
        row utilization "" "" "" with_halos_pct [format %.2f $with_halos] % $goal goal
        row utilization "" "" "" halos_inside_pct [format %.2f $halos_inside] % "" ""
        row utilization "" "" "" without_halos_pct [format %.2f $without_halos] % "" ""
        row utilization "" "" "" cells_pct [format %.2f $cells_only] % "" ""
        row utilization "" "" "" density_pct [format %.2f $density] % "" ""
        foreach group {logic tie tap filler macro} {
            row area "" "" "" ${group}_cells [dict get $count $group] "" "" ""
            row area "" "" "" ${group}_um2 [format %.2f [dict get $area $group]] um2 "" ""
        }
        row area "" "" "" core_um2 [format %.2f $core_area] um2 "" ""
        row area "" "" "" halo_um2 [format %.2f $halo_area] um2 "" ""
        row area "" "" "" halo_inside_um2 [format %.2f $halo_inside] um2 "" ""
        check GOAL utilization [format "%.2f%% with halos, goal %s%% (reported, not judged)" $with_halos $goal]
        if {[dict get $count other]} {
            check FAIL area/classes "[dict get $count other] instances of no known LEF class"
        }

        # The share counts instances. Fillers, decaps, taps and tie cells are not in the denominator.
        set limit $::env(HQS_LAYOUT_SLVT_PCT)
        set total [dict get $count logic]
        lappend report "THRESHOLD MIX of $total logic cells (fillers, decaps, taps, tie cells and macros left out)"
        foreach {flavour label} {SL SLVT L LVT R RVT SRAM SRAM unknown unknown} {
            set share [expr {$total ? 100.0 * [dict get $flavours $flavour] / $total : 0.0}]
            lappend report [format "  %-8s %7d  %6.2f%%" $label [dict get $flavours $flavour] $share]
            row slvt "" "" "" ${label}_cells [dict get $flavours $flavour] "" "" ""
        }
        lappend report ""
        set share [expr {$total ? 100.0 * [dict get $flavours SL] / $total : 0.0}]
        set result [expr {$total && $share <= $limit ? "PASS" : "FAIL"}]
        row slvt "" "" "" slvt_pct [format %.2f $share] % $limit $result
        check $result slvt [format "%.2f%% of %d logic cells are SLVT, limit %s%%" $share $total $limit]
        if {[dict get $flavours unknown]} {
            check FAIL slvt/flavour "[dict get $flavours unknown] logic cells of no known threshold flavour"
        }
    }

    # CLOCKS
    lassign $::env(HQS_LAYOUT_PORT_SKEW) skew_pct skew_floor
    set parasitics {}
    set unlimited {}
    set measured 0
    set port_table {}
    set slew_table {}
    foreach mode $modes {
        foreach corner $corners {
            lassign [read_facts $out/timing_${mode}_$corner] status facts
            if {$status ne "ok"} {
                check FAIL session/$mode/$corner $facts
                continue
            }
            set periods {}
            set sinks {}
            set trees {}
            set slews {}
            set limits {}
            set over {}
            set at_ports {}
            foreach fact $facts {
                set clock [lindex $fact 1]
                switch [lindex $fact 0] {
                    parasitics { dict set parasitics $corner [lrange $fact 1 end] }
                    clock { dict set periods $clock [lindex $fact 2] }
                    sinks { dict set sinks $clock [lrange $fact 2 end] }
                    tree { dict set trees $clock [lrange $fact 3 end] }
                    slew { dict set slews $clock [lrange $fact 3 end] }
                    slew_limit { dict set limits $clock [lindex $fact 2] }
                    slew_over { dict lappend over $clock [lrange $fact 2 end] }
                    port_register { dict lappend at_ports $clock [lrange $fact 2 end] }
                }
            }
            foreach clock $::env(HQS_LAYOUT_CLOCKS) {
                set name $mode/$corner/$clock
                if {![dict exists $periods $clock] || ![dict exists $slews $clock]} {
                    check FAIL port_skew/$name "the clock is not in the session's facts"
                    continue
                }
                set period [dict get $periods $clock]
                lassign [dict get $sinks $clock] registers mean
                lassign [dict get $trees $clock] root loads clocked

                # Port registers
                set bar [expr {max($skew_pct / 100.0 * $period, $skew_floor)}]
                set latencies [lmap item [entry $at_ports $clock {}] { lindex $item 0 }]
                if {!$registers || ![llength $latencies]} {
                    check FAIL port_skew/$name "$registers registers, [llength $latencies] of them at ports: nothing to measure"
                    continue
                }
                set least [tcl::mathfunc::min {*}$latencies]
                set most [tcl::mathfunc::max {*}$latencies]
                set average [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
                set worst [lindex [lsort -real -index 0 [lmap item [dict get $at_ports $clock] {
                    list [expr {abs([lindex $item 0] - $mean)}] [lindex $item 1]
                }]] end]
                lappend port_table [format "  %-6s %-3s %-5s %7.1f %6d %6.1f %5d %6.1f %6.1f %6.1f %5.1f %+6.1f %+6.1f %5.1f" \
                    $mode $corner $clock $period $registers $mean [llength $latencies] $least $most $average \
                    [expr {$most - $least}] [expr {$least - $mean}] [expr {$most - $mean}] $bar]
                foreach {figure value} [list period $period registers $registers mean_all $mean port_registers [llength $latencies] \
                                            port_min $least port_max $most port_mean $average port_spread [expr {$most - $least}] \
                                            offset_min [expr {$least - $mean}] offset_max [expr {$most - $mean}]] {
                    if {$figure in {registers port_registers}} {
                        row port_skew $mode $corner $clock $figure $value "" "" ""
                    } else {
                        row port_skew $mode $corner $clock $figure [format %.2f $value] ps "" ""
                    }
                }
                # The figure is reported beside the rule; sign-off's clocks check gives the verdict.
                if {$clocked > 1} {
                    row port_skew $mode $corner $clock worst_offset [format %.2f [lindex $worst 0]] ps [format %.2f $bar] NOTE
                    check NOTE port_skew/$name "no clock tree: net $root reaches $clocked register or macro clock pins directly"
                } else {
                    row port_skew $mode $corner $clock worst_offset [format %.2f [lindex $worst 0]] ps [format %.2f $bar] NOTE
                    check NOTE port_skew/$name [format "%.1f ps from the mean of %.1f ps at %s, rule %.1f ps" \
                        [lindex $worst 0] $mean [lindex $worst 1] $bar]
                }

                # Clock-tree slew
                lassign [dict get $slews $clock] pins largest pin
                incr measured
                set limit [dict get $limits $clock]
                lappend slew_table [format "  %-6s %-3s %-5s %6d %7.1f %-6s %s" $mode $corner $clock $pins $largest $limit $pin]
                if {$limit eq "none"} {
                    row clock_slew $mode $corner $clock max_slew [format %.2f $largest] ps "" "not set"
                    lappend unlimited [list $largest $name $pin]
                } else {
                    set count [llength [entry $over $clock {}]]
                    set result [expr {$count ? "FAIL" : "PASS"}]
                    row clock_slew $mode $corner $clock max_slew [format %.2f $largest] ps $limit $result
                    check $result clock_slew/$name "largest $largest ps at $pin, limit $limit ps; $count of $pins tree pins over"
                }
            }
        }
    }
    lappend report "CLOCK ARRIVAL AT PORT REGISTERS (ps; offsets from the mean of all registers of the clock)" \
        [format "  %-6s %-3s %-5s %7s %6s %6s %5s %6s %6s %6s %5s %6s %6s %5s" mode cor clock period regs mean ports \
            min max mean spread offmin offmax limit] \
        {*}$port_table \
        "  The limit is ${skew_pct}% of the period or $skew_floor ps, whichever is larger. Clock gates and macros are not registers here." ""
    lappend report "CLOCK-TREE SLEW (ps, largest of every pin from the port to the clock pins)" \
        [format "  %-6s %-3s %-5s %6s %7s %-6s %s" mode cor clock pins largest limit pin] \
        {*}$slew_table ""
    if {[llength $unlimited]} {
        lassign [lindex [lsort -real -index 0 $unlimited] end] largest name pin
        check NOTE clock_slew "the SDC sets no clock-path slew limit (set_max_transition -clock_path) for\
            [llength $unlimited] of $measured clocks over the modes and corners, so they are not judged; largest slew\
            $largest ps ($name at $pin)"
    }
    set estimated [dict keys [dict filter $parasitics value estimated]]
    if {[llength $estimated]} {
        check NOTE parasitics "estimated from placement at [join $estimated {, }], not extracted: no sign-off figures"
    }
    set report [linsert $report 1 "Parasitics: [join [lmap {corner source} $parasitics { list $corner {*}$source }] {; }]"]

    # VERDICT
    lappend report "CHECKS" {*}[lmap line $checks { set line "  $line" }] ""
    set verdict [expr {$failed ? "FAIL" : "PASS"}]
    lappend report "LAYOUT $verdict"
    row layout "" "" "" failed_checks $failed "" "" $verdict
    set handle [open $out/layout_report.txt w]
    puts $handle [join $report \n]
    close $handle
    set handle [open $out/layout_summary.csv w]
    puts $handle [join $rows \n]
    close $handle
    puts [join $report \n]
    exit [expr {$failed ? 1 : 0}]
}

error "HQS_LAYOUT_STEP is $step: area, timing or summary"
