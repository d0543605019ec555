source flow/handoff_design.tcl
set written $::env(OUT).written
write_sdc -digits 4 $written

# The driving cells name the first corner's library, which a session at
# another corner does not load, so they name the cell alone, as the project's
# constraints do.
set file [open $written]
set text [read $file]
close $file
set file [open $::env(OUT) w]
foreach line [split [string trimright $text "\n"] "\n"] {
  if {[string match "set_driving_cell *" $line]} {
    regsub { -library \S+} $line {} line
  }
  puts $file $line
}
close $file
file delete $written
