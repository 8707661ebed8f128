source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/eco_common.tcl
set_thread_count 4

eco_load $::env(CHECK_ODB) $::env(CHECK_SPEF) $::env(CHECK_SPEF)
eco_figures $::env(ECO_LABEL) $::env(ECO_FIGURES)
eco_step "figures"
