source flow/kit.tcl
set views $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)

# The constraints of one mode as the timer holds them, in one file without the project's sourced files.
# They are read on the final netlist view, and read back.
read_kit typical
read_verilog $views/toubkal_chip.v
link_design toubkal_chip
set ::clock_tree_built 1
read_sdc flow/constraints/toubkal_$mode.sdc
write_sdc -no_timestamp $views/toubkal_chip_$mode.sdc
read_sdc $views/toubkal_chip_$mode.sdc
check_setup
