# Plane slice floorplan

set db [ord::get_db]
set block_db [ord::get_db_block]
set dbu [$block_db getDefUnits]

# Outline from the netlist's area. The die height H solves
# (a H - 2 mx) (H - 2 my) = core area, with a the aspect ratio and mx, my
# the core margins. A grade that keeps another's outline sets fixed_outline
# to its die's width and height instead.
lassign [netlist_area] cell_area macro_area
if {[info exists fixed_outline]} {
  lassign $fixed_outline die_width die_height
  set core_height [expr {$die_height - 2 * $core_margin_y}]
} else {
  set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
  set a $aspect_ratio
  set b [expr {2 * $core_margin_x + 2 * $aspect_ratio * $core_margin_y}]
  set c [expr {4 * $core_margin_x * $core_margin_y - $core_area}]
  set die_height [expr {($b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]

  # The height is a whole number of row pairs, and the width then keeps the
  # utilization, in steps of eight sites (nine M5 tracks)
  set die_height [snap $die_height 0.54]
  set core_height [expr {$die_height - 2 * $core_margin_y}]
  set core_width [expr {$core_area / $core_height}]
  set die_width [snap [expr {$core_width + 2 * $core_margin_x}] 0.432]
}
set core_width [expr {$die_width - 2 * $core_margin_x}]

set core_lx $core_margin_x
set core_ly $core_margin_y
set core_ux [expr {$die_width - $core_margin_x}]
set core_uy [expr {$die_height - $core_margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "Outline %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $die_width $die_height $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Counter arrays
set arrays {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach {role pattern} $sram_roles {
    if {[string match $pattern [$inst getName]]} {
      dict set arrays $role $inst
    }
  }
}
foreach {role pattern} $sram_roles {
  if {![dict exists $arrays $role]} {
    error "no $sram_master instance matches $pattern for the $role array"
  }
}
set sram [$db findMaster $sram_master]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]

# The enqueue and mirror arrays stand on the south edge, with their pins
# facing west onto the lookup logic and the channel between them. The
# departure array stands on the north edge back to back with the mirror,
# mirrored so that its pins face the plane logic in the east strip. The
# width left over by the arrays and their halos is divided between the
# west logic, the channel and the east strip.
set free_width [expr {$core_width - 3 * $sram_width - 4 * $macro_halo}]

# Below 30 um the channel between the south arrays holds too few sites to
# be worth its rows
if {$free_width < 30} {
  error [format "core width %.1f um leaves %.1f um beside the arrays" $core_width $free_width]
}
set lookup_end [expr {$core_lx + [dict get $logic_shares west] * $free_width}]
set enqueue_x [expr {$lookup_end + $macro_halo}]
set mirror_x [expr {$enqueue_x + $sram_width + 2 * $macro_halo \
  + [dict get $logic_shares channel] * $free_width}]
set departure_y [expr {$core_uy - $sram_height}]

# Origins go on the site grid in x and on the M4 track pitch in y, which
# puts the arrays' M4 pins on tracks. The departure array stands at least a
# site clear of the mirror array, because the arrays' obstructions on M1 to
# M4 reach their edges.
set enqueue_x [snap $enqueue_x $site_width $core_lx]
set mirror_x [snap $mirror_x $site_width $core_lx]
set departure_x [snap [expr {$mirror_x + $sram_width + $site_width}] $site_width $core_lx up]
set south_y [snap $core_ly 0.048 0 up]
set departure_y [snap $departure_y 0.048 0 down]

foreach {role x y} [list enqueue $enqueue_x $south_y mirror $mirror_x $south_y \
    departure $departure_x $departure_y] {
  place_macro -macro_name [[dict get $arrays $role] getName] -location [list $x $y] \
    -orientation [dict get $sram_orientations $role] -exact
}
foreach inst [dict values $arrays] {
  $inst setPlacementStatus FIRM
  shield_pin_column $inst
}

# Rows, taps and end caps
tapcell -distance $tap_distance \
  -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins: lookup group at the west end of the south edge, clock in the channel
# between the south arrays, plane group along the east edge
set lookup_names [ports_matching $lookup_pins]
set plane_names [ports_matching $plane_pins]
set clock_names [ports_matching $clock_pins]
set grouped [concat $lookup_names $plane_names $clock_names]
foreach bterm [$block_db getBTerms] {
  if {[lsearch -exact $grouped [$bterm getName]] < 0} {
    error "port [$bterm getName] belongs to no pin group"
  }
}

set clock_x [expr {($enqueue_x + $sram_width + $mirror_x) / 2}]
set_io_pin_constraint -pin_names $lookup_names \
  -region [format "bottom:%.3f-%.3f" $core_lx $lookup_end]
set_io_pin_constraint -pin_names $clock_names \
  -region [format "bottom:%.3f-%.3f" [expr {$clock_x - 1}] [expr {$clock_x + 1}]]
set_io_pin_constraint -pin_names $plane_names \
  -region [format "right:%.3f-%.3f" $core_ly $core_uy]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance $core_margin_y

# Power grid: M1 and M2 rails, M5 and M6 straps, M6 as the partition's pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 \
  -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 \
  -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The arrays' M4 rails meet the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
