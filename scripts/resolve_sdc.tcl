# One timing session on a hand-off database, for scripts/resolve_sdc.py

set platform_dir $::env(RESOLVE_PLATFORM)
set block $::env(RESOLVE_BLOCK)
set corners $::env(RESOLVE_CORNERS)
set several [expr {[llength $corners] > 1}]

proc emit {args} {
  puts [join [concat RESOLVE $args] \t]
}

# Messages of one step, each handed on as a line of the record
proc watched {step script} {
  utl::teeStringBegin
  catch {uplevel 1 $script} result options
  set text [utl::teeStringEnd]
  foreach line [split $text \n] {
    if {[regexp {^\[(WARNING|ERROR)} $line]} {
      emit MESSAGE $step $line
    }
  }
  return -options $options $result
}

# Options that pick a corner, needed only where the session has several
proc corner_options {option corner} {
  global several
  if {$several} {
    return [list $option $corner]
  }
  return {}
}

# Mean of the early and late arrival of a clock's rising edge at a pin
proc pin_arrival {pin clock corner} {
  sta::redirect_string_begin
  report_arrival {*}[corner_options -scene $corner] -digits 6 $pin
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    error "no arrival of $clock at [get_full_name $pin] at $corner"
  }
  return [expr {($early + $late) / 2}]
}

# Helper calls of the constraints
# The instrumented SDC calls these in place of the helper's own procs. They
# pass the helper's answer on unchanged and record it.
namespace eval ::resolve {
  variable helpers {}
}

proc ::resolve::load_helper {path} {
  variable helpers
  set before [info commands ::*]
  uplevel #0 [list source $path]
  foreach command [concat [info commands ::*] [info commands ::clock_arrival::*]] {
    if {$command ni $before && $command ni $helpers} {
      lappend helpers $command
      emit HELPER [string trimleft $command :]
    }
  }
}

proc ::resolve::at_mean_arrival {id args} {
  if {[llength $args] != 1} {
    error "at_mean_arrival takes one clock, and was given '$args'"
  }
  set clock [lindex $args 0]
  if {[llength [get_clocks -quiet $clock]] != 1} {
    error "at_mean_arrival $clock: no clock of that name exists in mode $::env(RESOLVE_MODE)"
  }
  set words [uplevel 1 [list ::at_mean_arrival $clock]]
  if {[dict size $words] != [llength $words] / 2 || ![dict exists $words -clock]} {
    error "at_mean_arrival $clock gave '$words', which is not '-clock CLOCK ?-reference_pin PIN?'"
  }
  set name [dict get $words -clock]
  set pin [expr {[dict exists $words -reference_pin] ? [dict get $words -reference_pin] : ""}]
  emit CALL $id at_mean_arrival $name [expr {$pin eq "" ? "-" : [get_full_name $pin]}]
  variable picked
  lappend picked $id $name $pin
  return $words
}

# The mean and the reference pin's own arrival at each corner, once the
# constraints are read, since a report within read_sdc would nest the log
# redirections
proc ::resolve::report_means {} {
  global corners several
  variable picked
  if {![info exists picked]} {
    return
  }
  foreach {id name pin} $picked {
    foreach corner $corners {
      set mean [expr {$several ? [::mean_clock_arrival $name $corner] : [::mean_clock_arrival $name]}]
      set at [expr {$pin eq "" ? "-" : [pin_arrival $pin $name $corner]}]
      emit MEAN $id $corner $mean $at
    }
  }
}

proc ::resolve::mean_clock_arrival {id args} {
  set value [uplevel 1 [list ::mean_clock_arrival {*}$args]]
  emit CALL $id mean_clock_arrival $value
  return $value
}

# Figures of the session: clocks, worst slack and each port's worst path
proc worst_slack {delay args} {
  set worst none
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq "none"} {
    return none
  }
  return [format %.6f $worst]
}

proc report_slack {} {
  global corners
  foreach clock [all_clocks] {
    emit CLOCK [get_name $clock] [get_property $clock period] \
      [expr {[get_property $clock is_propagated] ? "propagated" : "ideal"}]
  }
  foreach corner $corners {
    set options [corner_options -corner $corner]
    foreach delay {max min} {
      emit WORST $corner $delay [worst_slack $delay {*}$options]
    }
    foreach port [lsort [lmap port [get_ports *] {get_full_name $port}]] {
      set direction [get_property [get_ports $port] direction]
      set side [expr {$direction eq "input" ? "-from" : "-to"}]
      foreach delay {max min} {
        emit PORT $corner $port $delay \
          [worst_slack $delay $side [get_ports $port] {*}$options]
      }
    }
  }
}

if {[catch {
  # Kit and views
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $::env(RESOLVE_LEFS) {
    read_lef $lef
  }

  if {$several} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set option [corner_options -corner $corner]
    foreach vt {RVT LVT SLVT} {
      foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz
                     OA_%_nldm_211120.lib.gz SIMPLE_%_nldm_211120.lib.gz
                     SEQ_%_nldm_220123.lib} {
        read_liberty {*}$option \
          $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_$corner] $group]
      }
    }
    foreach lib $::env(RESOLVE_LIBERTY_$corner) {
      read_liberty {*}$option $lib
    }
  }

  read_verilog $::env(RESOLVE_NETLIST)
  link_design $block

  # A net that the parasitics name and the netlist lacks is only a warning,
  # so the warnings here are passed on, and they fail the session.
  foreach corner $corners {
    set option [corner_options -corner $corner]
    watched parasitics {
      read_spef {*}$option $::env(RESOLVE_SPEF_$corner)
    }
  }

  # The first delay calculation warns once of the libraries' gaps. It is run
  # here so that those warnings are not counted against the constraints.
  sta::redirect_string_begin
  report_worst_slack -max
  sta::redirect_string_end

  # Constraints
  # Both levels are routed, so the helper counts from the built tree.
  set ::clock_tree_built 1
  if {$::env(RESOLVE_SDC_CORNERS) ne ""} {
    set ::sdc_corners $::env(RESOLVE_SDC_CORNERS)
  }
  watched constraints {
    read_sdc $::env(RESOLVE_SDC)
  }
  set_propagated_clock [all_clocks]
  emit UNIT [sta::time_sta_ui 1e-9]
  ::resolve::report_means

  if {$::env(RESOLVE_TASK) eq "slack"} {
    watched timing {
      report_slack
    }
  }
} message]} {
  emit ERROR [string map {\n " "} $message]
  exit 1
}
emit DONE
