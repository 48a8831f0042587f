# Release 1.4's routed top read with the low-power partition's abstract

read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(TOP_DEF)

# Every partition pin that the top wires must find its pin in the new abstract
set block [ord::get_db_block]
set wired 0
set open {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "plane_slice"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      lappend open [$inst getName]/[[$iterm getMTerm] getName]
    } else {
      incr wired
    }
  }
}
puts "Partition pins wired $wired, open [llength $open]"
if {[llength $open] > 0} {
  error "partition pins with no net: [lrange $open 0 4]"
}

write_def $::env(OUT_DEF)
