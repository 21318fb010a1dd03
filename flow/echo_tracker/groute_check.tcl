# Global route of the placed top: overflow, the ring's nets and the keep-out

source flow/scripts/common.tcl
source flow/echo_tracker/settings.tcl
set build $::env(BUILD)
set source_db [expr {[info exists ::env(GROUTE_DB)] ? $::env(GROUTE_DB) : "$build/4_place.odb"}]
read_db $source_db
design_settings

set reports $build/reports
file mkdir $reports
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Congestion is allowed here so that the report and the checks below always run. The overflow count is
# what fails the check.
file delete -force $reports/5_groute_congestion.rpt
global_route -congestion_iterations 100 -allow_congestion -verbose \
  -congestion_report_file $reports/5_groute_congestion.rpt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
set stream [open $reports/5_groute_check.rpt w]

# overflow: the router writes its congestion report only when some is left
set congested 0
if {[file exists $reports/5_groute_congestion.rpt]} {
  set report [open $reports/5_groute_congestion.rpt]
  set congested [regexp -all -line {^violation type} [read $report]]
  close $report
  if {!$congested} {
    lappend failures "overflow: unread congestion report"
  }
}
puts $stream "congested gcells $congested"
if {$congested > 0} {
  lappend failures overflow
}

# The ring runs from the ring_in ports through the top node and the six partitions to the ring_out ports.
# Every net on the way must have a global route, and no guide may enter the keep-out below M8.
set ring_nets {}
foreach bterm [$block getBTerms] {
  if {[string match ring_in_* [$bterm getName]] || [string match ring_out_* [$bterm getName]]} {
    if {[$bterm getNet] ne "NULL"} {
      lappend ring_nets [$bterm getNet]
    }
  }
}
set hops [list [$block findInst u_channel0] [$block findInst u_channel1] [$block findInst u_channel2] \
  [$block findInst u_channel3] [$block findInst u_channel4] [$block findInst u_channel5]]
foreach inst $hops {
  foreach iterm [$inst getITerms] {
    if {[regexp {^ring_(in|out)_(data|valid)} [[$iterm getMTerm] getName]]} {
      if {[$iterm getNet] eq "NULL"} {
        lappend failures "ring:[$inst getName]/[[$iterm getMTerm] getName] unconnected"
      } else {
        lappend ring_nets [$iterm getNet]
      }
    }
  }
}

# Between two partitions the ring net joins one's ring_out pin to the next one's ring_in pin, directly or
# through repair buffers, so each partition pin is followed to the partition pin or port at its far end.
proc far_ends {net depth} {
  set ends {}
  if {$depth > 32} {
    return $ends
  }
  foreach bterm [$net getBTerms] {
    lappend ends [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst isBlock]} {
      lappend ends "[$inst getName]/[[$iterm getMTerm] getName]"
      continue
    }
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend ends {*}[far_ends [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $ends
}

set links 0
for {set channel 0} {$channel < 5} {incr channel} {
  set from [lindex $hops $channel]
  set to [lindex $hops [expr {$channel + 1}]]
  foreach bit {data[0] data[1] data[2] data[3] data[4] data[5] data[6] data[7] valid} {
    set iterm [$from findITerm "ring_out_$bit"]
    set want "[$to getName]/ring_in_$bit"
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || $want ni [far_ends [$iterm getNet] 0]} {
      lappend failures "ring:[$from getName]/ring_out_$bit does not reach $want"
    } else {
      incr links
    }
  }
}
foreach bit {data[0] data[1] data[2] data[3] data[4] data[5] data[6] data[7] valid} {
  set iterm [[lindex $hops 5] findITerm "ring_out_$bit"]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || "ring_out_$bit" ni [far_ends [$iterm getNet] 0]} {
    lappend failures "ring:u_channel5/ring_out_$bit does not reach the port"
  } else {
    incr links
  }
}

# Buffers on the way belong to the ring too.
set expanded {}
foreach net [lsort -unique $ring_nets] {
  lappend expanded $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![$inst isBlock] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend expanded [$output getNet]
        }
      }
    }
  }
}
set ring_nets [lsort -unique $expanded]

set unrouted {}
foreach net $ring_nets {
  if {[llength [$net getGuides]] == 0} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  lappend failures "ring: [llength $unrouted] nets without a route, e.g. [lindex $unrouted 0]"
}
puts $stream "ring nets [llength $ring_nets], routed [expr {[llength $ring_nets] - [llength $unrouted]}], links $links of 54"

# keep-out: no guide of any net on M1 to M7
set die [$block getDieArea]
set keepout_x0 [expr {[$die xMax] - round($keepout_size * $dbu)}]
set keepout_y0 [expr {[$die yMax] - round($keepout_size * $dbu)}]
set intruders {}
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[[$guide getLayer] getRoutingLevel] <= 7 && [$box xMax] > $keepout_x0 && [$box yMax] > $keepout_y0} {
      lappend intruders [$net getName]
      puts $stream [format "keep-out: %s on %s at (%.3f, %.3f) to (%.3f, %.3f)" [$net getName] \
        [[$guide getLayer] getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        {expr {double($value) / $dbu}}]]
    }
  }
}
set intruders [llength [lsort -unique $intruders]]
puts $stream "nets routed into the keep-out below M8 $intruders"
if {$intruders} {
  lappend failures "keepout: $intruders nets"
}

puts $stream [expr {[llength $failures] ? "FAIL [join $failures {; }]" : "PASS"}]
close $stream

if {[llength $failures]} {
  error "global route check failed: [join $failures {; }]"
}
