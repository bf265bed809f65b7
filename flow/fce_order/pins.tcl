set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set middle [expr {$height / 2}]
proc port_names {pattern} {
  lmap port [get_ports $pattern] {get_name $port}
}

# north: metadata axi manager, over the column between the SRAMs
set_io_pin_constraint -pin_names [port_names axi_*] \
  -region top:[expr {$width * 0.3}]-[expr {$width * 0.78}]

# south: dispatch and completions at the west end of the column between the
# SRAMs, which reach down to the core's edge; the partition stands at the east
# end of the north row, and there the bus to lane 0 is 290 um long, not 360
set column_west [expr {1.08 + 10 + 33.25 + 4}]
set_io_pin_constraint -pin_names [port_names {disp_* done*}] \
  -region bottom:$column_west-[expr {$column_west + 20}]

# west: line requests, status and configuration from the top's own logic
set_io_pin_constraint -pin_names [port_names {lreq_* order_idle line_passed oerr_* cfg_* rst_n}] \
  -region left:2-[expr {$height - 2}]

# the clock enters in the middle of the west edge
set_io_pin_constraint -pin_names clk -region left:[expr {$middle - 1}]-[expr {$middle + 1}]

# scan: chain 0 in the south half, chain 1 in the north half
set_io_pin_constraint -pin_names {scan_en scan_mode} -region left:2-[expr {$height - 2}]
set_io_pin_constraint -pin_names {scan_in[0] scan_out[0]} -region left:2-[expr {$middle - 2}]
set_io_pin_constraint -pin_names {scan_in[1] scan_out[1]} -region left:[expr {$middle + 2}]-[expr {$height - 2}]
