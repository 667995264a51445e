# Deliberate test bug: the clock buffer of the widest clock net swapped for the weakest buffer

# damage the final database in place unless told otherwise
set input build/gomti_tcu/6_final.odb
if {[info exists ::env(FAULT_IN)]} {
  set input $::env(FAULT_IN)
}
set output $input
if {[info exists ::env(FAULT_OUT)]} {
  set output $::env(FAULT_OUT)
}
read_db $input
set block [ord::get_db_block]

# find the widest clock net behind a buffer, by the half perimeter of its pins
set weakened ""
set widest 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    continue
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width > $widest} {
    set weakened $driver
    set widest $width
  }
}
if {$weakened eq ""} {
  error "no clock net is driven by a buffer"
}

# put sg13g2_buf_1 in its place, on the same pins and wires
set was [[$weakened getMaster] getName]
$weakened swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
set microns [expr {double($widest) / [$block getDbUnitsPerMicron]}]
puts [format "%s (%s, net %.0f um in half perimeter) swapped for sg13g2_buf_1" [$weakened getName] $was $microns]
write_db $output
