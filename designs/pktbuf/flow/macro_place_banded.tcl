source [file join [file dirname [info script]] macro_place.tcl]

# BANK READ REGISTERS
# Each payload bank's read data register is kept in a band of rows just past
# the halo in front of the bank's pins. The bank's access time leaves little of
# the cycle, and the placer otherwise pulls the register toward the egress
# FIFOs that it feeds, which left 1.2 ns of wire before it.
set band 20.0
set halo_y [lindex $::env(MACRO_PLACE_HALO) 1]
foreach inst [natural_names [$block getInsts]] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match "*x32_*" [$master getName]]} {
    continue
  }
  set registers {}
  set pin_y 0
  foreach iterm [$inst getITerms] {
    if {![string match "A_DOUT*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_y [[$iterm getBBox] yMin]
    foreach sink [[$iterm getNet] getITerms] {
      if {[$sink getInst] ne $inst && [[$sink getMTerm] getName] eq "D"} {
        lappend registers [$sink getInst]
      }
    }
  }
  if {![llength $registers]} {
    error "macro_place.tcl: no register behind the read data of [$inst getName]"
  }
  set box [$inst getBBox]
  if {$pin_y > ([$box yMin] + [$box yMax]) / 2} {
    set low [expr {[$box yMax] + round($halo_y * $dbu)}]
    set high [expr {$low + round($band * $dbu)}]
  } else {
    set high [expr {[$box yMin] - round($halo_y * $dbu)}]
    set low [expr {$high - round($band * $dbu)}]
  }
  set name [string map {/ _ . _ \\ {} [ _ ] _} [$inst getName]]
  set region [odb::dbRegion_create $block read_$name]
  odb::dbBox_create $region [$box xMin] $low [$box xMax] $high
  set group [odb::dbGroup_create $region read_$name]
  foreach register [lsort -unique $registers] {
    $group addInst $register
  }
  puts "[$inst getName]: [llength [lsort -unique $registers]] read registers kept at y [format {%.1f to %.1f um} [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]"
}
