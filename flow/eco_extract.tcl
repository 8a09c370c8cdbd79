# Extraction of a saved database in a session of its own, at each corner's RC as sign-off reads it:
# capacitance at 1.12 times nominal for the slow corner and 0.88 for the fast one. The ECO's session only
# reads the files. The extractor rewrites the wires that it reads: a detailed route in the session that
# had extracted stopped on them (DRT-1010, non-orthogonal wire on an untouched net; trial of the routed
# repair round on the build after the 1.1 fixes), and an earlier form of the ECO that saved after its
# extraction lost the router's patches (19,246 Min_Area markers in the 1.1 clean build's routing check).
# Usage: ODB=database NAME=prefix openroad -exit flow/eco_extract.tcl, writing NAME_max.spef and
# NAME_min.spef in the results folder.
source flow/kit.tcl
set_thread_count $threads
read_db $::env(ODB)
define_process_corner -ext_model_index 0 X
# The extractor scales a new extraction by the inverse of any factor left in force, so it starts at 1.0
adjust_rc -cc_factor 1.0 -gndc_factor 1.0
extract_parasitics -ext_model_file $rcx_rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $result_dir/$::env(NAME)_max.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $result_dir/$::env(NAME)_min.spef
puts "eco_extract: $::env(ODB) to $result_dir/$::env(NAME)_max.spef and _min.spef"
