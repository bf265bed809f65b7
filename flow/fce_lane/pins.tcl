set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set middle [expr {$width / 2}]
proc port_names {pattern} {
  lmap port [get_ports $pattern] {get_name $port}
}

# south: axi manager toward the L2 slice, under the datapath column
set_io_pin_constraint -pin_names [port_names axi_*] \
  -region bottom:[expr {$width * 0.15}]-[expr {$width * 0.85}]

# north: the order partition, the in-flight table and configuration
set_io_pin_constraint -pin_names [port_names {disp_* done_* cfg_* rst_n}] \
  -region top:4-[expr {$width - 4}]

# the clock enters in the middle of the north edge, above the datapath column
set_io_pin_constraint -pin_names clk -region top:[expr {$middle - 1}]-[expr {$middle + 1}]

# scan: chain 0 in the west half, chain 1 in the east half
set_io_pin_constraint -pin_names {scan_en scan_mode} -region top:4-[expr {$width - 4}]
set_io_pin_constraint -pin_names {scan_in[0] scan_out[0]} -region top:4-[expr {$middle - 2}]
set_io_pin_constraint -pin_names {scan_in[1] scan_out[1]} -region top:[expr {$middle + 2}]-[expr {$width - 4}]
