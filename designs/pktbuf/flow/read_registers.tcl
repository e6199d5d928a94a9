# BANK READ REGISTERS
# Each payload bank's read data registers are moved in front of the bank's
# pins, just past its halo, and detailed placement legalises them there. The
# bank's access time leaves little of the cycle, and global placement pulls the
# registers toward the egress FIFOs that they feed: at 8.0 ns one sat behind
# five repeaters and 255 fF of wire, 0.197 ns short in signoff. A fence region
# for them stalled detailed placement.
#
# Timing-driven global placement leaves buffers of its own between a bank's
# pin and a register, placed where the register was. They are removed before
# the registers move: at 7.9 ns one kept at 930 um from its bank's pin made the
# resizer run the read data out to it and back through six repeaters.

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

# Buffers between a net's driver and register D pins, as placement added them
proc buffers_behind {net source} {
  set found {}
  foreach sink [$net getITerms] {
    set cell [$sink getInst]
    if {$cell eq $source || ![$sink isInputSignal]} {
      continue
    }
    if {[string match "sg13g2_buf_*" [[$cell getMaster] getName]]} {
      lappend found [$cell getName]
      foreach output [$cell getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[buffers_behind [$output getNet] $cell]
        }
      }
    }
  }
  return $found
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

set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match "*x32_*" [$master getName]]} {
    lappend banks $inst
  }
}

# remove_buffers without a name strips every buffer, so it is called only with
# the names found.
set buffers {}
foreach inst $banks {
  foreach iterm [$inst getITerms] {
    if {[string match "A_DOUT*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend buffers {*}[buffers_behind [$iterm getNet] $inst]
    }
  }
}
set buffers [lsort -unique $buffers]
if {[llength $buffers]} {
  remove_buffers {*}$buffers
}
puts "read_registers.tcl: [llength $buffers] buffers removed between bank read pins and registers"

foreach inst $banks {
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
