# RELEASE 1.1 QSTATUS CLEAR
# A clearing QSTATUS write compares its data with the selected queue's doorbell index through the QSTATUS
# multiplexer. The queue (c_addr) and the data (desc_wdata) are captured when the access is accepted, and the
# clear request rises one core cycle later, so both are held for two cycles at the edge where a clear takes effect.
# The assertion clear_inputs_stable in hqs_queue_state checks that in every testbench run. The doorbell index and
# the request itself keep one cycle.
set clear_sources [get_pins {u_apb_regs.c_addr*/CLK u_apb_regs.desc_wdata*/CLK}]
set clear_targets [get_pins {u_queue_state.overrun*/D}]
if {[llength $clear_sources] == 0 || [llength $clear_targets] == 0} {
    error "the QSTATUS clear's registers are not found"
}
set_multicycle_path -setup 2 -from $clear_sources -to $clear_targets
set_multicycle_path -hold 1 -from $clear_sources -to $clear_targets
