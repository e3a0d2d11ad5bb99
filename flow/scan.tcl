# Scan insertion

set scan_chains 8

# Swap every flop for its scan twin
# Run this before the power grid: scan_replace crashes on IHP once the grid is built.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  scan_replace
  set plain {}
  set scan 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [$master findMTerm D] eq "NULL"} continue
    if {[$master findMTerm SCD] eq "NULL"} {
      lappend plain [$inst getName]
    } else {
      incr scan
    }
  }
  if {[llength $plain]} {
    utl::error FLW 30 "[llength $plain] flops have no scan twin, such as [lrange $plain 0 4]"
  }
  note "Scan: $scan flops swapped for scan flops"
}

# Order flops along a U inside a strip: north along its west half, south along its east half
proc strip_order {flops band} {
  set sorted [lsort -real -index 1 $flops]
  set half [expr {[llength $sorted] / 2}]
  set order {}
  foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] direction {1 -1} {
    set keyed {}
    foreach flop $part {
      lassign $flop inst x y
      set row [expr {int(floor($y / $band))}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list [expr {$direction * $row}] [expr {$direction * $along}] $flop]
    }
    foreach item [lsort -real -index 0 [lsort -real -index 1 $keyed]] {
      lappend order [lindex $item 2]
    }
  }
  return $order
}

# Connect a port to a net, dropping any tie cell that drove the port alone
proc connect_port {bterm net} {
  set old [$bterm getNet]
  if {$old eq $net} return
  if {$old ne "NULL"} {
    $bterm disconnect
    set loads 0
    set ties {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {!$loads && ![llength [$old getBTerms]]} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

# Stitch the chains by location, after global placement
# The core is cut into one strip a chain from west to east, with equal flop counts.
# Each chain runs north and back, so that both its ends lie near the south pins.
proc stitch_scan_chains {report} {
  global scan_chains
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Collect the scan flops with their places
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  set count [llength $flops]
  if {$count < $scan_chains} {
    utl::error FLW 31 "only $count scan flops for $scan_chains chains"
  }

  # Find the scan ports
  set enable [$block findBTerm scan_en]
  if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
    utl::error FLW 32 "scan_en is missing or drives nothing"
  }
  set enable_net [$enable getNet]

  # Cut the flops into strips by x
  set flops [lsort -real -index 1 $flops]
  set handle [open $report w]
  puts $handle [format "%-6s %6s %12s  %-40s %s" chain flops length_um first last]
  set start 0
  set total_length 0.0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set size [expr {$count / $scan_chains + ($chain < $count % $scan_chains)}]
    # Snake through bands 15 um tall, so that neighbours in a chain stay close
    set strip [strip_order [lrange $flops $start [expr {$start + $size - 1}]] 15.0]
    incr start $size

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      utl::error FLW 33 "scan_in\[$chain\] or scan_out\[$chain\] is missing"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }

    # Link SCD to the previous Q, and SCE to the enable
    set length 0.0
    set previous {}
    foreach flop $strip {
      lassign $flop inst x y
      set scan_data [$inst findITerm SCD]
      set scan_enable [$inst findITerm SCE]
      set output [$inst findITerm Q]

      # Reach a spare flop through its own scan buffers
      set feed [$block findInst scan_[string map {_flop_0 {}} [$inst getName]]_data]
      if {[string match spare_*_flop_0 [$inst getName]] && $feed ne "NULL"} {
        set scan_data [$feed findITerm A]
        set scan_enable [[$block findInst scan_[string map {_flop_0 {}} [$inst getName]]_enable] findITerm A]
        set output [[$block findInst scan_[string map {_flop_0 {}} [$inst getName]]_out] findITerm X]
      }
      $scan_data disconnect
      $scan_data connect $net
      $scan_enable disconnect
      $scan_enable connect $enable_net
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]_q"]
        $output connect $net
      }
      if {[llength $previous]} {
        set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
      }
      set previous [list $x $y]
    }
    connect_port $scan_out $net
    set total_length [expr {$total_length + $length}]
    puts $handle [format "%-6d %6d %12.0f  %-40s %s" $chain [llength $strip] $length \
      [[lindex $strip 0 0] getName] [[lindex $strip end 0] getName]]
  }
  puts $handle [format "total  %6d %12.0f" $count $total_length]
  close $handle
  note [format "Scan: %d flops stitched into %d chains, %.0f um of chain wire" $count $scan_chains $total_length]
}
