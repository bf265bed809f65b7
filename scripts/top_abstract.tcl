# abstract views of one partition for the top, one corner a session
# FCE_PARTITION, FCE_DB (placed, globally routed or routed database), FCE_SDC,
# FCE_CORNER (slow, typical or fast), FCE_VIEWS (output folder), FCE_LEF (1 to
# write the LEF as well), FCE_SPEF (the routed database's parasitics, with its
# clock tree), FCE_ESTIMATE (placement or global_routing, without FCE_SPEF)
set partition $::env(FCE_PARTITION)
set corner $::env(FCE_CORNER)
set views $::env(FCE_VIEWS)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner_tag [dict get {slow SS typical TT fast FF} $corner]

read_db $::env(FCE_DB)
set block [ord::get_db_block]
if {[$block getName] ne $partition} {
  utl::error FLW 951 "abstract: $::env(FCE_DB) holds [$block getName], not $partition"
}

# liberty of this corner alone, the platform's files for it
# with several corners loaded, the fast view would get the slow clock-to-output
source $platform/liberty_suppressions.tcl
set cell_libs {}
foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach vt {LVT RVT SLVT} {
    lappend cell_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner_tag}_nldm_${date}.lib*]
  }
}
foreach lib $cell_libs {
  read_liberty $lib
}
# macros: the platform's SRAMs, and at the top the partitions' views of this
# corner from FCE_MACRO_VIEWS
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch $srams [$master getName]] < 0} {
    lappend srams [$master getName]
    set view $platform/lib/NLDM/[$master getName].lib
    if {![file exists $view] && [info exists ::env(FCE_MACRO_VIEWS)]} {
      set view $::env(FCE_MACRO_VIEWS)/[$master getName]_$corner.lib
    }
    read_liberty $view
  }
}

# the partition's constraints without a driver on the clock port
# write_timing_model would count that driver into every arc
rename set_driving_cell stock_set_driving_cell
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports [lmap port [lindex $args end] {
    if {[get_full_name $port] in $clock_ports} continue
    set port
  }]
  stock_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
set routed [expr {[info exists ::env(FCE_SPEF)] && $::env(FCE_SPEF) ne ""}]
set tree_buffers [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] clkbuf_*]]
if {$tree_buffers > 0} {
  set ::clock_tree_built 1
}
read_sdc $::env(FCE_SDC)
rename set_driving_cell {}
rename stock_set_driving_cell set_driving_cell

# scan_mode is held low, so that rst_n is modelled by its path to the
# partition's synchronizer. The test-mode bypass to every flop is bounded at
# 10 ns inside the partition and would otherwise stand for rst_n at the top.
set_case_analysis 0 [get_ports scan_mode]

if {$routed} {
  read_spef $::env(FCE_SPEF)
} else {
  # a globally routed database is estimated on its global routes. On the
  # placement estimate the partitions' trees read 17 ps (lane) and 35 ps
  # (order partition) slower at SS than routed, and the top balanced its own
  # registers against that; on the global routes both read about 9 ps slower,
  # so the offset between the partitions is kept within a picosecond.
  set estimate placement
  if {[info exists ::env(FCE_ESTIMATE)] && $::env(FCE_ESTIMATE) ne ""} {
    set estimate $::env(FCE_ESTIMATE)
  }
  if {$estimate ni {placement global_routing}} {
    utl::error FLW 950 "abstract: FCE_ESTIMATE is '$estimate', not placement or global_routing"
  }
  source $platform/setRC.tcl
  estimate_parasitics -$estimate
}

# the top's tree reaches the clock pin, so no source latency goes into the arcs
set_clock_latency -source 0 [all_clocks]
set lib $views/${partition}_${corner}.lib
write_timing_model -library_name ${partition}_${corner} -cell_name $partition $lib

set handle [open $lib]
set text [read $handle]
close $handle

# without a clock tree the arcs count from an ideal clock, so the view's tree
# delay must be zero as well. The model gives the delay of the bare clock net,
# several ns, which the top would subtract from every capture at the partition.
if {$tree_buffers > 0} {
  # the model's tree delay follows the gates and SRAM buffers, well short of
  # the registers (about 210 ps against 300 at SS in the lane), and the top's
  # tree builder balances the clock pin by it. The registers' mean arrival
  # puts them level with the top's own.
  set mean [format %.3f [mean_clock_arrival clk]]
  set start [string first {pin("clk") } $text]
  set end [string first {pin(} $text [expr {$start + 10}]]
  if {$start < 0} {
    utl::error FLW 957 "abstract: no clk pin in $lib"
  }
  if {$end < 0} {
    set end [string length $text]
  }
  set block_text [string range $text $start [expr {$end - 1}]]
  set replaced [regsub -all {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*("\))} \
    $block_text "\\1$mean\\2$mean\\3" block_text]
  if {$replaced != 2} {
    utl::error FLW 958 "abstract: $replaced clock tree delays of clk set in $lib, expected 2"
  }
  set text [string replace $text $start [expr {$end - 1}] $block_text]
  utl::info FLW 959 "abstract: clk tree delay set to the registers' mean arrival, $mean"
} else {
  set zeroed [regsub -all {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*("\))} \
    $text {\10.0\20.0\3} text]
  if {$zeroed != 2} {
    utl::error FLW 954 "abstract: $zeroed clock tree delays zeroed in $lib, expected 2"
  }
  # the clock pin carries every flop's clock pin, about 500 fF, where the tree
  # will present one buffer input; the top's tree builder would otherwise
  # drive it as one sink and balance the registers against its slew
  set buffer_input 1.5
  set changed [regsub {(pin\("clk"\) \{\s*direction : input;\s*clock : true;\s*capacitance : )[0-9.]+;} \
    $text "\\1$buffer_input;" text]
  if {$changed != 1} {
    utl::error FLW 956 "abstract: no clock pin capacitance in $lib"
  }
}

# outputs tied inside the partition, such as the low address bits, have no arc
# in the model and would leave their loads at the top unconstrained, so they
# get the tie's function and the top sees them as constants
set tied 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set value ""
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal] && [string match TIELO* $master]} {
      set value 0
    } elseif {[$iterm isOutputSignal] && [string match TIEHI* $master]} {
      set value 1
    }
  }
  if {$value eq ""} {
    continue
  }
  set start [string first "pin(\"[$bterm getName]\") \{" $text]
  set direction [string first "direction : output;" $text $start]
  if {$start < 0 || $direction < 0} {
    utl::error FLW 955 "abstract: no output pin [$bterm getName] in $lib"
  }
  set end [expr {$direction + [string length "direction : output;"]}]
  set text [string replace $text $end $end "\n      function : \"$value\";\n"]
  incr tied
}

set handle [open $lib w]
puts -nonewline $handle $text
close $handle
utl::info FLW 953 "abstract: $partition $corner view with [llength $srams] SRAM masters ($srams),\
  $tied tied outputs"

if {[info exists ::env(FCE_LEF)] && $::env(FCE_LEF)} {
  write_abstract_lef -bloat_occupied_layers $views/$partition.lef
}
