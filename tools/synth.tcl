# Synthesis of one block at the slow corner: gatesyn tools/synth.tcl key=value ..

array set option {blackboxes {} block_libraries {} effort medium}
foreach word $argv {
  set split [string first = $word]
  set option([string range $word 0 [expr {$split - 1}]]) [string range $word [expr {$split + 1}] end]
}
foreach key {top rtl sdc libraries macros out threads} {
  if {![info exists option($key)]} {
    error "synth.tcl: $key=... is missing"
  }
}

set_thread_count $option(threads)

# Libraries
# Macros come last, since the first library sets the time unit (ps).
read_liberty {*}$option(libraries)
read_liberty {*}$option(macros)
if {[llength $option(block_libraries)]} {
  read_liberty {*}$option(block_libraries)
}

# Cells barred
# DFFHQx4 and DFFLQx4 have no scan twin. The flow swaps every other kind of
# flop for its SDFH or SDFL twin after the floorplan, so scan cells and latches are
# kept out here. The x1p and xp sizes crowd pin access, as in the platform's
# own list.
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* SDF* DFFHQx4_* DFFLQx4_* ICG*DC_* DHL* DLL*}

# Registers
# Registers keep their names and values so that the netlist pairs with the
# RTL register by register, and none is dropped as constant or equal.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gating
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8

# Design
foreach box $option(blackboxes) {
  read_rtl -blackbox $box
}
read_rtl -top $option(top) {*}$option(rtl)
link_design $option(top)

read_sdc -read_dir /opt/signoff $option(sdc)

# Port budgets count from the registers' mean clock arrival, so the ports
# must not gain or lose the estimated depth of the clock tree.
set_clock_latency 0 [all_clocks]

# Build
set reports [file dirname $option(out)]
synthesize -effort $option(effort) -stages $reports/stages
write_hints $reports/hints

report_results
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_checks -path_count 20 -format end > $reports/synth_endpoints.txt
report_checks -path_count 1 > $reports/synth_worst_path.txt
write_register_record $reports/synth_registers.tsv

report_estimate -path_count 2 > $reports/synth_estimate.txt
write_netlist $option(out)
