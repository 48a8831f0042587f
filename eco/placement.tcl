# Placement of ECO cells on the sites that fillers hold

# Nearest run of filler cells, in one row and outside every partition, that
# is wide enough for the master. Returns the fillers to take and the spot.
proc free_spot {x y master_name reach} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set width [[[ord::get_db] findMaster $master_name] getWidth]
  set reach_dbu [expr {round($reach * $dbu)}]
  set rows {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
      continue
    }
    set box [$inst getBBox]
    if {abs([$box xMin] - $x) > $reach_dbu || abs([$box yMin] - $y) > $reach_dbu} {
      continue
    }
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set best {}
  set best_distance -1
  dict for {row_y fillers} $rows {
    set fillers [lsort -integer -index 0 $fillers]
    set run {}
    foreach filler [concat $fillers [list {-1 -1 NULL}]] {
      lassign $filler x1 x2 inst
      if {[llength $run] > 0 && $x1 != [lindex $run end 1]} {
        set run_x1 [lindex $run 0 0]
        set run_x2 [lindex $run end 1]
        if {$run_x2 - $run_x1 >= $width} {
          # the cell starts at a filler's edge, so it stays on the sites
          foreach piece $run {
            set spot [lindex $piece 0]
            if {$spot + $width > $run_x2} {
              break
            }
            set distance [expr {abs($spot + $width / 2 - $x) + abs($row_y - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
              set best_distance $distance
              set taken {}
              foreach other $run {
                if {[lindex $other 0] < $spot + $width && [lindex $other 1] > $spot} {
                  lappend taken [lindex $other 2]
                }
              }
              set best [list $spot $row_y $taken]
            }
          }
        }
        set run {}
      }
      if {$inst ne "NULL"} {
        lappend run $filler
      }
    }
  }
  if {$best eq ""} {
    error "no free sites for $master_name within $reach um of ($x, $y)"
  }
  return $best
}

# Orientation of the row that holds a point
proc row_orient {y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y} {
      return [$row getOrient]
    }
  }
  error "no row at $y"
}
