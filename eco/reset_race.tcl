# AXI reset race: axi_rst_n to the run synchronizer's first flop against the port readies, one corner

source $::env(FLOW_DIR)/common/setup.tcl

set stage $::env(RACE_STAGE)
set spef $::env(RACE_SPEF)
set race_report $::env(RACE_REPORT)
set sampler {u_clock_reset.u_axi_run_sync.meta$_DFF_P_}
if {[info exists ::env(RACE_SAMPLER)] && $::env(RACE_SAMPLER) ne ""} {
  set sampler $::env(RACE_SAMPLER)
}
set ready_ports {axi_awready axi_wready axi_arready axi_bvalid axi_rvalid}
set write_ports {axi_awready axi_wready}

# Partition views
if {[info exists ::env(RACE_PARTITION_VIEWS)] && $::env(RACE_PARTITION_VIEWS) ne ""} {
  set views $::env(RACE_PARTITION_VIEWS)
  set macro_libs [lmap lib $macro_libs {
    expr {[string match */plane_slice_%.lib $lib] ? "$views/plane_slice_%.lib" : $lib}
  }]
  set macro_lefs [lmap lef $macro_lefs {
    expr {[string match */plane_slice.lef $lef] ? "$views/plane_slice.lef" : $lef}
  }]
}

open_stage $stage [list $corner]

# Parasitics of another layout are only warnings in the timer, which then
# leaves the nets it could not match without their wires
utl::teeStringBegin
read_spef $spef
set messages [utl::teeStringEnd]
set unmatched [lsearch -all -inline [split $messages \n] "*WARNING*$spef*"]
if {[llength $unmatched] > 0} {
  error "$spef does not fit $stage:\n[join [lrange $unmatched 0 9] \n]"
}

# Early paths from the reset
# The constraints drop every hold check from both resets, so the timer keeps
# no early arrival from them. This run puts a zero minimum delay from
# axi_rst_n to the six endpoints in its place and keeps rst_n's exception.
set endpoint_names [concat [list $sampler/D] $ready_ports]
set endpoints {}
foreach name $endpoint_names {
  set object [expr {[string match */* $name] ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
  if {[llength $object] == 0} {
    error "no path from axi_rst_n to $name: the layout has no such pin"
  }
  dict set endpoints $name $object
}
unset_path_exceptions -hold -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports rst_n]
set_min_delay 0 -ignore_clock_latency -from [get_ports axi_rst_n] -to [dict values $endpoints]

proc report_text {args} {
  sta::redirect_string_begin
  report_checks {*}$args
  return [sta::redirect_string_end]
}

# Increment of a named line of a path report
proc report_increment {text label} {
  if {![regexp -line "^\\s*(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+$label\\s*$" $text -> value]} {
    error "no '$label' in the report:\n$text"
  }
  return $value
}

# Arrival of the assertion, the fall of axi_rst_n, at an endpoint, with the
# report of its path
proc assertion_path {name delay} {
  global endpoints path_file
  set to [dict get $endpoints $name]
  set paths [find_timing_paths -fall_from [get_ports axi_rst_n] -to $to -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no $delay path from the fall of axi_rst_n to $name"
  }
  set text [report_text -fall_from [get_ports axi_rst_n] -to $to -path_delay $delay -digits 2]
  puts $path_file $text
  set path [lindex $paths 0]
  set points [lmap point [get_property $path points] {
    list [get_full_name [get_property $point pin]] [get_property $point arrival]
  }]
  return [list [get_property $path arrival] $text $points]
}

# Arrival at a pin of a path's points
proc point_arrival {points pin name} {
  foreach point $points {
    if {[lindex $point 0] eq $pin} {
      return [lindex $point 1]
    }
  }
  error "the path from axi_rst_n to $name does not pass $pin"
}

set report [open $race_report w]
set path_file [open [file rootname $race_report]_paths.txt w]
proc note {text} {
  global report
  puts $text
  puts $report $text
}

set period [get_property [get_clocks clk] period]
note [format "%s %s, clk %.0f ps, parasitics %s" $::env(BLOCK) $corner $period $spef]
note ""

# Sampler
# Both paths run through the driver of axi_sync_n, the pin before the
# sampler's D
lassign [assertion_path $sampler/D max] sampler_max text points
# A negative setup time shows as a positive increment
set sampler_setup [expr {-[report_increment $text {library setup time}]}]
set shared_pin [lindex $points end-1 0]
set shared_max [lindex $points end-1 1]
lassign [assertion_path $sampler/D min] sampler_min text points
set sampler_hold [report_increment $text {library hold time}]
set shared_min [point_arrival $points $shared_pin $sampler/D]

sta::redirect_string_begin
report_arrival -scene $corner -digits 3 [get_pins $sampler/CLK]
set text [sta::redirect_string_end]
if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> clock_early clock_late]} {
  error "no rising clk arrival at $sampler/CLK:\n$text"
}
set text [report_text -from [get_clocks clk] -to [get_pins $sampler/D] -path_delay max -digits 2]
set clk_setup_uncertainty [expr {-[report_increment $text {clock uncertainty}]}]
set text [report_text -from [get_clocks clk] -to [get_pins $sampler/D] -path_delay min -digits 2]
set clk_hold_uncertainty [report_increment $text {clock uncertainty}]

# Ports
set port_rows {}
foreach port $ready_ports {
  lassign [assertion_path $port max] port_max text points
  set budget [expr {-[report_increment $text {output external delay}]}]
  point_arrival $points $shared_pin $port
  lassign [assertion_path $port min] port_min text points
  point_arrival $points $shared_pin $port
  lappend port_rows [list $port $port_min $port_max $budget]
}
set axi_mean [mean_clock_arrival axi_clk]
set text [report_text -from [get_clocks axi_clk] -to [get_ports axi_awready] -path_delay max -digits 2]
set axi_setup_uncertainty [expr {-[report_increment $text {clock uncertainty}]}]
set text [report_text -from [get_clocks axi_clk] -to [get_ports axi_awready] -path_delay min -digits 2]
set axi_hold_uncertainty [report_increment $text {clock uncertainty}]

note "Fall of axi_rst_n to                          min ps   max ps"
note [format "  %-42s %7.1f  %7.1f" "$sampler/D" $sampler_min $sampler_max]
foreach row $port_rows {
  lassign $row port port_min port_max budget
  note [format "  %-42s %7.1f  %7.1f  output budget %.0f ps" $port $port_min $port_max $budget]
}
note ""
note [format "Sampler clk arrival %.1f to %.1f ps, setup %.1f ps, hold %.1f ps, uncertainty %.0f / %.0f ps" \
  $clock_early $clock_late $sampler_setup $sampler_hold $clk_setup_uncertainty $clk_hold_uncertainty]
note [format "Master's edge at the axi_clk mean arrival %.1f ps, uncertainty %.0f / %.0f ps" \
  $axi_mean $axi_setup_uncertainty $axi_hold_uncertainty]
note ""

# Windows
# Times are from the clk edge T at the clk port to the assertion at
# axi_rst_n. The sampler takes the assertion at T when D falls before its
# window and misses it after. The master samples the readies anywhere from
# its budget before its edge to the edge itself. A write's handshake is on
# the two write readies.
set write_rows [lmap row $port_rows {expr {[lindex $row 0] in $write_ports ? $row : [continue]}}]
set port_min [tcl::mathfunc::min {*}[lmap row $write_rows {lindex $row 1}]]
set port_max [tcl::mathfunc::max {*}[lmap row $write_rows {lindex $row 2}]]
set budget [tcl::mathfunc::max {*}[lmap row $write_rows {lindex $row 3}]]
note [format "Write readies fall after the sampler's D: %.1f to %.1f ps" \
  [expr {$port_min - $sampler_max}] [expr {$port_max - $sampler_min}]]
# The timer takes the shared stretch late on one path and early on the
# other. On one die both take it alike, so each window of disagreement is
# narrower there by the stretch's spread and only its place varies.
note [format "Shared stretch to %s: %.1f to %.1f ps. On one die the last three windows are %.1f ps narrower." \
  $shared_pin $shared_min $shared_max [expr {$shared_max - $shared_min}]]
note ""

proc window {title start end} {
  global period
  if {$end > $start} {
    note [format "  %-44s %8.1f to %6.1f ps, %6.1f ps wide, %.3f of the clk period" \
      $title $start $end [expr {$end - $start}] [expr {($end - $start) / $period}]]
  } else {
    note [format "  %-44s none, closed by %.1f ps" $title [expr {$start - $end}]]
  }
}

# The clocks' uncertainty widens each window, so both are given
foreach {heading counted} {"Windows of the assertion from T" 1 "Windows without the clocks' uncertainty" 0} {
  set sampler_open [expr {$clock_early - $sampler_setup - $counted * $clk_setup_uncertainty}]
  set sampler_close [expr {$clock_late + $sampler_hold + $counted * $clk_hold_uncertainty}]
  set master_open [expr {$axi_mean - $budget - $counted * $axi_setup_uncertainty}]
  set master_close [expr {$axi_mean + $counted * $axi_hold_uncertainty}]
  note $heading
  window "sampler takes it at T or at the next edge" \
    [expr {$sampler_open - $sampler_max}] [expr {$sampler_close - $sampler_min}]
  window "handshake, never acts, sampled in the budget" \
    [expr {$master_open - $port_max}] [expr {$sampler_close - $sampler_min}]
  window "handshake, never acts, sampled at the edge" \
    [expr {$master_open + $budget - $port_max}] [expr {$sampler_close - $sampler_min}]
  window "no handshake, acts" \
    [expr {$sampler_open - $sampler_max}] [expr {$master_close - $port_min}]
}
close $report
close $path_file
