# BANK READ REGISTERS
# Each payload bank's read data registers are moved in front of the bank's
# pins, just past its halo, and detailed placement legalises them there. The
# bank's access time leaves little of the cycle, and global placement pulls the
# registers toward the egress FIFOs that they feed: at 8.0 ns one sat behind
# five repeaters and 255 fF of wire, 0.197 ns short in signoff. A fence region
# for them stalled detailed placement.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo_y [expr {round([lindex $::env(MACRO_PLACE_HALO) 1] * $dbu)}]
set clearance [expr {round(2.0 * $dbu)}]

# Register D pins on a net, through any buffers that placement may have added
proc registers_behind {net source} {
  set found {}
  foreach sink [$net getITerms] {
    set cell [$sink getInst]
    if {$cell eq $source || ![$sink isInputSignal]} {
      continue
    }
    if {[[$sink getMTerm] getName] eq "D"} {
      lappend found $sink
    } elseif {[string match "sg13g2_buf_*" [[$cell getMaster] getName]]} {
      foreach output [$cell getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[registers_behind [$output getNet] $cell]
        }
      }
    }
  }
  return $found
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match "*x32_*" [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set moved 0
  foreach iterm [$inst getITerms] {
    if {![string match "A_DOUT*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    foreach sink [registers_behind [$iterm getNet] $inst] {
      set register [$sink getInst]
      set height [[$register getMaster] getHeight]
      if {[$pin yMin] > ([$box yMin] + [$box yMax]) / 2} {
        set y [expr {[$box yMax] + $halo_y + $clearance}]
      } else {
        set y [expr {[$box yMin] - $halo_y - $clearance - $height}]
      }
      $register setLocation [expr {$x - [[$register getMaster] getWidth] / 2}] $y
      incr moved
    }
  }
  if {!$moved} {
    error "read_registers.tcl: no register behind the read data of [$inst getName]"
  }
  puts "[$inst getName]: $moved read registers moved in front of its pins"
}
