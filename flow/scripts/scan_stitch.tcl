# Scan chains stitched by placement, one clock per chain

set scan_block [ord::get_db_block]
set scan_dbu [$scan_block getDbUnitsPerMicron]

# The first stage of a synchronizer is the register meta of sync_2ff, and no chain may end on it.
set sync_first_stage {*.meta*}
set band_height 2.16

# Follows a clock pin back through clock gates and buffers to the port that clocks it.
proc scan_clock_port {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc scan_location {object} {
  global scan_dbu
  set box [$object getBBox]
  return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $scan_dbu}] \
               [expr {double([$box yMin] + [$box yMax]) / 2 / $scan_dbu}]]
}

# Orders {inst x y} entries in bands of equal height, alternating the direction along x from band to band.
proc scan_serpentine {entries northward} {
  global band_height
  set banded {}
  foreach entry $entries {
    lassign $entry inst x y
    lappend banded [list [expr {int(floor($y / $band_height))}] $x $inst $y]
  }
  set result {}
  set eastward 1
  set bands [lsort -integer -unique [lmap entry $banded {lindex $entry 0}]]
  if {!$northward} {
    set bands [lreverse $bands]
  }
  foreach band $bands {
    set members [lsearch -all -inline -index 0 $banded $band]
    set members [lsort -real -index 1 [expr {$eastward ? "-increasing" : "-decreasing"}] $members]
    foreach member $members {
      lassign $member - x inst y
      lappend result [list $inst $x $y]
    }
    set eastward [expr {!$eastward}]
  }
  return $result
}

# Returns the net on an output pin, making one when the pin has none.
proc scan_net_of_output {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# flops by clock port
foreach inst [$scan_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [scan_clock_port [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    error "no clock port found for [$inst getName]"
  }
  lassign [scan_location $inst] x y
  dict lappend flops_by_clock $clock [list $inst $x $y]
}

# chains by clock, west to east by their scan_in port
dict for {index clock} $scan_chains {
  set port [$scan_block findBTerm "scan_in\[$index\]"]
  lassign [scan_location $port] x y
  dict lappend chains_by_clock $clock [list $index $x $y]
}
dict for {clock flops} $flops_by_clock {
  if {![dict exists $chains_by_clock $clock]} {
    error "[llength $flops] flops on $clock, which has no scan chain"
  }
}

set report [open $::env(BUILD)/reports/scan_chains.rpt w]
puts $report [format "%-6s %-10s %7s  %s" chain clock flops "first and last"]
dict for {clock chains} $chains_by_clock {
  set chains [lsort -real -index 1 $chains]
  set flops [lsort -real -index 1 [dict get $flops_by_clock $clock]]
  set count [llength $flops]
  set shares [llength $chains]
  for {set share 0} {$share < $shares} {incr share} {
    lassign [lindex $chains $share] index in_x in_y
    set members [lrange $flops [expr {$share * $count / $shares}] [expr {($share + 1) * $count / $shares - 1}]]

    # The chain runs away from its scan_in port through the west half of its share and comes back through
    # the east half, since every scan_out port lies east of its scan_in.
    set middle [expr {[llength $members] / 2}]
    set west [lrange $members 0 [expr {$middle - 1}]]
    set east [lrange $members $middle end]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 2}]] / max(1, [llength $members])}]
    set northward [expr {$in_y <= $centre_y}]
    set order [concat [scan_serpentine $west $northward] [scan_serpentine $east [expr {!$northward}]]]

    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [string match $sync_first_stage [[lindex $order $last 0] getName]]} {
      incr last -1
    }
    set order [concat [lrange $order 0 [expr {$last - 1}]] [lrange $order [expr {$last + 1}] end] \
      [list [lindex $order $last]]]

    # stitch: scan_in, each QN to the next SI, the last QN to scan_out
    set scan_in [$scan_block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $scan_block "scan_in\[$index\]"]
      $scan_in connect $net
    }
    foreach entry $order {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $net
      set net [scan_net_of_output [$inst findITerm QN]]
    }
    set scan_out [$scan_block findBTerm "scan_out\[$index\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net

    # The RTL ties scan_out low. A tie cell left with no load goes.
    if {$old ne "NULL" && ![llength [$old getBTerms]]} {
      set loads 0
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {!$loads} {
        foreach iterm [$old getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old
      }
    }
    puts $report [format "%-6d %-10s %7d  %s %s" $index $clock [llength $order] \
      [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
  }
}
close $report
