# ==============================================================
# extract.tcl  Parasitics of a routed database for the ECO stage
# ==============================================================

source [file join [file dirname [info script]] setup.tcl]

load_design $::env(EXTRACT_DB)

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
