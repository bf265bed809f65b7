# worst setup slack into each register group, clock-gate enables, SRAM pins and
# outputs; paths from the static configuration registers are left out
set_false_path -from [get_cells {format_*}]

proc report_group {name pins} {
  if {[llength $pins] == 0} {
    puts [format "%-28s no pins" $name]
    return
  }
  foreach path [find_timing_paths -to $pins -path_delay max -group_path_count 1] {
    puts [format "%-28s %8.1f  from %s" $name [get_property $path slack] [get_full_name [get_property $path startpoint]]]
  }
}

foreach pattern {u_extract.s1_* u_extract.s2_* u_extract.s3_* u_extract.s4_* u_extract.s5_* u_extract.axi_w* u_extract.skid_*
    u_extract.g_info* u_extract.g_sector* u_extract.staging* u_extract.sector_present* u_extract.job_*
    u_extract.seq_* u_extract.*valid* u_extract.move* u_extract.buffer_busy* u_extract.header*
    axi_ar* ar_* axi_aw* aw_* g_queue* g_entry* load_* fill_* staged* capture_* release_* done_* beat_*
    write_credit* *_ptr*} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] == 0} {
    puts [format "%-28s no cells" $pattern]
    continue
  }
  report_group $pattern [get_pins -quiet -of_objects $cells -filter "direction == input"]
}
report_group "clock gate enables" [get_pins -quiet -hierarchical */ENA]
report_group "sram inputs" [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] -filter "direction == input"]
report_group "outputs" [all_outputs]
report_worst_slack -max
