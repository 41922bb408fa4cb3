source [file dirname [info script]]/handoff_timing_common.tcl
set step $::env(HANDOFF_STEP)
set mode $::env(HANDOFF_MODE)
set work $::env(HANDOFF_WORK)

if {$step eq "measure"} {
    # MEASURE
    # The committed mode SDC on the flat block at one corner, read as sign-off reads it. The session records the
    # reference register of each clock with its late and early clock arrival, and the slacks of the compared paths.
    set corner $::env(HANDOFF_CORNER)
    set stem $work/measure_${mode}_$corner
    handoff_read_libraries $corner $work
    handoff_read_block $::env(HANDOFF_ODB) $::env(HANDOFF_SPEF)

    # The parasitics are read again after the SDC, since a reduced net does not see a later set_load.
    set ::clock_tree_built 1
    source constraints/hqs_$mode.sdc
    # A later release's own exceptions (HANDOFF_EXTRA_SDC), after the mode's
    foreach extra [expr {[info exists ::env(HANDOFF_EXTRA_SDC)] ? $::env(HANDOFF_EXTRA_SDC) : ""}] {
        source $extra
    }
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    set_operating_conditions -analysis_type on_chip_variation
    handoff_read_spef $::env(HANDOFF_SPEF)
    write_sdc -digits 4 $stem.sdc

    # The facts are written under another name first, so that a stopped session leaves none behind.
    set facts [open $stem.facts.tmp w]
    set handle [open $stem.sdc]
    set references {}
    foreach line [split [read $handle] \n] {
        if {[regexp {\-clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
            dict set references $clock $pin 1
        }
    }
    close $handle
    dict for {clock pins} $references {
        if {[dict size $pins] != 1} {
            error "clock $clock has [dict size $pins] reference pins: [dict keys $pins]"
        }
        set pin [lindex [dict keys $pins] 0]
        sta::worst_slack_cmd max
        set vertex [lindex [[get_pins $pin] vertices] 0]
        set arrivals {}
        foreach side {max min} {
            set times {}
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[regexp {(\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
                    lappend times [$path arrival]
                }
            }
            $paths finish
            if {![llength $times]} {
                error "no propagated $side arrival of $clock at $pin"
            }
            lappend arrivals [ps [tcl::mathfunc::$side {*}$times]]
        }
        puts $facts [list reference $clock $pin {*}$arrivals]
    }

    dict for {port values} [handoff_slacks $mode] {
        puts $facts [list slack $port [dict get $values setup] [dict get $values hold]]
    }
    puts $facts end
    close $facts
    file rename -force $stem.facts.tmp $stem.facts
    exit
}

if {$step eq "assemble"} {
    # ASSEMBLE
    # A corner's write_sdc with every port delay counted from the clock port: a maximum delay adds the late arrival
    # at the reference register and a minimum delay the early one. Output delays subtract them. With one corner
    # both arrivals come from it, and the SDC gives sign-off's setup and hold slack at that corner. With two, the
    # late arrival comes from the slow corner, where setup is signed off, and the early one from the fast corner,
    # where hold is signed off. That pair is the flat counterpart of the boundary SDC of the Liberty views.
    set corners $::env(HANDOFF_CORNERS)
    lassign $corners slow fast
    if {[llength $corners] == 1} {
        set fast $slow
    }
    set output $::env(HANDOFF_SDC_OUT)

    proc read_facts {path} {
        set references {}
        foreach line [handoff_facts $path] {
            if {[lindex $line 0] eq "reference"} {
                lassign $line - clock pin late early
                dict set references $clock [dict create pin $pin late $late early $early]
            }
        }
        return $references
    }
    set late [read_facts $work/measure_${mode}_$slow.facts]
    set early [read_facts $work/measure_${mode}_$fast.facts]

    # write_sdc breaks long commands over lines ending in a backslash.
    set handle [open $work/measure_${mode}_$slow.sdc]
    set commands [split [regsub -all {\\\n\s*} [read $handle] { }] \n]
    close $handle

    set full {}
    set boundary {}
    set derates {}
    set counts {}
    foreach command $commands {
        if {$command eq "" || [string match #* $command]} continue
        set pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports .*\])$}
        if {[regexp $pattern $command -> direction budget clock side pin ports]} {
            if {$pin ne [dict get $late $clock pin]} {
                error "$command: the reference pin is not the one measured for $clock"
            }
            set arrival [expr {$side eq "max" ? [dict get $late $clock late] : [dict get $early $clock early]}]
            set delay [expr {$direction eq "input" ? $budget + $arrival : $budget - $arrival}]
            set command [format "set_%s_delay %.2f -clock \[get_clocks {%s}\] -%s -add_delay %s" $direction $delay $clock $side $ports]
            dict incr counts $direction
        } elseif {[string match *-reference_pin* $command]} {
            error "a reference pin is left in: $command"
        }
        lappend full $command

        # The boundary file is the one for the Liberty views, which hold the block's inside: no current_design, no
        # inner pins and no derates of the macros.
        if {[string match current_design* $command] || [string match {*get_pins *} $command]} continue
        if {[regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $command -> edge value]} {
            dict set derates $edge $value
        }
        if {[regexp {^set_timing_derate -cell_delay -(early|late) ([0-9.]+) \[get_lib_cells} $command -> edge value]} {
            dict set derates macro_$edge $value
            continue
        }
        lappend boundary $command
    }
    foreach key {early late macro_early macro_late} {
        if {![dict exists $derates $key]} {
            error "the SDC has no $key derate"
        }
    }
    if {![dict exists $counts input] || ![dict exists $counts output]} {
        error "no port delay with a reference pin was found"
    }

    set header [list \
        "# Generated by flow/handoff_sdc.tcl from constraints/hqs_$mode.sdc on the final database with the sign-off" \
        "# parasitics. Times are in ps and capacitances in fF." \
        "# Port delays count from the clock edge at the clock port. Maximum delays hold the budget plus the late" \
        "# clock arrival at the reference register at $slow, minimum delays the budget plus the early arrival at $fast."]
    if {[llength $corners] == 1} {
        set name hqs_${mode}_$slow.sdc
        lappend header "# Use it for setup and hold at $slow only."
    } else {
        set name hqs_$mode.sdc
        lappend header "# It matches sign-off for setup at $slow and hold at $fast only, as hqs_${mode}_boundary.sdc does for" \
            "# the Liberty views. For one corner use hqs_${mode}_CORNER.sdc."
    }
    dict for {clock values} $late {
        lappend header [format "#   %s: %s, late %.2f ps at %s, early %.2f ps at %s (%s)" $clock [dict get $values pin] \
            [dict get $values late] $slow [dict get $early $clock early] $fast [dict get $early $clock pin]]
    }
    set handle [open $output/$name w]
    puts $handle [join [concat $header [list "set_units -time ps -capacitance fF"] $full] \n]
    close $handle
    if {[llength $corners] == 1} {
        puts "$name: [dict get $counts input] input and [dict get $counts output] output delays counted from the clock port"
        exit
    }

    # On-chip variation of the inside is in the views' delays: the late view holds late delays and the early view
    # early ones, so the view cell takes no derate of its own.
    set header [list \
        "# Generated by flow/handoff_sdc.tcl for the Liberty views of hqs in mode $mode: the ports of" \
        "# constraints/hqs_$mode.sdc as in hqs_$mode.sdc. Times are in ps and capacitances in fF." \
        "# The views carry the block's on-chip variation. Read hqs_${mode}_CORNER.lib with read_liberty -max and" \
        "# hqs_${mode}_CORNER_early.lib with read_liberty -min."]
    lappend boundary \
        "set_timing_derate -cell_delay -late 1.0000 \[get_lib_cells {*/hqs}\]" \
        "set_timing_derate -cell_delay -early 1.0000 \[get_lib_cells {*/hqs}\]"
    set handle [open $output/hqs_${mode}_boundary.sdc w]
    puts $handle [join [concat $header [list "set_units -time ps -capacitance fF"] $boundary] \n]
    close $handle
    puts "hqs_$mode.sdc: [dict get $counts input] input and [dict get $counts output] output delays counted from the clock port"
    exit
}

error "HANDOFF_STEP is $step: measure or assemble"
