source flow/kit.tcl
set_thread_count $threads
read_db $result_dir/6_1_eco.odb

# NET NAMES
# insert_buffer numbers a net like its buffer, and a SPEF reader takes the net's node eco_clock25184:18 for
# pin 18 of that instance. Such nets get a suffix.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    puts "finish: net $name renamed ${name}_net"
  }
}

# FINAL DATABASE
# Fill cells stay; the netlist leaves them and the antenna diodes' empty cells out of nothing.
save_stage 7_final
write_def $result_dir/7_final.def
write_verilog $result_dir/7_final.v

# STREAMING INPUTS
# The die size for the seal ring, the files for the streamer, and the band left unfilled at the die edge
set die [$block getDieArea]
set channel [open $result_dir/die_size.txt w]
puts $channel [expr {[$die dx] / double([$block getDbUnitsPerMicron])}]
close $channel
set channel [open $result_dir/stream_files.txt w]
puts $channel "--lefs $tech_lef $cell_lefs --gds $cell_gds --map $layer_map"
close $channel
set channel [open $result_dir/fill_frame.txt w]
puts $channel $sealring_offset
close $channel
