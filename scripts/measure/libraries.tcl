# kit liberty of one corner (SS, TT or FF) with both SRAM views, in openroad or sta
proc measure_read_libraries {corner} {
  if {$corner ni {SS TT FF}} {
    error "corner must be SS, TT or FF, not '$corner'"
  }
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set files {}
  foreach vt {L R SL} {
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
  }
  # the SRAMs have a typical view only, the same file at every corner
  lappend files $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x256.lib
  foreach file $files {
    if {![file exists $file]} {
      error "missing liberty $file"
    }
  }
  # the kit's clock gates (ICGx*) give their CLK to GCLK arc a second timing
  # group, for the falling edge only, under the condition "(ENA) + (!ENA *
  # SE)". Where case analysis holds that condition true, as scan_en at 1 does
  # in the shift mode, OpenSTA takes the conditional group and drops the
  # default one, so the gate passes no rising edge and every register behind
  # it goes unclocked and untimed. The sequential files are read from a
  # run-time copy in which that group has no condition.
  set scratch [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] \
    fce_liberty_[pid]]
  file mkdir $scratch
  foreach file $files {
    if {[string match *_SEQ_* [file tail $file]]} {
      set handle [open $file]
      set text [read $handle]
      close $handle
      set count [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} \
        $text {\1} text]
      if {$count == 0} {
        file delete -force $scratch
        error "no conditional clock-gate arc in $file: the kit's liberty has changed"
      }
      set file [file join $scratch [file tail $file]]
      set handle [open $file w]
      puts -nonewline $handle $text
      close $handle
    }
    read_liberty $file
  }
  file delete -force $scratch
}

# register clock pins that no clock's active edge reaches, macros named in
# skip aside: OpenSTA leaves their paths out without a word, so a measurement
# that counts on them fails instead. A pin with no clock at all and a pin that
# gets only the inactive edge, as behind a clock gate that passes no rising
# edge, both count. Needs the clock arrivals of /opt/signoff/sdc.tcl, which
# the constraints source.
proc measure_unclocked_registers {skip} {
  set clocked {}
  dict for {clock pins} [::clock_arrival::latencies $skip] {
    foreach pin [dict keys $pins] {
      dict set clocked [get_full_name $pin] 1
    }
  }
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [$pin instance] ref_name] in $skip} {
      continue
    }
    if {![dict exists $clocked [get_full_name $pin]]} {
      lappend unclocked [get_full_name $pin]
    }
  }
  return $unclocked
}

# the SRAM derate of the partitions' constraints, which the top's constraints lack
proc measure_sram_derate {} {
  foreach sram {fakeram_256x128 fakeram7_64x256} {
    set cells [get_lib_cells -quiet */$sram]
    if {[llength $cells]} {
      set_timing_derate -early -cell_delay 0.90 $cells
      set_timing_derate -late -cell_delay 1.10 $cells
    }
  }
}

# PASS or FAIL lines, kept for the report
set measure_lines {}
set measure_failed 0
proc measure_line {text} {
  global measure_lines
  lappend measure_lines $text
  puts $text
}
proc measure_verdict {ok name detail} {
  global measure_failed
  if {$ok} {
    measure_line "PASS $name: $detail"
  } else {
    set measure_failed 1
    measure_line "FAIL $name: $detail"
  }
}
proc measure_finish {} {
  global measure_lines measure_failed
  if {[info exists ::env(MEASURE_REPORT)]} {
    file mkdir [file dirname $::env(MEASURE_REPORT)]
    set handle [open $::env(MEASURE_REPORT) w]
    puts $handle [join $measure_lines \n]
    close $handle
  }
  exit $measure_failed
}

# a missing setting or database stops the run with a failure
proc measure_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    measure_verdict 0 setup "$name is not set"
    measure_finish
  }
  return $::env($name)
}
proc measure_read_db {path} {
  if {![file isfile $path]} {
    measure_verdict 0 setup "no database $path"
    measure_finish
  }
  read_db $path
  measure_line "database $path"
}
