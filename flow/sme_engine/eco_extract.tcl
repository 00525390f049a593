# sme_engine parasitics of the routed database

source [file join [file dirname [info script]] views.tcl]

read_db $engine_build/$::env(ENGINE_ECO_INPUT).odb

# Extract in a session of its own, because extraction drops the patches
# that the detailed router added and the ECO writes its database back
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $engine_build/$::env(ENGINE_ECO_NAME)_routed.spef
