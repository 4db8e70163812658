# Writes every placed instance of a level's database as a row: group, x0, y0, x1, y1 in um.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set out [open $::env(OUTPUT) w]

set die [$block getDieArea]
puts $out "die\t[expr {[$die xMin] / double($scale)}]\t[expr {[$die yMin] / double($scale)}]\t[expr {[$die xMax] / double($scale)}]\t[expr {[$die yMax] / double($scale)}]"

foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set group macro
  } elseif {[string match "*TAP*" [$master getName]]} {
    continue
  } elseif {[regexp {^(u_\w+|gen_\w+\[\d+\])} $name match]} {
    set group [lindex [split $match {[}] 0]
  } else {
    set group other
  }
  set box [$inst getBBox]
  puts $out "$group\t[expr {[$box xMin] / double($scale)}]\t[expr {[$box yMin] / double($scale)}]\t[expr {[$box xMax] / double($scale)}]\t[expr {[$box yMax] / double($scale)}]"
}
close $out
