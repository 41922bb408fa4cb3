set hqs_mode func
source constraints/hqs_clocks.sdc

# MODE
# Functional mode: scan shift and test mode are off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test mode is off, so the macros' chip enables and the reset synchronizers work normally.
set_case_analysis 0 [get_ports test_mode]
# The BIST select u_mbist.bist_active_q is left free. It rises at the edge that starts a run and falls at the edge
# that ends it, and the next edge captures through the collar multiplexers of every macro, the arbiter's grant
# enable, the front end's write enable and the tracker's cpl_ready. With the select free, this mode times those
# paths at the core period, beside the paths of both select values.

source constraints/hqs_ports.sdc
source constraints/hqs_crossings.sdc
