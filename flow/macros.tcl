proc macro_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one instance of $master_name, found [llength $found]"
  }
  return [lindex $found 0]
}

# Places a macro by the lower left corner of its outline, in microns.
proc place_macro_at {inst x y orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Fences the registers that take a memory's read data into a strip in front of
# its pin edge, past the halo, as deep as given in microns. The placer otherwise
# pulls them toward their loads, and the memory's access time leaves no room for
# the wire.
proc fence_read_registers {inst halo depth} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [$inst getBBox]
  set name [$inst getName]
  set prefix [string range $name 0 end-[string length u_macro]]read_data
  if {[$inst getOrient] in {R0 MY}} {
    set y1 [expr {[$box yMin] - round($halo * $dbu)}]
    set y0 [expr {$y1 - round($depth * $dbu)}]
  } else {
    set y0 [expr {[$box yMax] + round($halo * $dbu)}]
    set y1 [expr {$y0 + round($depth * $dbu)}]
  }
  set region [odb::dbRegion_create $block ${prefix}_fence]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [$box xMin] $y0 [$box xMax] $y1
  set group [odb::dbGroup_create $region ${prefix}_fence]
  set members 0
  foreach candidate [$block getInsts] {
    if {[string first $prefix [$candidate getName]] == 0 && [$candidate findITerm CLK] ne "NULL"} {
      $group addInst $candidate
      incr members
    }
  }
  if {$members == 0} {
    error "no read registers found for $name"
  }
  puts "read register fence of $name: $members registers"
}
