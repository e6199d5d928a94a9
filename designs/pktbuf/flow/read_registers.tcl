# BANK READ REGISTERS
# Each payload bank's read data registers are moved in front of the bank's
# pins, just past its halo, and detailed placement legalises them there. The
# bank's access time leaves little of the cycle, and global placement pulls the
# registers toward the egress FIFOs that they feed: at 8.0 ns one sat behind
# five repeaters and 255 fF of wire, 0.197 ns short in signoff. A fence region
# for them stalled detailed placement.

set block [ord::get_db_block]

# The row nearest to a bank's pin edge, past the halo in which rows were cut
proc nearest_row {box above} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set bounds [$row getBBox]
    if {[$bounds xMax] <= [$box xMin] || [$bounds xMin] >= [$box xMax]} {
      continue
    }
    if {$above && [$bounds yMin] >= [$box yMax] && ($best eq "" || [$bounds yMin] < $best)} {
      set best [$bounds yMin]
    } elseif {!$above && [$bounds yMax] <= [$box yMin] && ($best eq "" || [$bounds yMin] > $best)} {
      set best [$bounds yMin]
    }
  }
  if {$best eq ""} {
    error "read_registers.tcl: no row beside the pins of a bank at [$box xMin] [$box yMin]"
  }
  return $best
}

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
      set y [nearest_row $box [expr {[$pin yMin] > ([$box yMin] + [$box yMax]) / 2}]]
      $register setLocation [expr {$x - [[$register getMaster] getWidth] / 2}] $y
      incr moved
    }
  }
  if {!$moved} {
    error "read_registers.tcl: no register behind the read data of [$inst getName]"
  }
  puts "[$inst getName]: $moved read registers moved in front of its pins"
}
