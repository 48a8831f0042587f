# Partition views for the top: LEF abstract and a timing model of one corner

source $::env(FLOW_DIR)/common/setup.tcl
read_libraries
read_db $block_dir/final.odb

# The model is written from the constraints without set_driving_cell, since
# a driver on the clock port would be counted into every arc
set source [open $::env(SDC)]
set text [read $source]
close $source
set kept {}
set command ""
foreach line [split $text \n] {
  append command $line \n
  if {![info complete $command] || [string index [string trimright $line] end] eq "\\"} {
    continue
  }
  if {![regexp {^\s*set_driving_cell\M} $command]} {
    append kept $command
  }
  set command ""
}
set model_sdc $block_dir/model_$corner.sdc
set target [open $model_sdc w]
puts -nonewline $target $kept
close $target

set ::clock_tree_built 1
read_constraints $model_sdc
set_propagated_clock [all_clocks]
set_layout_parasitics
read_spef $block_dir/final.spef

write_timing_model -library_name ${design_top}_$corner $block_dir/${design_top}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $block_dir/$design_top.lef
}
