# FILL
# The routed ECO with the held nets released: filler in the gaps that the new gates left, the supplies of the new
# cells, then the checks that the release route also ends with.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HQS_ECO2_INPUT) $::env(HQS_ECO2_SDC)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/eco2_antennas.log
if {![design_is_routed]} {
    error "eco2: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
