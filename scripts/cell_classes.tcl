# Gomti-TCU placed cells by class, for the run records
#
# openroad -no_init -exit scripts/cell_classes.tcl with CLASSES_DB naming a database. Classes,
# by instance name and master, first match wins:
#   pad, bond pad, macro   the pad ring and the SRAMs
#   filler                 sg13g2_fill_* and decap cells
#   antenna                sg13g2_antennanp diodes
#   tie                    sg13g2_tiehi and sg13g2_tielo
#   tree                   clock tree buffers and dummy loads (clkbuf*, clkload*), the tree's
#                          clones of the test muxes
#   hold                   hold repair's delay cells (hold<N>)
#   repair                 the resizer's other buffers (fanout, wire, max_length, rebuffer,
#                          split, buffer, place, input, output, load_slew, sram_input, sram_output, long_net)
#   logic                  everything else: the synthesized netlist with its scan flops and
#                          lockup latches
# Any instance without a master stops the count.

foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_db $::env(CLASSES_DB)

proc cell_class {name master} {
  set leaf [lindex [split $name /] end]
  switch -glob -- $master {
    sg13g2_IOPad* { return pad }
    bondpad* { return "bond pad" }
    RM_IHPSG13_* { return macro }
    sg13g2_fill_* - sg13g2_decap_* { return filler }
    sg13g2_antennanp { return antenna }
    sg13g2_tiehi - sg13g2_tielo { return tie }
  }
  # Tree cells take the clock net's name after their prefix, slashes included, so the whole name
  # is matched as well as the last part of it.
  if {[regexp {^(clkbuf|clkload|clone_\d+_)} $name] || [regexp {^(clkbuf|clkload)} $leaf]} {
    return tree
  }
  if {[regexp {^hold\d+$} $leaf]} {
    return hold
  }
  if {[regexp {^(fanout|wire|max_length|rebuffer|split|buffer|place|input|output|load_slew|sram_input|sram_output|long_net)\d+$} $leaf]} {
    return repair
  }
  return logic
}

set counts [dict create]
foreach class {logic tie tree hold repair antenna filler pad "bond pad" macro} {
  dict set counts $class 0
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {$master eq "NULL"} {
    error "instance [$inst getName] has no master"
  }
  dict incr counts [cell_class [$inst getName] [$master getName]]
}
set placed 0
dict for {class count} $counts {
  puts [format "cells %-9s %7d" $class $count]
  if {$class ni {filler pad "bond pad"}} {
    incr placed $count
  }
}
puts [format "cells placed    %7d (every class but fillers, pads and bond pads)" $placed]
