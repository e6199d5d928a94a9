# Usage: openroad -exit -no_init baseline/owner_vias.tcl, with MODE (swap or revert), IN_DB, OUT_DB and SWAPS in
# the environment. The router's checker keeps its own copy of the design within a session, so each revert pass runs
# in a fresh process.

read_db $::env(IN_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set bin_size [expr {5 * $dbu}]

# Revert passes after the second only take swaps back, so that a site flagged in every pass is settled by the fourth
# pass, within the five that the baseline allows. A take-back can still leave a notch beside a kept swap of the net.
set retry_passes 2

# DOUBLE-CUT VARIANTS BY CUT LAYER
set variants [dict create]
foreach via [$tech getVias] {
  if {![regexp {^Via[1-4]_DC[12][BTLR]$} [$via getName]]} continue
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "CUT"} { dict lappend variants [$layer getName] $via; break }
  }
}

proc cut_count {via} {
  set count 0
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} { incr count }
  }
  return $count
}

proc cut_layer {via} {
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} { return [[$box getTechLayer] getName] }
  }
  return ""
}

# ENCLOSURE RULES
# Each cut layer gets {metal small large} for the metal below and the metal above, from the technology LEF. On Via1
# to Via4 these are the kit's V1.c and Vn.c (metal below), Mn.c (metal above) and their endcap rules V1.c1, Vn.c1 and
# Mn.c1, which want the large overhang on two opposite sides.
set enclosures [dict create]
foreach name [dict keys $variants] {
  set layer [$tech findLayer $name]
  foreach rule [$layer getTechLayerCutEnclosureRules] {
    if {[$rule getType] != 0 || [$rule isWidthValid] || [$rule getCutClass] ne "NULL"} continue
    set sizes [lsort -integer [list [$rule getFirstOverhang] [$rule getSecondOverhang]]]
    if {![$rule isAbove]} { dict lappend enclosures $name [list [[$layer getLowerLayer] getName] {*}$sizes] }
    if {![$rule isBelow]} { dict lappend enclosures $name [list [[$layer getUpperLayer] getName] {*}$sizes] }
  }
  if {![dict exists $enclosures $name] || [llength [dict get $enclosures $name]] != 2} {
    error "owner_vias: the technology LEF gives $name no plain enclosure rule for each of its metals"
  }
}

# SHAPE INDEX
# Every shape goes into 5 um bins per layer as {xlo ylo xhi yhi owner site}. The owner is the net id or -1. The site
# is empty for wires and pins, and names the via for via shapes.
array set bins {}

proc add_shape {layer xlo ylo xhi yhi owner {site ""}} {
  global bins bin_size
  for {set i [expr {$xlo / $bin_size}]} {$i <= $xhi / $bin_size} {incr i} {
    for {set j [expr {$ylo / $bin_size}]} {$j <= $yhi / $bin_size} {incr j} {
      lappend bins($layer,$i,$j) [list $xlo $ylo $xhi $yhi $owner $site]
    }
  }
}

proc add_via_shapes {via x y owner site} {
  foreach box [$via getBoxes] {
    add_shape [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $owner $site
  }
}

# The decoder's getRect takes output references that the Tcl binding cannot pass, so the patches are read from a
# DEF of the same database, in which the writer emits them in decoder order.
set def_copy [file join [file dirname $::env(OUT_DB)] owner_patches.def]
write_def $def_copy
array set patches {}
set stream [open $def_copy]
set in_nets 0
while {[gets $stream line] >= 0} {
  if {[regexp {^NETS } $line]} { set in_nets 1; continue }
  if {[regexp {^END NETS} $line]} break
  if {!$in_nets} continue
  # Net names keep their DEF escapes in the database too, so the name is used as written.
  regexp {^\s*- (\S+)} $line -> current
  foreach {- x1 y1 x2 y2} [regexp -all -inline {RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line] {
    lappend patches($current) [list $x1 $y1 $x2 $y2]
  }
}
close $stream
file delete $def_copy

# Decoded wire as a list of opcodes with their values, so that it can be encoded again with changes.
proc decode_wire {wire} {
  global patches
  set name [[$wire getNet] getName]
  set rect_index 0
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set items {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $op {
      0 { lappend items [list path [$decoder getLayer] [$decoder getWireType] NULL] }
      1 { lappend items [list junction [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType] NULL] }
      2 { lappend items [list short [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType] NULL] }
      3 { lappend items [list vwire [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType] NULL] }
      4 { lappend items [list point [$decoder getJunctionId] {*}[$decoder getPoint]] }
      5 { lappend items [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
      6 { lappend items [list via [$decoder getJunctionId] [$decoder getVia]] }
      7 { lappend items [list tech_via [$decoder getJunctionId] [$decoder getTechVia]] }
      8 {
        if {![info exists patches($name)] || $rect_index >= [llength $patches($name)]} {
          error "owner_vias: net $name has more patches in the database than in its DEF"
        }
        lappend items [list rect {*}[lindex $patches($name) $rect_index]]
        incr rect_index
      }
      9 { lappend items [list iterm [$decoder getITerm]] }
      10 { lappend items [list bterm [$decoder getBTerm]] }
      11 { lappend items [list rule] }
      default { error "owner_vias: unknown wire opcode $op" }
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $items
}

proc encode_wire {wire items} {
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  array set junction {}
  foreach item $items {
    set kind [lindex $item 0]
    switch $kind {
      path {
        lassign $item - layer type rule
        if {$rule ne "NULL"} { $encoder newPath $layer $type $rule } else { $encoder newPath $layer $type }
      }
      junction {
        lassign $item - old layer type rule
        if {$rule ne "NULL"} { $encoder newPath $junction($old) $type $rule } else { $encoder newPath $junction($old) $type }
      }
      short {
        lassign $item - old layer type rule
        if {$rule ne "NULL"} { $encoder newPathShort $junction($old) $layer $type $rule } else { $encoder newPathShort $junction($old) $layer $type }
      }
      vwire {
        lassign $item - old layer type rule
        if {$rule ne "NULL"} { $encoder newPathVirtualWire $junction($old) $layer $type $rule } else { $encoder newPathVirtualWire $junction($old) $layer $type }
      }
      point { lassign $item - old x y; set junction($old) [$encoder addPoint $x $y] }
      point_ext { lassign $item - old x y ext; set junction($old) [$encoder addPoint $x $y $ext] }
      via { lassign $item - old via; set junction($old) [$encoder addVia $via] }
      tech_via { lassign $item - old via; set junction($old) [$encoder addTechVia $via] }
      rect { lassign $item - x1 y1 x2 y2; $encoder addRect $x1 $y1 $x2 $y2 }
      iterm { $encoder addITerm [lindex $item 1] }
      bterm { $encoder addBTerm [lindex $item 1] }
      rule {}
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
}

# Wire shapes {wire layer xlo ylo xhi yhi} and vias {tech_via via x y junction} or {via via x y junction} of a
# decoded wire. Each end of a segment keeps the extension of its own point.
proc wire_geometry {items} {
  set shapes {}
  set layer ""
  set last {}
  foreach item $items {
    switch [lindex $item 0] {
      path - junction - short - vwire {
        set layer [lindex $item [expr {[lindex $item 0] eq "path" ? 1 : 2}]]
        set last {}
        set from [lindex $item 1]
        if {[lindex $item 0] ne "path" && [info exists here($from)]} {
          set last [list p {*}$here($from) [expr {[$layer getWidth] / 2}]]
        }
      }
      point - point_ext {
        lassign $item kind id x y ext
        set half [expr {[$layer getWidth] / 2}]
        if {$kind eq "point"} { set ext $half }
        if {[llength $last] == 4} {
          lassign $last - lx ly lext
          if {$lx == $x} {
            set low [expr {$ly < $y ? $lext : $ext}]
            set high [expr {$ly < $y ? $ext : $lext}]
            lappend shapes [list wire [$layer getName] [expr {$x - $half}] [expr {min($ly, $y) - $low}] \
              [expr {$x + $half}] [expr {max($ly, $y) + $high}]]
          } else {
            set low [expr {$lx < $x ? $lext : $ext}]
            set high [expr {$lx < $x ? $ext : $lext}]
            lappend shapes [list wire [$layer getName] [expr {min($lx, $x) - $low}] [expr {$y - $half}] \
              [expr {max($lx, $x) + $high}] [expr {$y + $half}]]
          }
        }
        set last [list p $x $y $ext]
        set here($id) [list $x $y]
      }
      via - tech_via {
        lassign $item kind id via
        if {[llength $last] == 4} {
          lassign $last - x y
          lappend shapes [list $kind $via $x $y $id]
          set here($id) [list $x $y]
          foreach box [$via getBoxes] {
            set via_layer [$box getTechLayer]
            if {[$via_layer getType] eq "ROUTING" && $via_layer ne $layer} { set next $via_layer }
          }
          set layer $next
          set last [list p $x $y [expr {[$layer getWidth] / 2}]]
        }
      }
      rect {
        lassign $item - x1 y1 x2 y2
        if {[llength $last] == 4} {
          lassign $last - x y
          lappend shapes [list wire [$layer getName] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        }
      }
    }
  }
  return $shapes
}

# Place of each tech via of a decoded wire, by junction id
proc via_positions {items} {
  set position [dict create]
  foreach shape [wire_geometry $items] {
    if {[lindex $shape 0] eq "tech_via"} { lassign $shape - via x y junction; dict set position $junction [list $x $y] }
  }
  return $position
}

# The binding's dbTransform::apply takes no Rect here, so the master box is turned and moved by hand.
proc transform_box {inst box} {
  lassign [$inst getOrigin] ox oy
  set corners {}
  foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    switch [$inst getOrient] {
      R0 { lappend corners $x $y }
      R90 { lappend corners [expr {-$y}] $x }
      R180 { lappend corners [expr {-$x}] [expr {-$y}] }
      R270 { lappend corners $y [expr {-$x}] }
      MY { lappend corners [expr {-$x}] $y }
      MX { lappend corners $x [expr {-$y}] }
      MXR90 { lappend corners $y $x }
      MYR90 { lappend corners [expr {-$y}] [expr {-$x}] }
    }
  }
  lassign $corners x1 y1 x2 y2
  return [list [expr {min($x1, $x2) + $ox}] [expr {min($y1, $y2) + $oy}] [expr {max($x1, $x2) + $ox}] [expr {max($y1, $y2) + $oy}]]
}

# Whether the union of the shapes covers the box
proc covered {box shapes} {
  set pieces [list $box]
  foreach shape $shapes {
    lassign $shape sxlo sylo sxhi syhi
    set rest {}
    foreach piece $pieces {
      lassign $piece xlo ylo xhi yhi
      if {$sxlo >= $xhi || $sxhi <= $xlo || $sylo >= $yhi || $syhi <= $ylo} {
        lappend rest $piece
        continue
      }
      if {$xlo < $sxlo} { lappend rest [list $xlo $ylo $sxlo $yhi] }
      if {$sxhi < $xhi} { lappend rest [list $sxhi $ylo $xhi $yhi] }
      set mxlo [expr {max($xlo, $sxlo)}]
      set mxhi [expr {min($xhi, $sxhi)}]
      if {$ylo < $sylo} { lappend rest [list $mxlo $ylo $mxhi $sylo] }
      if {$syhi < $yhi} { lappend rest [list $mxlo $syhi $mxhi $yhi] }
    }
    set pieces $rest
    if {![llength $pieces]} { return 1 }
  }
  return 0
}

# SPACING CHECK
# A candidate passes when every one of its shapes keeps the layer's minimum spacing (cut spacing on cut layers) to
# every shape of another net or an obstruction, and its cuts keep cut spacing to the other vias of its own net.
# Pads that a swap replaced stay in the index, so that a later revert cannot bring one back into a new pad.
proc clear_of_others {via x y net site} {
  global bins bin_size
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    set name [$layer getName]
    set cut [expr {[$layer getType] eq "CUT"}]
    set space [$layer getSpacing]
    set xlo [expr {$x + [$box xMin]}]
    set ylo [expr {$y + [$box yMin]}]
    set xhi [expr {$x + [$box xMax]}]
    set yhi [expr {$y + [$box yMax]}]
    for {set i [expr {($xlo - $space) / $bin_size}]} {$i <= ($xhi + $space) / $bin_size} {incr i} {
      for {set j [expr {($ylo - $space) / $bin_size}]} {$j <= ($yhi + $space) / $bin_size} {incr j} {
        if {![info exists bins($name,$i,$j)]} continue
        foreach other $bins($name,$i,$j) {
          lassign $other oxlo oylo oxhi oyhi owner other_site
          if {$owner == $net && (!$cut || $other_site eq $site)} continue
          set dx [expr {max($oxlo - $xhi, $xlo - $oxhi, 0)}]
          set dy [expr {max($oylo - $yhi, $ylo - $oyhi, 0)}]
          if {$dx * $dx + $dy * $dy < $space * $space} { return 0 }
        }
      }
    }
  }
  return 1
}

# The merged metal of one net must keep the same spacing across a notch. A candidate pad that leaves a gap under the
# layer's spacing to another shape of its net is refused, unless the net's wires and pins or the candidate's own
# pads fill that gap.
proc gap_span {low high other_low other_high} {
  if {$high <= $other_low} { return [list $high $other_low] }
  if {$other_high <= $low} { return [list $other_high $low] }
  return [list [expr {max($low, $other_low)}] [expr {min($high, $other_high)}]]
}

proc covered_gap {box other filling} {
  lassign $box xlo ylo xhi yhi
  lassign $other oxlo oylo oxhi oyhi
  lassign [gap_span $xlo $xhi $oxlo $oxhi] gxlo gxhi
  lassign [gap_span $ylo $yhi $oylo $oyhi] gylo gyhi
  return [covered [list $gxlo $gylo $gxhi $gyhi] $filling]
}

proc clear_of_own_net {via x y net site} {
  global bins bin_size tech
  set pads [dict create]
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING"} continue
    dict lappend pads [$layer getName] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  dict for {name boxes} $pads {
    set space [[$tech findLayer $name] getSpacing]
    foreach box $boxes {
      lassign $box xlo ylo xhi yhi
      set near {}
      set filling $boxes
      for {set i [expr {($xlo - $space) / $bin_size}]} {$i <= ($xhi + $space) / $bin_size} {incr i} {
        for {set j [expr {($ylo - $space) / $bin_size}]} {$j <= ($yhi + $space) / $bin_size} {incr j} {
          if {![info exists bins($name,$i,$j)]} continue
          foreach other $bins($name,$i,$j) {
            lassign $other oxlo oylo oxhi oyhi owner other_site
            if {$owner != $net || $other_site eq $site} continue
            if {$other_site eq ""} { lappend filling [lrange $other 0 3] }
            set dx [expr {max($oxlo - $xhi, $xlo - $oxhi, 0)}]
            set dy [expr {max($oylo - $yhi, $ylo - $oyhi, 0)}]
            if {$dx + $dy > 0 && $dx * $dx + $dy * $dy < $space * $space} { lappend near [lrange $other 0 3] }
          }
        }
      }
      foreach other $near {
        if {![covered_gap $box $other $filling]} { return 0 }
      }
    }
  }
  return 1
}

# ADJACENT CUTS
# The technology LEF asks for a wider cut spacing where a cut has enough neighbours close by (SPACING ADJACENTCUTS
# WITHIN). The binding cannot read that rule, so it is taken from a LEF written out of the database. Cuts count by
# place, whatever their net, and a candidate is refused where it makes a cut break the rule that did not before.
set adjacent [dict create]
set lef_copy [file join [file dirname $::env(OUT_DB)] owner_tech.lef]
odb::write_tech_lef $tech $lef_copy
set stream [open $lef_copy]
set layer_name ""
while {[gets $stream line] >= 0} {
  regexp {^\s*LAYER\s+(\S+)} $line -> layer_name
  if {[regexp {SPACING\s+([0-9.]+)\s+ADJACENTCUTS\s+(\d+)\s+WITHIN\s+([0-9.]+)} $line -> space count within]} {
    dict set adjacent $layer_name [list [expr {round($space * $dbu)}] $count [expr {round($within * $dbu)}]]
  }
}
close $stream
file delete $lef_copy

proc box_distance {a b} {
  lassign $a xlo ylo xhi yhi
  lassign $b oxlo oylo oxhi oyhi
  set dx [expr {max($oxlo - $xhi, $xlo - $oxhi, 0)}]
  set dy [expr {max($oylo - $yhi, $ylo - $oyhi, 0)}]
  return [expr {sqrt($dx * $dx + $dy * $dy)}]
}

# Distinct cuts of a layer within reach of a box, other than those of the given site
proc cuts_near {name box reach site} {
  global bins bin_size
  lassign $box xlo ylo xhi yhi
  set found [dict create]
  for {set i [expr {($xlo - $reach) / $bin_size}]} {$i <= ($xhi + $reach) / $bin_size} {incr i} {
    for {set j [expr {($ylo - $reach) / $bin_size}]} {$j <= ($yhi + $reach) / $bin_size} {incr j} {
      if {![info exists bins($name,$i,$j)]} continue
      foreach other $bins($name,$i,$j) {
        if {[lindex $other 5] eq $site} continue
        set other_box [lrange $other 0 3]
        if {[box_distance $box $other_box] < $reach} { dict set found $other_box 1 }
      }
    }
  }
  return [dict keys $found]
}

proc breaks_adjacency {box neighbours space count within} {
  set close 0
  set within_count 0
  foreach other $neighbours {
    if {$other eq $box} continue
    set distance [box_distance $box $other]
    if {$distance < $within} { incr within_count }
    if {$distance < $space} { set close 1 }
  }
  return [expr {$within_count >= $count && $close}]
}

# The site's old cut sits where the candidate's first cut goes, so it stands for the site in the count before.
proc clear_of_adjacent_cuts {via x y site} {
  global adjacent
  set cuts [dict create]
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "CUT"} continue
    dict lappend cuts [$layer getName] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  dict for {name boxes} $cuts {
    if {![dict exists $adjacent $name]} continue
    lassign [dict get $adjacent $name] space count within
    set old {}
    foreach box $boxes {
      lassign $box xlo ylo xhi yhi
      if {$xlo <= $x && $x <= $xhi && $ylo <= $y && $y <= $yhi} { lappend old $box }
    }
    foreach box $boxes {
      set neighbours [lsort -unique [concat [cuts_near $name $box $within $site] $boxes]]
      if {[breaks_adjacency $box $neighbours $space $count $within]} { return 0 }
      foreach other $neighbours {
        if {[lsearch -exact $boxes $other] >= 0} continue
        set others [cuts_near $name $other $within $site]
        set before [lsort -unique [concat $others $old]]
        set after [lsort -unique [concat $others $boxes]]
        if {[breaks_adjacency $other $after $space $count $within]
            && ![breaks_adjacency $other $before $space $count $within]} {
          return 0
        }
      }
    }
  }
  return 1
}

# ENCLOSURE CHECK
# The kit's deck measures each cut against the metal left after merging, so a candidate's cuts are held to its own
# pads together with the wires and pins of its net. Pads of the net's other vias are not counted, because a later
# swap or revert may take them away. The small overhang is checked on every side with square corners, which is
# stricter than the deck's euclidean measure only at a notch beside a cut corner. The first metal that falls short is
# returned, or an empty string.
proc short_enclosure {via x y net} {
  global bins bin_size enclosures
  set pads [dict create]
  set cuts {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    set shape [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    if {[$layer getType] eq "CUT"} {
      lappend cuts [list [$layer getName] {*}$shape]
    } else {
      dict lappend pads [$layer getName] $shape
    }
  }
  foreach cut $cuts {
    lassign $cut cut_name xlo ylo xhi yhi
    foreach rule [dict get $enclosures $cut_name] {
      lassign $rule metal small large
      set metal_shapes [dict get $pads $metal]
      for {set i [expr {($xlo - $large) / $bin_size}]} {$i <= ($xhi + $large) / $bin_size} {incr i} {
        for {set j [expr {($ylo - $large) / $bin_size}]} {$j <= ($yhi + $large) / $bin_size} {incr j} {
          if {![info exists bins($metal,$i,$j)]} continue
          foreach other $bins($metal,$i,$j) {
            if {[lindex $other 4] == $net && [lindex $other 5] eq ""} { lappend metal_shapes [lrange $other 0 3] }
          }
        }
      }
      if {![covered [list [expr {$xlo - $small}] [expr {$ylo - $small}] [expr {$xhi + $small}] [expr {$yhi + $small}]] \
          $metal_shapes]} {
        return "$metal of the cut at $xlo $ylo"
      }
      set across [expr {[covered [list [expr {$xlo - $large}] $ylo $xlo $yhi] $metal_shapes]
        && [covered [list $xhi $ylo [expr {$xhi + $large}] $yhi] $metal_shapes]}]
      set along [expr {[covered [list $xlo [expr {$ylo - $large}] $xhi $ylo] $metal_shapes]
        && [covered [list $xlo $yhi $xhi [expr {$yhi + $large}]] $metal_shapes]}]
      if {!$across && !$along} { return "$metal endcap of the cut at $xlo $ylo" }
    }
  }
  return ""
}

# VARIANT SEARCH
# The variants of the cut layer are tried in technology order from the given one on, and the first that passes both
# checks is taken.
set tally [dict create sites 0 tried 0 refused_spacing 0 refused_enclosure 0]

proc first_legal_variant {cut x y net site from} {
  global variants tally
  if {![dict exists $variants $cut]} { return "" }
  foreach candidate [lrange [dict get $variants $cut] $from end] {
    dict incr tally tried
    if {![clear_of_others $candidate $x $y $net $site] || ![clear_of_own_net $candidate $x $y $net $site]
        || ![clear_of_adjacent_cuts $candidate $x $y $site]} {
      dict incr tally refused_spacing
      continue
    }
    if {[short_enclosure $candidate $x $y $net] ne ""} {
      dict incr tally refused_enclosure
      continue
    }
    add_via_shapes $candidate $x $y $net $site
    return $candidate
  }
  return ""
}

proc variant_index {via} {
  global variants
  return [lsearch -exact [dict get $variants [cut_layer $via]] $via]
}

# EARLIER PASSES
set swapped {}
set reverted {}
set blocked [dict create]
set pass 0
set single_before 0
if {$::env(MODE) eq "revert"} {
  set stream [open $::env(SWAPS)]
  while {[gets $stream line] >= 0} {
    switch [lindex $line 0] {
      single_before { set single_before [lindex $line 1] }
      pass { set pass [lindex $line 1] }
      count { dict set tally [lindex $line 1] [lindex $line 2] }
      swap { lappend swapped [lrange $line 1 end] }
      reverted { lappend reverted [lrange $line 1 end] }
      blocked { dict set blocked [lindex $line 1] 1 }
    }
  }
  close $stream
  incr pass
}

# FLAGS OF THE ROUTER'S CHECKER
# The binding cannot walk the marker set, so the checker's report file is read instead. A swap is flagged when its
# via lies within 1 um of a marker, which covers the longest double-cut pad.
set flagged [dict create]
set markers 0
if {$::env(MODE) eq "revert"} {
  drt::check_drc -output_file $::env(SWAPS).drc.rpt -marker_name owner
  set swap_bins [dict create]
  foreach swap $swapped {
    lassign $swap name x y
    dict lappend swap_bins [expr {$x / $bin_size}],[expr {$y / $bin_size}] $swap
  }
  set stream [open $::env(SWAPS).drc.rpt]
  while {[gets $stream line] >= 0} {
    if {![regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line -> x1 y1 x2 y2]} continue
    incr markers
    set x1 [expr {round($x1 * $dbu) - $dbu}]
    set y1 [expr {round($y1 * $dbu) - $dbu}]
    set x2 [expr {round($x2 * $dbu) + $dbu}]
    set y2 [expr {round($y2 * $dbu) + $dbu}]
    for {set i [expr {$x1 / $bin_size}]} {$i <= $x2 / $bin_size} {incr i} {
      for {set j [expr {$y1 / $bin_size}]} {$j <= $y2 / $bin_size} {incr j} {
        if {![dict exists $swap_bins $i,$j]} continue
        foreach swap [dict get $swap_bins $i,$j] {
          lassign $swap name x y
          if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { dict set flagged $swap 1 }
        }
      }
    }
  }
  close $stream
  puts "owner_vias: $markers markers, [dict size $flagged] swaps flagged"
}

# INDEX THE LAYOUT
puts "owner_vias: indexing shapes"
set wires [dict create]
foreach net [$block getNets] {
  set id [$net getId]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        lassign [$box getViaXY] x y
        add_via_shapes $via $x $y $id special
      } else {
        add_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $id
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set items [decode_wire $wire]
  dict set wires $id $items
  foreach shape [wire_geometry $items] {
    if {[lindex $shape 0] eq "wire"} {
      add_shape {*}[lrange $shape 1 end] $id
    } else {
      lassign $shape - via x y
      add_via_shapes $via $x $y $id $id,$x,$y,[cut_layer $via]
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set owner [expr {$net eq "NULL" ? -1 : [$net getId]}]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        add_shape [[$box getTechLayer] getName] {*}[transform_box $inst $box] $owner
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} continue
    add_shape [$layer getName] {*}[transform_box $inst $box] -1
  }
}
foreach bterm [$block getBTerms] {
  set owner [[$bterm getNet] getId]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      add_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $owner
    }
  }
}

# A flagged or antenna revert brings back the single-cut pad of a swap, so those pads are indexed as well.
foreach swap $swapped {
  lassign $swap name x y old
  set via [$tech findVia $old]
  set id [[$block findNet $name] getId]
  add_via_shapes $via $x $y $id $id,$x,$y,[cut_layer $via]
}

# SWAP IN DATABASE ORDER
if {$::env(MODE) eq "swap"} {
  puts "owner_vias: swapping"
  foreach net [$block getNets] {
    # Nets with a non-default rule are left alone: the decoder's rule cannot be carried through the binding.
    if {[$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} continue
    set id [$net getId]
    if {![dict exists $wires $id]} continue
    set items [dict get $wires $id]
    set position [via_positions $items]
    set changed 0
    set seen [dict create]
    set index -1
    foreach item $items {
      incr index
      if {[lindex $item 0] ne "tech_via"} continue
      lassign $item - junction via
      if {[cut_count $via] != 1 || ![dict exists $position $junction]} continue
      incr single_before
      lassign [dict get $position $junction] x y
      set cut [cut_layer $via]
      # A second via of the net on the same cut layer and place would share the site's shapes, so it is left single.
      set site $id,$x,$y,$cut
      if {[dict exists $seen $site] || ![dict exists $variants $cut]} continue
      dict set seen $site 1
      dict incr tally sites
      set candidate [first_legal_variant $cut $x $y $id $site 0]
      if {$candidate eq ""} continue
      lset items $index 2 $candidate
      lappend swapped [list [$net getName] $x $y [$via getName] [$candidate getName]]
      set changed 1
    }
    if {$changed} {
      encode_wire [$net getWire] $items
      dict set wires $id $items
    }
  }
  puts "owner_vias: $single_before single-cut signal vias at [dict get $tally sites] sites, [llength $swapped] swapped"
}

# TAKE BACK FLAGGED SWAPS AND TRY THE NEXT VARIANT
# Flagged sites are visited in database order. Each gets the variants after the flagged one, which the next pass
# checks in turn.
proc take_back {net changes} {
  global wires tech
  set id [$net getId]
  set items [dict get $wires $id]
  set position [via_positions $items]
  set index -1
  foreach item $items {
    incr index
    if {[lindex $item 0] ne "tech_via"} continue
    lassign $item - junction via
    if {![dict exists $position $junction]} continue
    set key [list {*}[dict get $position $junction] [$via getName]]
    if {[dict exists $changes $key]} { lset items $index 2 [$tech findVia [dict get $changes $key]] }
  }
  encode_wire [$net getWire] $items
  dict set wires $id $items
}

if {$::env(MODE) eq "revert"} {
  set retried 0
  set kept {}
  set by_net [dict create]
  foreach swap $swapped {
    if {[dict exists $flagged $swap]} {
      dict lappend by_net [lindex $swap 0] $swap
      lappend reverted [list {*}$swap drc]
    } else {
      lappend kept $swap
    }
  }
  set swapped $kept
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $by_net $name]} continue
    set id [$net getId]
    set changes [dict create]
    foreach swap [dict get $by_net $name] {
      lassign $swap - x y old new
      set via [$tech findVia $old]
      set candidate ""
      if {$pass <= $retry_passes && ![dict exists $blocked $name]} {
        set cut [cut_layer $via]
        set candidate [first_legal_variant $cut $x $y $id $id,$x,$y,$cut [expr {[variant_index [$tech findVia $new]] + 1}]]
      }
      if {$candidate eq ""} {
        dict set changes [list $x $y $new] $old
      } else {
        dict set changes [list $x $y $new] [$candidate getName]
        lappend swapped [list $name $x $y $old [$candidate getName]]
        incr retried
      }
    }
    take_back $net $changes
  }
  puts "owner_vias: pass $pass, [dict size $flagged] swaps taken back, $retried of them given their next variant"
}

# ANTENNA CHECK
# A swap adds cut and pad area to its net. Every swap of a net that breaks an antenna ratio after the swaps is taken
# back, and the net gets no further swaps.
proc antenna_nets {report} {
  check_antennas -report_file $report
  set nets [dict create]
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> name]} { dict set nets $name 1 }
  }
  close $stream
  return $nets
}

set violating [antenna_nets $::env(SWAPS).antenna.rpt]
set by_net [dict create]
set kept {}
foreach swap $swapped {
  set name [lindex $swap 0]
  if {[dict exists $violating $name]} {
    dict lappend by_net $name $swap
    lappend reverted [list {*}$swap antenna]
  } else {
    lappend kept $swap
  }
}
set swapped $kept
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $by_net $name]} continue
  set changes [dict create]
  foreach swap [dict get $by_net $name] {
    lassign $swap - x y old new
    dict set changes [list $x $y $new] $old
  }
  take_back $net $changes
  dict set blocked $name 1
}
set left [dict size [antenna_nets $::env(SWAPS).antenna.rpt]]
puts "owner_vias: [dict size $violating] nets over an antenna ratio after the swaps, swaps taken back on\
  [dict size $by_net], $left nets over after"

# RESULT
write_db $::env(OUT_DB)
set stream [open $::env(SWAPS) w]
puts $stream "single_before $single_before"
puts $stream "pass $pass"
if {$::env(MODE) eq "revert"} { puts $stream "markers $markers" }
dict for {name value} $tally { puts $stream [list count $name $value] }
foreach swap $swapped { puts $stream [list swap {*}$swap] }
foreach swap $reverted { puts $stream [list reverted {*}$swap] }
foreach name [dict keys $blocked] { puts $stream [list blocked $name] }
close $stream
puts "owner_vias: [llength $swapped] swaps kept, [llength $reverted] taken back, [dict get $tally tried] variants\
  tried at [dict get $tally sites] sites, [dict get $tally refused_spacing] refused for spacing and\
  [dict get $tally refused_enclosure] for enclosure"
