# Scan chains stitched by placement, one clock per chain

set scan_block [ord::get_db_block]
set scan_dbu [$scan_block getDbUnitsPerMicron]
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
  dict set clock_of $inst $clock
}

# Synchronizer stages. The crossings check allows the first stage (meta of sync_2ff) one input from outside
# its domain and no load but its second stage. So in a chain it must take SI from a flop of its own domain
# and drive only its second stage's SI, which rules out both ends of a chain and any other successor.
set sync_first_stage {*.meta$*}
set second_stage [dict create]
foreach inst [$scan_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || ![string match $sync_first_stage [$inst getName]]} {
    continue
  }
  set loads {}
  set ports 0
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
    incr ports [llength [$net getBTerms]]
  }
  set load [lindex $loads 0]
  if {$ports || [llength $loads] != 1 || [[$load getMTerm] getName] ne "D" ||
      ![string match SDFH* [[[$load getInst] getMaster] getName]]} {
    error "synchronizer stage [$inst getName] does not feed exactly one flop's D pin"
  }
  if {[dict get $clock_of $inst] ne [dict get $clock_of [$load getInst]]} {
    error "synchronizer stage [$inst getName] feeds a flop on another clock"
  }
  dict set second_stage $inst [$load getInst]
}
set second_stages [dict values $second_stage]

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
puts $report [format "%-6s %-10s %7s  %s  %s" chain clock flops first last]
set placed_stages {}
dict for {clock chains} $chains_by_clock {
  set chains [lsort -real -index 1 $chains]
  set flops [lsort -real -index 1 [dict get $flops_by_clock $clock]]
  foreach stage $second_stages {
    set flops [lsearch -all -inline -not -exact -index 0 $flops $stage]
  }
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

    # Each first stage is followed by its own second stage, and such a pair neither opens nor closes the
    # chain. The nearest single flop is moved past a pair that would.
    set units {}
    foreach entry $order {
      set inst [lindex $entry 0]
      if {[dict exists $second_stage $inst]} {
        lappend units [list $inst [dict get $second_stage $inst]]
      } else {
        lappend units [list $inst]
      }
    }
    set sizes [lmap unit $units {llength $unit}]
    if {[lindex $sizes 0] > 1} {
      set move [lsearch -exact $sizes 1]
      set units [linsert [lreplace $units $move $move] 0 [lindex $units $move]]
      set sizes [lmap unit $units {llength $unit}]
    }
    if {[lindex $sizes end] > 1} {
      set move [lindex [lsearch -all -exact $sizes 1] end]
      set units [concat [lreplace $units $move $move] [list [lindex $units $move]]]
    }
    set chain [concat {*}$units]
    if {[dict exists $second_stage [lindex $chain 0]] || [dict exists $second_stage [lindex $chain end-1]]} {
      error "chain $index has too few flops to keep its synchronizers off its ends"
    }

    # stitch: scan_in, each QN to the next SI, the last QN to scan_out
    set scan_in [$scan_block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $scan_block "scan_in\[$index\]"]
      $scan_in connect $net
    }
    foreach inst $chain {
      [$inst findITerm SI] connect $net
      set net [scan_net_of_output [$inst findITerm QN]]
    }
    set scan_out [$scan_block findBTerm "scan_out\[$index\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net

    # The RTL ties scan_out low. A tie cell left with no load goes. Synthesis may name the tie net after
    # the port and share it with other constant inputs, and a netlist written from the database would then
    # drive the port from the tie cell as well, so such a net is renamed.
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
      } elseif {[$old getName] eq [$scan_out getName]} {
        $old rename "scan_out_tie_$index"
      }
    }
    puts $report [string map {\\ {}} [format "%-6d %-10s %7d  %s  %s" $index $clock [llength $chain] \
      [[lindex $chain 0] getName] [[lindex $chain end] getName]]]
    set position 0
    foreach inst $chain {
      if {[dict exists $second_stage $inst]} {
        lappend placed_stages [list [$inst getName] $index $position [[dict get $second_stage $inst] getName]]
      }
      incr position
    }
  }
}

if {[llength $placed_stages] != [dict size $second_stage]} {
  error "[dict size $second_stage] synchronizers, [llength $placed_stages] of them in chains"
}
puts $report "\n[format "%-6s %8s  %s  %s" chain position "first stage" "second stage"]"
foreach stage [lsort -integer -index 1 $placed_stages] {
  lassign $stage name index position next
  puts $report [string map {\\ {}} [format "%-6d %8d  %s  %s" $index $position $name $next]]
}
close $report
