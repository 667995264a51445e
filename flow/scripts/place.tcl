# Gomti-TCU placement and scan chains

source $::env(FLOW_DIR)/scripts/load.tcl
read_db $build/3_pdn.odb
read_checked_sdc $::env(SDC_FILE)
source $::env(KIT_DIR)/setRC.tcl
set block [ord::get_db_block]

# antenna diodes: a place beside each macro input pin, kept through placement (macro_diodes.tcl)
source $::env(FLOW_DIR)/scripts/macro_diodes.tcl
reserve_macro_diodes

# global placement
global_placement -density $::env(PLACE_DENSITY)

# Give each constant load a tie cell of its own, placed beside it. One tie cell drives the
# reset pins of every unreset flop of a unit otherwise, a net of up to 796 pins that repair
# leaves alone and the router must carry across the core.
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  lassign [split $tie /] cell pin
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation $::env(TIE_SEPARATION_UM) $library/$cell/$pin
}

# Pull the output registers to the core edge beside their pads, and the clock divider and the
# capture clock muxes beside the clk pad, so that the pad paths and the clock root stay short.
# Detailed placement then makes them legal.
set core [$block getCoreArea]
proc beside_pad {inst pad core} {
  set box [$pad getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 5000), [$core xMax] - 10000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 5000), [$core yMax] - 10000)}]
  $inst setLocation $x $y
}
set pulled 0
foreach pad [$block getInsts] {
  if {![string match sg13g2_IOPad*Out* [[$pad getMaster] getName]]} {
    continue
  }
  set driver [[[$pad findITerm c2p] getNet] getFirstOutput]
  if {$driver ne "NULL" && [[$driver getInst] findITerm CLK] ne "NULL"} {
    beside_pad [$driver getInst] $pad $core
    incr pulled
  }
}
set clock_pad [pad_of clk]
foreach inst [$block getInsts] {
  if {[string match u_clock_divider/* [$inst getName]] || [string match u_mux_cap* [$inst getName]]} {
    beside_pad $inst $clock_pad $core
    incr pulled
  }
}
puts "$pulled registers and clock cells pulled to their pads"

# scan chains
# Cut the scan flops into eight chains of equal length by place: chains 0 to 3 in the west
# half and 4 to 7 in the east half, each half in four bands from south to north. Each chain
# snakes through its band from its can_rx pad's side towards the centre and ends on the output
# register of its cap_data pad, which then shifts its chain out with no mux in the functional
# path. Falling-edge flops go near that register, where they shift half a cycle after the rest.
proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
set outputs {}
for {set chain 0} {$chain < 8} {incr chain} {
  set driver [[[[pad_of cap_data\[$chain\]] findITerm c2p] getNet] getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] findITerm SCD] eq "NULL"} {
    error "cap_data\[$chain\] is not driven by a scan flop"
  }
  dict set outputs $chain [$driver getInst]
}
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && $inst ni [dict values $outputs]} {
    lassign [location $inst] x y
    lappend flops [list $inst $x $y]
  }
}

# split west and east at the median, so both halves hold the same number
set by_x [lsort -real -index 1 $flops]
set middle [expr {[llength $by_x] / 2}]
set flops [concat [lmap flop [lrange $by_x 0 [expr {$middle - 1}]] { linsert $flop end 0 }] \
  [lmap flop [lrange $by_x $middle end] { linsert $flop end 1 }]]
puts "[expr {[llength $flops] + 8}] scan flops in 8 chains"

set chains {}
foreach side {0 1} {
  set half [lsort -real -index 2 [lmap flop $flops {
    if {[lindex $flop 3] != $side} continue
    set flop
  }]]
  set band_length [expr {int(ceil([llength $half] / 4.0))}]
  for {set band 0} {$band < 4} {incr band} {
    set members [lrange $half [expr {$band * $band_length}] [expr {($band + 1) * $band_length - 1}]]

    # snake through 40 um strips, outer edge first
    set strips {}
    foreach flop $members {
      dict lappend strips [expr {int([lindex $flop 2] / 40.0)}] $flop
    }
    set order {}
    set forward [expr {$side == 0}]
    foreach strip [lsort -integer [dict keys $strips]] {
      set sorted [lsort -real -index 1 [dict get $strips $strip]]
      if {!$forward} {
        set sorted [lreverse $sorted]
      }
      set forward [expr {!$forward}]
      lappend order {*}[lmap flop $sorted { lindex $flop 0 }]
    }

    # Start each chain at the north end of its band, nearest its can_rx pad, so it ends south.
    set chain [expr {$side * 4 + $band}]
    set order [lreverse $order]

    # Group the flops by their clock in test mode, each group in placement order, so that the
    # chain changes clock branch, and needs a lockup latch, only between groups: clk first, then
    # the other test muxes' branches, the falling-edge flops, and the output registers' branch.
    set groups [dict create clk {}]
    foreach inst $order {
      lassign [test_clock $inst] branch inverted
      if {$inverted} {
        set branch falling
      }
      dict lappend groups $branch $inst
    }
    set rank {}
    foreach branch [dict keys $groups] {
      switch -glob $branch {
        clk { set key 0 }
        falling { set key 2 }
        u_mux_cap_fall* { set key 3 }
        default { set key 1 }
      }
      lappend rank [list $key $branch]
    }
    set order {}
    foreach pair [lsort -index 0 -integer [lsort -index 1 $rank]] {
      lappend order {*}[dict get $groups [lindex $pair 1]]
    }
    lappend order [dict get $outputs $chain]
    lappend chains $chain $order
  }
}

# Stitch each chain from its can_rx pad.
foreach {chain order} [lsort -stride 2 -integer -index 0 $chains] {
  set previous [[[pad_of can_rx\[$chain\]] findITerm p2c] getNet]
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block scan_q_[$inst getId]]
    }
    set previous [$output getNet]
  }
  puts "chain $chain: [llength $order] flops, can_rx\[$chain\] to cap_data\[$chain\] from [[lindex $order end] getName]"
}
global_connect
check_constraints place

# Keep the pad cells and their port nets as they are.
set_dont_use [get_lib_cells sg13g2_IOPad*]
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 1
  }
}

# electrical repair
# The functional constraints hold scan_en and test_mode at 0, and repair leaves a constant net
# alone, so the cases are lifted while their fan-out trees are built. Left constant, the
# test_mode pad drove its 13 loads over 2 mm of unbuffered wire, a 1.9 ns ramp at the pad's
# output at the slow corner (run 028).
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# legal placement
detailed_placement

# Repair setup on the legal placement; the fan-out trees of repair_design are built without
# timing and are most of what misses first.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement

# Remove the chains of rebuffer cells that repair_timing strings along a side path and then
# gives up on, and repair again by sizing alone. A name list is always passed, since
# remove_buffers with none would strip every buffer.
proc is_rebuffer {inst} {
  return [string match *rebuffer* [$inst getName]]
}
set chained {}
foreach inst [$block getInsts] {
  if {![is_rebuffer $inst]} {
    continue
  }
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {($driver ne "NULL" && [is_rebuffer [$driver getInst]]) ||
      ([llength $loads] == 1 && [is_rebuffer [[lindex $loads 0] getInst]])} {
    lappend chained [$inst getName]
  }
}
puts "[llength $chained] rebuffer cells in chains"
if {[llength $chained]} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100 -skip_buffering
  detailed_placement
}
# the reserved diodes join their pins' nets, now that the repairs are done
join_reserved_diodes
optimize_mirroring
check_placement -verbose

# timing at the slow corner
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3
report_design_area
write_db $build/4_place.odb
