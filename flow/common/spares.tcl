# Spare cells for metal-only changes

set db [ord::get_db]
set block_db [ord::get_db_block]
set dbu [$block_db getDefUnits]

# Cells of each group
# A cell belongs to the first group whose pattern matches it, so a group
# inside another (the request stage in the dispatch core) is listed first.
set members {}
foreach {group pattern} $spare_groups {
  dict set members $group {}
}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  foreach {group pattern} $spare_groups {
    if {[string match $pattern $name]} {
      dict lappend members $group $inst
      break
    }
  }
}
set member_total 0
foreach {group pattern} $spare_groups {
  set size [llength [dict get $members $group]]
  if {$size == 0} {
    error "spare group $group: no cell matches $pattern"
  }
  incr member_total $size
}

# Spares kind by kind
set spares {}
foreach {master_name count} $spare_cells {
  if {[$db findMaster $master_name] eq "NULL"} {
    error "spare cell $master_name is in no library"
  }
  lappend spares {*}[lrepeat $count $master_name]
}
set tie_master [$db findMaster $spare_tie_master]
if {$tie_master eq "NULL"} {
  error "spare tie cell $spare_tie_master is in no library"
}
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
    set tie_pin [$mterm getName]
  }
}

# Clusters of each group
# Every group gets one cluster and the rest go by the groups' cell counts,
# largest remainder first.
set cluster_total [expr {int(ceil(double([llength $spares]) / $spare_cluster_size))}]
set group_count [expr {[llength $spare_groups] / 2}]
if {$cluster_total < $group_count} {
  error "[llength $spares] spares make $cluster_total clusters for $group_count groups"
}
set free [expr {$cluster_total - $group_count}]
set shares {}
set remainders {}
set given 0
foreach {group pattern} $spare_groups {
  set exact [expr {double($free) * [llength [dict get $members $group]] / $member_total}]
  dict set shares $group [expr {1 + int($exact)}]
  incr given [expr {1 + int($exact)}]
  lappend remainders [list $group [expr {$exact - int($exact)}]]
}
foreach item [lsort -real -decreasing -index 1 $remainders] {
  if {$given == $cluster_total} {
    break
  }
  dict incr shares [lindex $item 0]
  incr given
}

# Cluster sites
# A group's cells are walked in bands, as the chains are, and cut into equal
# runs. Each cluster sits on the middle cell of its run.
set band [expr {round($scan_band_height * $dbu)}]
set sites {}
foreach {group pattern} $spare_groups {
  set keyed {}
  foreach inst [dict get $members $group] {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $x $y]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set share [dict get $shares $group]
  for {set cluster 0} {$cluster < $share} {incr cluster} {
    set middle [expr {int(($cluster + 0.5) * [llength $keyed] / $share)}]
    lassign [lindex $keyed $middle] row key x y
    lappend sites [list $group $cluster $x $y]
  }
}

# Ties and spares
# Spares are dealt to the clusters in turn, kind after kind, so that no
# cluster gets two of a kind before every cluster has one. Every input is
# tied low by its cluster's tie cell, and outputs stay open. Spares are held
# FIRM on their sites through the incremental placement, which would
# otherwise carry whole clusters several microns off their groups at the
# top, and are released for legalization.
set clock_net [[$block_db findBTerm [lindex $clock_pins 0]] getNet]
set scan_enable [[$block_db findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_enable eq "NULL"} {
  error "spare flops need the nets of [lindex $clock_pins 0] and scan_en"
}
set ties {}
foreach site $sites {
  lassign $site group cluster x y
  set name spare_${group}_$cluster
  set tie [odb::dbInst_create $block_db $tie_master ${name}_tie]
  set net [odb::dbNet_create $block_db ${name}_low]
  [$tie findITerm $tie_pin] connect $net
  $tie setLocation $x $y
  $tie setPlacementStatus FIRM
  $tie setDoNotTouch 1
  lappend ties [list $name $net $x $y]
}
set placed {}
set flops 0
set index 0
foreach master_name $spares {
  set cluster [expr {$index % $cluster_total}]
  incr index
  lassign [lindex $ties $cluster] name net x y
  dict incr placed $name
  set master [$db findMaster $master_name]
  set spare [odb::dbInst_create $block_db $master ${name}_[dict get $placed $name]]
  if {[string match SDF* $master_name]} {
    # Flops stay free for the tree builder and are not dont_touch, which
    # would stop it. SI is left for the stitching.
    [$spare findITerm D] connect $net
    [$spare findITerm SE] connect $scan_enable
    [$spare findITerm CLK] connect $clock_net
    incr flops
  } else {
    foreach iterm [$spare getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
    $spare setDoNotTouch 1
  }
  $spare setLocation $x $y
  $spare setPlacementStatus FIRM
}
global_connect

# A dont_touch net takes no new connection, so the tie nets are marked last
foreach item $ties {
  [lindex $item 1] setDoNotTouch 1
}

set counts [lmap {group pattern} $spare_groups {format "%s %d" $group [dict get $shares $group]}]
puts "Spares: [llength $spares] cells, $flops of them flops, in $cluster_total clusters ([join $counts {, }])"

proc release_spares {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
}
