# Scan flops: every DFFHQN becomes the SDFH of the same drive and Vt, with SE on scan_en

set scan_block [ord::get_db_block]
set scan_enable [[$scan_block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net"
}

set swapped 0
foreach inst [$scan_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^SDFH} $master_name] || ![regexp {^DFF} $master_name]} {
    continue
  }
  if {![regexp {^DFFHQNx([12])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    error "[$inst getName] is a $master_name, which has no scan twin"
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "SDFHx${drive}_ASAP7_75t_$flavour is not loaded"
  }
  # The flop is made again under its own name, because swapMaster refuses a master with more pins.
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $scan_block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"
