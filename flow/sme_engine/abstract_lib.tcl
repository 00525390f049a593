# sme_engine timing view at one corner

source [file join [file dirname [info script]] views.tcl]

# Load one corner a session, because with several loaded every view gets the
# slow corner's clock-to-output, which hides hold misses at the chip.
set corner $::env(ENGINE_CORNER)
set output $engine_build/sme_engine_$corner.lib
read_db $::env(ENGINE_DATABASE)
read_corner_libraries [string toupper $corner]
read_liberty $tile_views/sme_tile_$corner.lib

# Each padded tap net shares its name with a pad buffer, so the SPEF reader
# takes the net's inner nodes for pins of that buffer and warns about each.
# Those nets stay partly annotated, at about 0.3 fF each.
suppress_message STA 1652
read_spef $::env(ENGINE_SPEF)

# Leave the clock ports' driver out of the view, and propagate the built tree
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/sme_engine_func.sdc

# worst paths at this corner
report_checks -path_delay max -format end -group_path_count 3 -digits 1
report_checks -path_delay min -format end -group_path_count 3 -digits 1

write_timing_model -library_name sme_engine_$corner -cell_name sme_engine $output.tmp
file rename -force $output.tmp $output
