# SHARED BY THE ECO ROUNDS (flow/eco.tcl, flow/eco_swap.tcl)

# The timing summary that each round prints before and after its repairs
proc hqs_eco_report {label} {
    puts $label
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -violators
}

# {instance {master x y}} for every instance of the block, to tell new, resized and moved cells afterwards
proc hqs_instance_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $state
}
