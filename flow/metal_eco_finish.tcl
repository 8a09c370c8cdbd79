# The ECO's final database, DEF and netlist, and the streaming inputs of the base
source flow/kit.tcl
set eco_results $::env(ECO_RESULTS)
read_db $eco_results/6_1_eco.odb
write_db $eco_results/7_final.odb
write_def $eco_results/7_final.def
write_verilog $eco_results/7_final.v
