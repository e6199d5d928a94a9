# MACRO SITES
# The twelve memories of the release keep the sites that its own macro
# placement gave them. The express queue takes its site from the
# configuration, in the middle of the logic band's height with its pins
# facing down, so that its 40 um halo leaves 62 um of rows in front of each
# memory row.

set sites {
  gen_bank[0].u_payload     59.94   22.68 MX
  gen_bank[1].u_payload    516.90   22.68 MX
  gen_bank[2].u_payload   1527.78   22.68 MX
  gen_bank[3].u_payload   1984.74   22.68 MX
  gen_bank[4].u_payload     59.94  544.32 R0
  gen_bank[5].u_payload    516.90  544.32 R0
  gen_bank[6].u_payload   1527.78  544.32 R0
  gen_bank[7].u_payload   1984.74  544.32 R0
  gen_egress[0].u_queue    973.86   22.68 MX
  gen_egress[1].u_queue   1250.82   22.68 MX
  gen_egress[2].u_queue    973.86  544.32 R0
  gen_egress[3].u_queue   1250.82  544.32 R0
}
lappend sites u_express_queue {*}$::env(PKTBUF_EXPRESS_SITE)

set block [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set index [lsearch -exact $sites $name]
  if {$index < 0 || $index % 4 != 0} {
    error "macro_place.tcl: no site for the memory $name"
  }
  lassign [lrange $sites [expr {$index + 1}] [expr {$index + 3}]] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts "$name [[$inst getMaster] getName] [$inst getOrient] [$inst getLocation]"
  incr placed
}
if {$placed != [llength $sites] / 4} {
  error "macro_place.tcl: [expr {[llength $sites] / 4}] sites but $placed memories"
}
