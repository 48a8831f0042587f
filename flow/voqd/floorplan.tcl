# Top level floorplan

set db [ord::get_db]
set tech [$db getTech]
set block_db [ord::get_db_block]
set dbu [$block_db getDefUnits]

# Partition size from its abstract
set partition [$db findMaster $partition_master]
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]
foreach name [dict keys $partition_places] {
  set inst [$block_db findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $partition_master} {
    error "no $partition_master instance named $name"
  }
}

# Outline: the 2 x 2 cluster with its two channels in the north, and below
# it a strip that clears the keep-out. The width then follows from the
# aspect ratio, unless the cluster and its side margins need more.
set cluster_width [expr {2 * $partition_width + $column_width}]
set cluster_height [expr {2 * $partition_height + $spine_width}]
set least_height [expr {$cluster_height + $keepout_size + $keepout_clearance + $north_margin}]
set die_width [expr {max($cluster_width + 2 * $side_margin, $aspect_ratio * $least_height)}]
set die_width [snap $die_width 0.432 0 up]
set die_height [snap [expr {$die_width / $aspect_ratio}] 0.54 0 up]
# A grade that keeps another's outline sets fixed_outline to its die's width
# and height, and the partitions must still fit it
if {[info exists fixed_outline]} {
  if {[lindex $fixed_outline 0] < $die_width - 1e-6 || [lindex $fixed_outline 1] < $least_height - 1e-6} {
    error "fixed outline $fixed_outline is smaller than the cluster and the strip need"
  }
  lassign $fixed_outline die_width die_height
}

set core_lx $core_margin_x
set core_ly $core_margin_y
set core_ux [expr {$die_width - $core_margin_x}]
set core_uy [expr {$die_height - $core_margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl

# Partitions. Origins are on the site and M5 track grid in x. In y the R0
# row sits on the M4 track pitch, and the MX row is offset so that its
# mirrored pins land on M4 tracks as well. Both channels come out a little
# under their width after snapping, never over.
set mirror_offset [expr {0.024 - $partition_height}]
set mirror_offset [expr {$mirror_offset - floor($mirror_offset / 0.048) * 0.048}]
set west_x [snap [expr {($die_width - $cluster_width) / 2}] 0.432]
set east_x [snap [expr {$west_x + $partition_width + $column_width}] 0.432 0 down]
set north_y [snap [expr {$die_height - $north_margin - $partition_height}] 0.048 0 down]
set south_y [snap [expr {$north_y - $spine_width - $partition_height}] 0.048 $mirror_offset up]
set strip_height $south_y
if {$strip_height < $keepout_size + $keepout_clearance} {
  error [format "strip of %.2f um does not clear the keep-out" $strip_height]
}

foreach {name place} $partition_places {
  lassign $place column row orient
  place_macro -macro_name $name -orientation $orient -exact \
    -location [list [set ${column}_x] [set ${row}_y]]
}

puts [format "Outline %.3f x %.3f um, strip %.2f um, spine %.2f um, column channel %.2f um" \
  $die_width $die_height $strip_height \
  [expr {$north_y - $south_y - $partition_height}] \
  [expr {$east_x - $west_x - $partition_width}]]

# Reach and sequence tables back to back in the west of the strip. The
# reach table faces west onto the request stage and register block, the
# sequence table east onto the dispatch logic.
set tables {}
foreach inst [$block_db getInsts] {
  if {[lsearch -exact $table_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach {role pattern} $table_roles {
    if {[string match $pattern [$inst getName]]} {
      dict set tables $role $inst
    }
  }
}
foreach {role pattern} $table_roles {
  if {![dict exists $tables $role]} {
    error "no table instance matches $pattern for the $role table"
  }
}
set reach [dict get $tables reach]
set reach_width [expr {double([[$reach getMaster] getWidth]) / $dbu}]
set table_x [snap [expr {$core_lx + $table_position * ($core_ux - $core_lx)}] $site_width $core_lx]
set table_y [snap $core_ly 0.048 0 up]
place_macro -macro_name [$reach getName] -orientation [dict get $table_orientations reach] \
  -location [list $table_x $table_y] -exact
place_macro -macro_name [[dict get $tables sequence] getName] \
  -orientation [dict get $table_orientations sequence] \
  -location [list [expr {$table_x + $reach_width}] $table_y] -exact
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
foreach inst [dict values $tables] {
  shield_pin_column $inst
}

# PLL keep-out: no rows, a placement blockage, and routing blockages on
# every layer up to M7
set keepout_x [expr {$die_width - $keepout_size}]
set keepout_box [list $keepout_x 0 $die_width $keepout_size]
foreach row [$block_db getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_size * $dbu || [$box xMax] <= $keepout_x * $dbu} {
    continue
  }
  set name [$row getName]
  set site_db [$row getSite]
  set orient [$row getOrient]
  lassign [$row getOrigin] origin_x origin_y
  set sites [expr {int(($keepout_x * $dbu - $origin_x) / [$site_db getWidth])}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block_db $name $site_db $origin_x $origin_y $orient HORIZONTAL \
    $sites [$site_db getWidth]
}
create_blockage -region $keepout_box
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  odb::dbObstruction_create $block_db $layer \
    [expr {round($keepout_x * $dbu)}] 0 \
    [expr {round($die_width * $dbu)}] [expr {round($keepout_size * $dbu)}]
  if {[$layer getName] eq $keepout_top_layer} {
    break
  }
}

# Rows, taps and end caps
tapcell -distance $tap_distance \
  -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins: control, request, AXI4-Lite and test on the west edge beside the
# strip, clock on the west edge at the spine, plane groups on the east edge
# from north to south above the keep-out
set west_names [ports_matching $west_pins]
set clock_names [ports_matching $clock_pins]
set grouped [concat $west_names $clock_names]
set plane_names {}
foreach pattern $plane_groups {
  set names [ports_matching [list $pattern]]
  lappend plane_names $names
  set grouped [concat $grouped $names]
}
foreach bterm [$block_db getBTerms] {
  if {[lsearch -exact $grouped [$bterm getName]] < 0} {
    error "port [$bterm getName] belongs to no pin group"
  }
}

set spine_y [expr {($north_y + $south_y + $partition_height) / 2}]
set_io_pin_constraint -pin_names $west_names \
  -region [format "left:%.3f-%.3f" $core_ly $strip_height]
set_io_pin_constraint -pin_names $clock_names \
  -region [format "left:%.3f-%.3f" [expr {$spine_y - 1}] [expr {$spine_y + 1}]]

set east_low [expr {$keepout_size + $keepout_clearance}]
set east_step [expr {($core_uy - $east_low) / [llength $plane_names]}]
set top $core_uy
foreach names $plane_names {
  set_io_pin_constraint -pin_names $names \
    -region [format "right:%.3f-%.3f" [expr {$top - $east_step}] $top]
  set top [expr {$top - $east_step}]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance $core_margin_y

# Power grid: rails and M5 and M6 straps for the top's own cells, M7 over
# everything, M8 and M9 above. The partitions' M6 pins meet the M7 straps.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 \
  -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 \
  -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 \
  -pitch $upper_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 \
  -pitch [expr {2 * $upper_strap_pitch}] -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 \
  -pitch [expr {2 * $upper_strap_pitch}] -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The default via arrays between M6 and M7 break the cut spacing, hence
# the cut pitch here too
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition_master
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# The core's M5 straps cross a table once or twice, and the table's M4
# rails then carry its whole current to them. The tables get M5 straps of
# their own at a quarter of the pitch, clear of the pin column, which meet
# the core's M6 straps above.
define_pdn_grid -name table -voltage_domains CORE -macro \
  -cells $table_masters -halo $macro_halo
add_pdn_stripe -grid table -layer M5 -width 0.12 -spacing 0.072 \
  -pitch $table_strap_pitch -offset $table_strap_offset
add_pdn_connect -grid table -layers {M4 M5}
add_pdn_connect -grid table -layers {M5 M6}

pdngen
