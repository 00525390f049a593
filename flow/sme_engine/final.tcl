# sme_engine final database, DEF and extracted timing

source [file join [file dirname [info script]] timing.tcl]

read_engine_corners $engine_build/6_eco2.odb
set block [ord::get_db_block]

# Write the database and DEF first, because extraction drops the patches
# that the detailed router added
write_def $engine_build/final.def
write_db_atomic $engine_build/final.odb

# Extract once and annotate each corner from the same file
# The extractor names inner nodes of the padded tap nets like pins, which
# the SPEF reader warns about and the log gate would take for a constraint
# that matches nothing.
suppress_message STA 1652
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $engine_build/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $engine_build/final.spef
}
read_engine_constraints

# reports
report_engine_clock "extracted"
report_engine_cells $block
report_tile_timing "extracted"
report_checks -path_delay max -format end -group_path_count 10 -digits 1
report_checks -path_delay min -format end -group_path_count 10 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
