# ECO 1 PATHS
# Worst hold and setup slack, flat, at each endpoint that ECO 1 repaired, as
# listed in the stage's report (ENDPOINTS), for the before-and-after record.
source scripts/flat_design.tcl
foreach name {ENDPOINTS RESULT} {
  if {![info exists ::env($name)]} {
    error "eco1 paths: $name is not set"
  }
}
set file [open $::env(ENDPOINTS)]
set endpoints {}
foreach line [split [read $file] "\n"] {
  if {[regexp {^  eco1_\S+ \S+ before (\S+): } $line -> pin]} {
    lappend endpoints $pin
  }
}
close $file
set endpoints [lsort -unique $endpoints]
if {$endpoints eq {}} {
  error "eco1 paths: no repaired endpoint in $::env(ENDPOINTS)"
}
set result [open $::env(RESULT) w]
puts $result "$mode $corner [llength $endpoints] endpoints"
foreach name $endpoints {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "eco1 paths: no pin $name"
  }
  set row [list $name]
  foreach side {min max} {
    set paths [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {$paths eq {}} {
      error "eco1 paths: no [dict get {min hold max setup} $side] path to $name"
    }
    set path [lindex $paths 0]
    lappend row [format %.3f [get_property $path slack]] [get_full_name [get_property [lindex [get_property $path points] 0] pin]]
  }
  puts $result [join $row " "]
}
close $result
