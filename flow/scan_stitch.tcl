set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height 40.0
set scan_links 0

source flow/clocks.tcl

# Synchronizer instances, as synthesis found them.
set synchronizers {}
set synchronizer_file [open $stage_dir/synchronizers.txt]
foreach line [split [read $synchronizer_file] "\n"] {
  if {$line ne ""} {
    lappend synchronizers "$line."
  }
}
close $synchronizer_file

proc is_synchronizer {inst} {
  set name [string map {\\ {}} [$inst getName]]
  foreach prefix $::synchronizers {
    if {[string first $prefix $name] == 0} {
      return 1
    }
  }
  return 0
}

# A flop without a reset has its RESET_B on a tie-high cell, which placement's
# repair may have buffered.
proc has_reset {inst} {
  set iterm [$inst findITerm RESET_B]
  set inverted 0
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return 1
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {[string match "sg13g2_tiehi*" $cell]} {
      return $inverted
    }
    if {[string match "sg13g2_tielo*" $cell]} {
      return [expr {!$inverted}]
    }
    if {[string match "sg13g2_inv_*" $cell]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match "sg13g2_buf_*" $cell]} {
      return 1
    }
    set iterm [[$driver getInst] findITerm A]
  }
  return 1
}

# A chain's scan output must be known once the resets have acted, so its last
# flop has a reset and is no synchronizer.
proc ends_chain {inst} {
  return [expr {![is_synchronizer $inst] && [has_reset $inst]}]
}

# An unread flop output gets a net of its own for the chain.
proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_link_[incr ::scan_links]"]
    $iterm connect $net
  }
  return $net
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# FLOPS BY CLOCK
set flops_of [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  dict lappend flops_of $port $inst
}
set chained_clocks {}
foreach chain_set $scan_chains {
  lappend chained_clocks [lindex $chain_set 0]
}
dict for {port flops} $flops_of {
  if {$port ni $chained_clocks} {
    error "[llength $flops] scan flops on clock '$port', which has no chain"
  }
}

# ORDER AND STITCH
# Each clock's flops are cut into horizontal stripes, one chain a stripe from
# north to south, and each stripe is walked in bands that turn at the west and
# east ends, so that a chain starts and ends near the scan ports on the east
# edge. The last flop that may end a chain moves to its end.
set released {}
foreach chain_set $scan_chains {
  lassign $chain_set port chain_count first_chain
  set flops {}
  foreach flop [dict get $flops_of $port] {
    lassign [location $flop] x y
    lappend flops [list $flop $x $y]
  }
  set flops [lsort -real -decreasing -index 2 $flops]
  set per_chain [expr {int(ceil(double([llength $flops]) / $chain_count))}]

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set index [expr {$first_chain + $chain}]
    set stripe [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    if {[llength $stripe] == 0} {
      error "scan chain $index has no flops"
    }

    # An even number of bands brings the chain back to the east.
    set top [lindex $stripe 0 2]
    set bottom [lindex $stripe end 2]
    set bands [expr {2 * max(1, round(($top - $bottom) / $dbu / $band_height / 2))}]
    set per_band [expr {int(ceil(double([llength $stripe]) / $bands))}]
    set order {}
    for {set band 0} {$band < $bands} {incr band} {
      set members [lrange $stripe [expr {$band * $per_band}] [expr {($band + 1) * $per_band - 1}]]
      if {$band % 2 == 0} {
        set members [lsort -integer -decreasing -index 1 $members]
      } else {
        set members [lsort -integer -increasing -index 1 $members]
      }
      foreach member $members {
        lappend order [lindex $member 0]
      }
    }

    set last [llength $order]
    while {$last > 0 && ![ends_chain [lindex $order [expr {$last - 1}]]]} {
      incr last -1
    }
    if {$last == 0} {
      error "scan chain $index holds no flop with a reset outside the synchronizers"
    }
    set order [concat [lrange $order 0 [expr {$last - 2}]] [lrange $order $last end] [list [lindex $order [expr {$last - 1}]]]]

    # Scan input to the first flop, each flop's output to the next one's scan data.
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "no scan port for chain $index"
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $previous
    }
    foreach flop $order {
      [$flop findITerm SCD] connect $previous
      set previous [net_of [$flop findITerm Q]]
    }

    # The scan output leaves its tie-off and joins the last flop's output; the
    # port buffers come after stitching.
    lappend released [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    puts "scan chain $index: [llength $order] flops on $port"
  }
}

# Tie cells and buffers that the scan outputs left without loads, then their nets.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_tie* $master] && ![string match sg13g2_buf_* $master]} {
      continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      set removed 1
    }
  }
}
foreach net [lsort -unique $released] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
