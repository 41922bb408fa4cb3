set hqs_mode bist
source constraints/hqs_clocks.sdc

# MODE
# The BIST select register is u_mbist.bist_active_q. Synthesis names its flop after one of the wires on its
# output (bist_active_q or the port bist_active), and the flop has only QN.
set bist_select [get_pins {u_mbist.bist_active*$*/QN}]
if {[llength $bist_select] != 1} {
    error "the BIST select flop u_mbist.bist_active* is not found once"
}
# BIST mode: scan shift is off.
set_case_analysis 0 [get_ports scan_en]
# BIST mode: test mode is off, so the macros' chip enables and the reset synchronizers work normally.
set_case_analysis 0 [get_ports test_mode]
# BIST mode: BIST owns every macro (select 1, so QN is 0). This holds only between the edges that start and end a
# run; the select's own transitions are timed in func, where it is free.
set_case_analysis 0 $bist_select

source constraints/hqs_ports.sdc
source constraints/hqs_crossings.sdc
