# Flat timing of both levels at one corner and mode, for the grade's estimate

source [file join [file dirname [info script]] .. checks hierarchy.tcl]

# Partition port groups of each instance, by the partition's own port names
set port_groups {
  lookup     {lookup_*}
  backlog    {backlog_*}
  assign     {assign_*}
  credit_out {credit_out*}
  desc       {desc_*}
  dep        {dep_*}
  credit_in  {credit_in*}
  rst_n      {rst_n}
  scan       {scan_* test_mode}
}

set port_pins {}
foreach instance $partitions {
  foreach {group patterns} $port_groups {
    set pins {}
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet $instance/$pattern]
    }
    if {[llength $pins] == 0} {
      error "no pins of $instance/$group"
    }
    dict set port_pins $instance/$group $pins
  }
}

source [file join [file dirname [info script]] estimate_paths.tcl]
