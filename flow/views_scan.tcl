source flow/kit.tcl

# The chains are stitched after global placement, and the flow writes no netlist there.
read_db $result_dir/4_1_global_place.odb
write_verilog $::env(VIEWS_DIR)/toubkal_chip_scan.v
