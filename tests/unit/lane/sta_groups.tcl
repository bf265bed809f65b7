# worst setup slack into each register group, the static configuration excluded
source tests/unit/lane/sta_setup.tcl
set_false_path -from [get_cells {format_*}]
foreach pattern {u_extract.s1_* u_extract.s2_* u_extract.s3_* u_extract.s4_* u_extract.axi_w* u_extract.skid_*
    u_extract.g_info* u_extract.g_sector* u_extract.sector_present* u_extract.job_* u_extract.seq_* u_extract.*valid*
    axi_ar* ar_* axi_aw* aw_* g_queue* load_* capture_* release_* done_* beat_* slot_* write_credit* *_ptr*} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] == 0} {
    continue
  }
  set pins [get_pins -quiet -of_objects $cells -filter "direction == input"]
  set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1]
  foreach path $paths {
    puts [format "%-28s %8.1f  from %s" $pattern [get_property $path slack] [get_full_name [get_property $path startpoint]]]
  }
}
