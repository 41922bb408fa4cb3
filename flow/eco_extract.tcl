# PARASITICS FOR THE ECO ROUND
# Extracts the routed, filled database with the platform's extraction rules and writes one SPEF, which the round
# reads at both corners. It runs in a session of its own and writes no database, because extraction drops the
# router's patches. Cut layers carry no resistance here (the technology LEF gives none), so this is a little
# optimistic against sign-off's extraction; the round's setup margin allows for that.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
file mkdir [file dirname $::env(HQS_ECO_SPEF)]
write_spef $::env(HQS_ECO_SPEF)
