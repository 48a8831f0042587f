# Plane slice floorplan, low-power build of the 900 MHz grade: the grade's
# script, then every signal pin moved to its shape in release 1.3's grade
# partition, so the partition drops into release 1.4's routed top

source $flow_dir/plane_slice/floorplan.tcl

# Pins of the grade partition's DEF
set source_pins {}
set pin_name ""
set file [open $pin_source_def]
set inside 0
while {[gets $file line] >= 0} {
  if {[regexp {^PINS } $line]} {
    set inside 1
  } elseif {[regexp {^END PINS} $line]} {
    break
  } elseif {!$inside} {
    continue
  } elseif {[regexp {^\s*- (\S+) \+ NET} $line -> name]} {
    set pin_name [string map {\\ {}} $name]
  } elseif {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
    set pin_shape [list $layer $x1 $y1 $x2 $y2]
  } elseif {[regexp {\+ PLACED \( (-?\d+) (-?\d+) \) N ;} $line -> x y]} {
    dict set source_pins $pin_name [concat $pin_shape $x $y]
  } elseif {[regexp {\+ PLACED} $line]} {
    error "pin $pin_name of $pin_source_def is placed in an orientation other than N"
  }
}
close $file

set moved 0
foreach bterm [$block_db getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![dict exists $source_pins $name]} {
    error "port $name has no pin in $pin_source_def"
  }
  lassign [dict get $source_pins $name] layer x1 y1 x2 y2 x y
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "port $name has [llength $bpins] pins"
  }
  set bpin [lindex $bpins 0]
  foreach box [$bpin getBoxes] {
    odb::dbBox_destroy $box
  }
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
    [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
  $bpin setPlacementStatus PLACED
  incr moved
}
if {$moved != [dict size $source_pins]} {
  error "$moved ports against [dict size $source_pins] signal pins in $pin_source_def"
}
puts "Pins $moved placed as in [file tail [file dirname $pin_source_def]]/[file tail $pin_source_def]"
