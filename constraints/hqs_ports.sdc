# DRIVERS AND LOADS
proc hqs_ports {pattern direction} {
    set found {}
    foreach port [get_ports $pattern] {
        if {[get_property $port direction] eq $direction} {
            lappend found $port
        }
    }
    return $found
}

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [hqs_ports axi_* output]
set_load 5.0 [hqs_ports dsp_* output]
set_load 5.0 [hqs_ports cpl_* output]
set_load 10.0 [hqs_ports apb_* output]
set_load 10.0 [get_ports scan_out*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# AXI4 WRITE SLAVE
set_input_delay {*}$core -max 640.0 [hqs_ports axi_* input]
set_input_delay {*}$core -min 0.0 [hqs_ports axi_* input]
set_output_delay {*}$core -max 640.0 [hqs_ports axi_* output]
set_output_delay {*}$core -min 0.0 [hqs_ports axi_* output]

# DISPATCH AND COMPLETION
set_input_delay {*}$core -max 470.0 [hqs_ports dsp_* input]
set_input_delay {*}$core -min 0.0 [hqs_ports dsp_* input]
set_output_delay {*}$core -max 470.0 [hqs_ports dsp_* output]
set_output_delay {*}$core -min 0.0 [hqs_ports dsp_* output]
set_input_delay {*}$core -max 470.0 [hqs_ports cpl_* input]
set_input_delay {*}$core -min 0.0 [hqs_ports cpl_* input]
set_output_delay {*}$core -max 470.0 [hqs_ports cpl_* output]
set_output_delay {*}$core -min 0.0 [hqs_ports cpl_* output]

# APB
set_input_delay {*}$apb -max 4500.0 [hqs_ports apb_* input]
set_input_delay {*}$apb -min 0.0 [hqs_ports apb_* input]
set_output_delay {*}$apb -max 4500.0 [hqs_ports apb_* output]
set_output_delay {*}$apb -min 0.0 [hqs_ports apb_* output]

# SCAN AND TEST CONTROL
# Chain 15 holds the pclk flops, so its ports are timed on pclk. The tester's budget is half a period.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set core_test [concat $core_scan_in [get_ports {scan_en test_mode}]]
# The flow's mode runs the core clock at its functional period with scan_en and test_mode free, which the tester
# never does. There the test controls get no external budget, so repair does not rebuild their trees for it.
set test_budget [expr {0.5 * $clk_period}]
if {$hqs_mode eq "flow"} {
    set test_budget 0.0
}
set_input_delay {*}$core -max $test_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max [expr {0.5 * $clk_period}] $core_scan_in
set_input_delay {*}$core -min 0.0 $core_test
set_output_delay {*}$core -max [expr {0.5 * $clk_period}] $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$apb -max 5000.0 [get_ports {scan_in[15]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb -max 5000.0 [get_ports {scan_out[15]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[15]}]
