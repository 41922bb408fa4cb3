# SLEW LEFT AFTER REPAIR_DESIGN
# repair_design leaves slew misses at the fast corner, where some of the platform's fast Liberty tables give a
# slower edge than the slow ones at high load, and on nets whose driver is already the largest buffer. Such a
# net is split: the half of its sinks farthest from the driver moves behind a new buffer at their centroid.

# Pins that miss their slew limit at any corner, as report_check_types lists them
proc hqs_slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

proc hqs_split_slew_nets {buffer_cell rounds} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    for {set round 0} {$round < $rounds} {incr round} {
        set nets {}
        foreach name [hqs_slew_violators] {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                puts "eco: slew miss at $name, not found as a pin; not repaired"
                continue
            }
            dict set nets [get_full_name [get_nets -of_objects $pin]] 1
        }
        puts "eco: slew round $round: [dict size $nets] nets with a slew miss"
        if {![dict size $nets]} { return }
        foreach net_name [dict keys $nets] {
            set net [get_nets $net_name]
            set driver [get_pins -of_objects $net -filter "direction == output"]
            if {[llength $driver] != 1} {
                puts "eco: net $net_name has [llength $driver] drivers; not repaired"
                continue
            }
            lassign [[sta::sta_to_db_inst [$driver instance]] getLocation] dx dy
            set ranked {}
            foreach sink [get_pins -of_objects $net -filter "direction == input"] {
                lassign [[sta::sta_to_db_inst [$sink instance]] getLocation] x y
                lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $sink $x $y]
            }
            set ranked [lsort -real -decreasing -index 0 $ranked]
            set far [lrange $ranked 0 [expr {[llength $ranked] / 2 - 1}]]
            if {![llength $far]} {
                puts "eco: net $net_name has one sink; not repaired"
                continue
            }
            set loads {}
            set xs 0.0
            set ys 0.0
            foreach entry $far {
                lassign $entry distance sink x y
                lappend loads $sink
                set xs [expr {$xs + double($x) / $dbu}]
                set ys [expr {$ys + double($y) / $dbu}]
            }
            set index [llength [$block getInsts]]
            insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $loads \
                -buffer_name eco_slew_buf_$index -net_name eco_slew_net_$index \
                -location [list [expr {$xs / [llength $loads]}] [expr {$ys / [llength $loads]}]]
            puts "eco: net $net_name ([get_property [$driver instance] ref_name], [llength $ranked] sinks): [llength $loads] sinks moved behind $buffer_cell"
        }
    }
    set left [llength [hqs_slew_violators]]
    puts "eco: $left pins still miss their slew limit"
}
