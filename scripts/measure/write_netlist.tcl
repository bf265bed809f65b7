# netlist of a database for flat timing, with parasitics estimated from its
# placement when MEASURE_SPEF_OUT names a file
source [file join [file dirname [info script]] libraries.tcl]

set netlist [measure_setting MEASURE_NETLIST]
if {[info exists ::env(MEASURE_SPEF_OUT)] && $::env(MEASURE_SPEF_OUT) ne ""} {
  set_thread_count 1
  measure_read_libraries [measure_setting MEASURE_CORNER]
}
measure_read_db [measure_setting MEASURE_DB]
file mkdir [file dirname $netlist]

# physical cells have no liberty and carry no signal
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $netlist
measure_line "netlist $netlist"

if {[info exists ::env(MEASURE_SPEF_OUT)] && $::env(MEASURE_SPEF_OUT) ne ""} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $::env(MEASURE_SPEF_OUT)
  measure_line "estimated parasitics $::env(MEASURE_SPEF_OUT)"
}
measure_finish
