# Gomti-TCU final ECO: the last violations of the third ECO round, fixed by sizing on the routed
# database

# After three rounds the routed database kept a few misses that a round's own reroutes make
# (run 031: one func setup endpoint at -0.08 ns at slow, on the stamp filter's broadcast of its
# clear, and ring RAM 4's clock pins at 0.93 ns, driven by a sg13g2_buf_2 of the tree's
# balancing that stands across the macro from its pins). A full round adds buffers and moves
# cells, and its reroutes made new misses as often as it mended old ones (run 029). This stage
# therefore resizes cells where they stand, apart from the clock tree:
# - each driver of a clock net whose pin is over 0.55 ns, under the 0.6 ns clock-path limit and
#   the macros' own 0.595 ns, becomes a sg13g2_buf_16, and a net whose driver is one already
#   gets a repeater halfway along its route (below);
# - the falling-edge elements of clk take earlier taps of the tree (below);
# - a synchronizer's first stage that launches a lockup latch is swapped with the flop before it
#   in its chain (scan_restitch.tcl);
# - func setup at slow is repaired by sizing up and pin swaps alone, to a 0.1 ns margin;
# - hold at both corners is then repaired as in the rounds, under the same setup margin, and
#   hold in shift by the rounds' own shift step (without it, the sizing left a shift hold miss
#   of -0.06 ns at the fast corner in a trial on run 031's database).
# The changes are then routed by the ECO's own routing step, extracted and reported.
# The stage runs twice: once with the clock changes (the clock stage), and once more without
# them on the clock stage's routed and extracted wires (the hold stage). Hold repaired on the
# clock stage's estimates for its new clock nets left misses once they were routed: -0.11 ns in
# func and -0.49 ns in shift at the slow corner in trials on run 031's third-round database.
set ::env(ECO_STEP) none
source $::env(FLOW_DIR)/scripts/eco.tcl

set clock_slew_bound 0.55
set sizing_margin 0.1
set final_long_net_slew 0.75

run_step extract_route
set ::stage_corners {slow fast}
source $::env(FLOW_DIR)/scripts/load.tcl
read_db $eco_in
remove_fillers
write_cells $routed_cells
set cells [read_cells $routed_cells]
drop_wires
read_mode $::env(SDC_FILE)
read_extracted $spef_route
report_figures "func mode, final ECO, routed and extracted"

# no synchronizer first stage launches a lockup latch (scan_restitch.tcl)
source $::env(FLOW_DIR)/scripts/scan_restitch.tcl
restitch_first_stages

# falling-edge elements of clk
# The clk pad passes the falling edge about 0.63 ns later than the rising one at the slow corner
# (1.219 against 0.589 ns at its buffer's output, measured from each edge, run 031), so every
# element that acts on the falling edge of clk, the lockup latches between scan chains and the
# clock divider's resampling flop, came 0.6 to 0.8 ns after the registers' mean arrival, and the
# latest of them set the skew of clk in func once the gated trees were balanced (run 032,
# specification, Clock tree targets). Each one more than CLOCK_PULL_TOLERANCE_NS after the mean
# takes an earlier tap of clk (hang_on_tap), on its own clock pin or, behind an inverter of its
# own, on the inverter's input. Earlier falling edges leave the lockup latches more hold at
# their closing edge, and the capture port's data about 0.9 ns less of its 4.2 ns hold margin at
# the pins (capture-phase check; clk_cap_fall 5.15 to 4.17 ns in a trial on run 031's database).
# The lockup latches at the ends of the RMII and SPI chains open on the falling edge of their
# own clocks, which clk drives through the test muxes in shift: in run 033 they set the skew of
# clk in shift (lockup_latch_7 and 8 at 3.65 ns against the earliest register at 2.56 ns and
# the next latest at 3.54 ns, slow corner), so each of them takes an earlier tap of its own
# tree below the test mux in the same way, which moves it in both modes.
proc pull_falling_elements {} {
  set pulled 0
  foreach {name root} [list clk [pad_of clk] rmii_ref_clk [test_mux u_mux_rmii] spi_sclk [test_mux u_mux_spi]] {
    incr pulled [pull_falling_of $name $root]
  }
  puts "$pulled falling-edge elements on earlier taps"
  return $pulled
}

proc test_mux {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *${name}/u_mux [$inst getName]]} {
      return $inst
    }
  }
  error "no test mux $name"
}

# The falling-edge elements of one clock, on earlier taps of its tree below root. The taps of
# clk are its ungated tree's (root is then its pad); those of the RMII and SPI clocks lie below
# their test muxes, whose output nets are taps too, so that the move holds in both modes.
proc pull_falling_of {name root} {
  set clock [get_clocks $name]
  set fall_edge [expr {[lindex [$clock waveform] 1] * 1e9}]
  set mean [mean_clock_arrival $name slow]
  set tolerance $::env(CLOCK_PULL_TOLERANCE_NS)
  set tree_root [expr {$name eq "clk" ? "" : $root}]
  # Below a test mux every tap is through a buffer: the mux's own net is its sg13g2_mux2_2's,
  # and lockup_latch_7 hung straight on it saw a 156.9 ps edge at the typical corner (trial on
  # run 033's database).
  set direct_um [expr {$name eq "clk" ? $::env(CLOCK_FALL_DIRECT_UM) : 0}]
  set late {}
  foreach pin [all_registers -fall_clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[get_property $pin clocks] ne $clock || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set latency [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) - $fall_edge}]
    if {$latency - $mean > $tolerance} {
      lappend late [list $iterm $latency]
    }
  }
  # the pin or inverter input to move, and its arrival, all read before the first change
  set moves {}
  foreach entry $late {
    lassign $entry iterm latency
    set moved $iterm
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
      if {[sink_count $net] != 1} {
        puts "[$iterm getName /]: its inverter drives other loads; left as it is"
        continue
      }
      set moved [[$driver getInst] findITerm A]
    }
    lappend moves [list $iterm $moved [expr {$latency - $mean}] [worst_arrival $moved]]
  }
  set pulled 0
  foreach entry $moves {
    lassign $entry iterm moved lateness current
    # A direct tap only within CLOCK_FALL_DIRECT_UM: run 033's clock stage hung lockup_latch_2
    # straight on a tap net about 400 um away, whose edge at the latch was 180.7 ps at the
    # typical corner against sign-off's 150 ps for a register clock pin. Farther taps get a
    # buffer of their own halfway to the tap (lockup latches 4 and 5 came next in run 033, at 137
    # and 128 ps).
    set result [hang_on_tap $moved [expr {$current - $lateness}] $current $tree_root $direct_um 1]
    # The timer's paths, which the taps' arrivals are read from, are brought up to date.
    report_worst_slack -max > /dev/null
    if {![llength $result]} {
      puts [format "%s: %.2f ns after the mean, no earlier tap of %s" [$iterm getName /] $lateness $name]
      continue
    }
    lassign $result estimate tap how
    incr pulled
    puts [format "%s: falling edge of %s %.2f ns after the mean of %.2f ns; %s from %.2f ns to %s %s (%.2f ns estimated)" \
      [$iterm getName /] $name $lateness $mean [$moved getName /] $current $tap $how $estimate]
  }
  puts "$pulled falling-edge elements of $name on earlier taps"
  return $pulled
}

# Give a clock net whose driver is already a sg13g2_buf_16 a repeater halfway along its route.
# Such a net's edge is slow because of its wire, not its driver: in run 033, a padding
# sg13g2_buf_16 of the first ECO round below ring RAM 4 drove five split buffers above it, and
# the macro's obstructions turned the 400 um between them into a route of about 1.7 mm round the
# macro's end, whose edge at the split buffers was 0.76 ns at the slow corner against the clock
# path limit of 0.6 ns. The repeater stands at the centre of the net's global route guide that is
# farthest from both the driver and the loads' centre (the detour's turn), outside the macros,
# and drives the far loads; a net whose guides come no farther than 100 um from either end is
# left. A load within CLOCK_REPEAT_KEEP_UM of the driver, with no macro in the box between the
# two, stays on the driver: in run 039 the repeater of clknet_5_27_0_clk_in stood 970 um from
# its driver at the turn round ring RAM 5 and took, besides the two clock gates across the
# macro, three leaf buffers 144 to 231 um from the driver, whose registers then came about
# 0.4 ns later and set the skew of clk in func (0.869 ns against 0.8 at slow, sign-off's
# parasitics). Where every load is near, the repeater takes them all, as before.
proc repeat_detoured_net {net} {
  set block [ord::get_db_block]
  lassign [load_xy [$net getFirstOutput]] driver_x driver_y
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set keep [expr {$::env(CLOCK_REPEAT_KEEP_UM) * [$block getDbUnitsPerMicron]}]
  set loads {}
  set near {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [load_xy $iterm] x y
    set crossed 0
    foreach macro $macros {
      if {min($x, $driver_x) <= [$macro xMax] && max($x, $driver_x) >= [$macro xMin]
          && min($y, $driver_y) <= [$macro yMax] && max($y, $driver_y) >= [$macro yMin]} {
        set crossed 1
        break
      }
    }
    if {!$crossed && abs($x - $driver_x) + abs($y - $driver_y) <= $keep} {
      lappend near $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    set loads $near
    set near {}
  }
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [load_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set load_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set load_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set best ""
  set best_score 100000
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set inside 0
    foreach macro $macros {
      if {$x >= [$macro xMin] - 5000 && $x <= [$macro xMax] + 5000 && $y >= [$macro yMin] - 5000
          && $y <= [$macro yMax] + 5000} {
        set inside 1
        break
      }
    }
    set score [expr {min(abs($x - $driver_x) + abs($y - $driver_y), abs($x - $load_x) + abs($y - $load_y))}]
    if {!$inside && $score > $best_score} {
      set best [list $x $y]
      set best_score $score
    }
  }
  if {$best eq ""} {
    puts "[$net getName]: no guide more than 100 um from both ends outside the macros; left as it is"
    return 0
  }
  lassign $best x y
  # made in the database, as hang_on_tap does, since the resizer's insertion stops on the
  # resized nets' mixed parasitics (EST-0104)
  set index 0
  while {[$block findInst clkbuf_repeat_$index] ne "NULL" || [$block findNet clknet_repeat_$index] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_repeat_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set repeated [odb::dbNet_create $block clknet_repeat_$index]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $repeated
  }
  [$buffer findITerm X] connect $repeated
  [$buffer findITerm A] connect $net
  puts [format "%s: repeater at (%.0f, %.0f) um, %.0f um from the driver and %.0f um from the loads' centre by the guides; %d loads on the repeater, %d near ones kept on the driver" \
    [$net getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
    [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / 1000.0}] [expr {(abs($x - $load_x) + abs($y - $load_y)) / 1000.0}] \
    [llength $loads] [llength $near]]
  return 1
}

# clock nets: strengthen the driver of each net with a pin over the bound, or give it a repeater
# where the driver is already a sg13g2_buf_16
set strengthened {}
set detoured {}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $clock_slew_bound} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_buf_16"} {
    if {![dict exists $detoured [$net getName]]} {
      puts [format "%s: %.3f ns behind %s, already sg13g2_buf_16" [get_full_name $pin] $slew [$inst getName]]
      dict set detoured [$net getName] $net
    }
    continue
  }
  if {![string match sg13g2_buf_* $master] || [dict exists $strengthened [$inst getName]]} {
    continue
  }
  replace_cell [sta::find_instance [$inst getName]] sg13g2_buf_16
  dict set strengthened [$inst getName] 1
  puts [format "%s: %.3f ns, its driver %s (%s) made sg13g2_buf_16" [get_full_name $pin] $slew \
    [$inst getName] $master]
}
puts "[dict size $strengthened] clock drivers strengthened"
# macro data inputs: the driver of each macro input pin over the same bound, a buffer weaker
# than sg13g2_buf_8, is made sg13g2_buf_8 where it stands. In run 039 the final stage's fan-out
# repair left a sg13g2_buf_1 95 um from five BIST data pins of ring RAM 5 and their diodes, and
# their edge was 0.70 ns at the slow corner in sign-off, against the macro's 0.595 ns. A driver
# of another kind is listed and left.
set macro_drivers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [sta::find_pin [$iterm getName /]]
    if {$pin eq "NULL" || $pin eq "" || [sta::is_clock $pin]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $clock_slew_bound} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if {[dict exists $strengthened [$driver_inst getName]]} {
      continue
    }
    if {$master in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
      replace_cell [sta::find_instance [$driver_inst getName]] sg13g2_buf_8
      dict set strengthened [$driver_inst getName] 1
      incr macro_drivers
      puts [format "%s: %.3f ns, its driver %s (%s) made sg13g2_buf_8" [$iterm getName /] $slew \
        [$driver_inst getName] $master]
    } else {
      puts [format "%s: %.3f ns, its driver %s (%s) left as it is" [$iterm getName /] $slew \
        [$driver_inst getName] $master]
    }
  }
}
puts "$macro_drivers macro input drivers strengthened"
set repeated 0
foreach net [dict values $detoured] {
  incr repeated [repeat_detoured_net $net]
}
puts "$repeated clock nets given a repeater"
# The resizer stops on the changed nets' mixed parasitics (EST-0104) unless they are read again.
read_extracted $spef_route

# Give the falling-edge elements of clk earlier taps. The clock stage does this; the hold stage
# after it (ECO_FINAL_CLOCK = 0) leaves the tree as it is and repairs on its extracted wires.
# A second balancing of the whole tree here (balance_routed_clock, as in the first round) made
# the skew worse in a trial on run 031's third round (1.10 ns in func at slow in the flow's
# extraction, against 0.81 ns with these taps alone): the gates that it pulls forward land
# 0.3 to 0.4 ns earlier once their new clock nets are routed than their estimate showed.
if {![info exists ::env(ECO_FINAL_CLOCK)] || $::env(ECO_FINAL_CLOCK)} {
  # (the arrivals are read from the timer's paths, which a report brings up to date)
  report_worst_slack -max
  if {[pull_falling_elements]} {
    # the connections were made outside the resizer (EST-0104 otherwise)
    read_extracted $spef_route
  }
}

# setup-critical long nets
# Sizing alone did not hold on the routed wires: in the release run's clock stage (run 035) it
# took func setup at slow from -0.276 to +0.107 ns with three cells sized up and five pin swaps,
# and the routed and extracted result was -0.306 ns on the same path (the resized cells' nets
# are estimated again from placement, which misses a route's detour round the macros). That path in ring controller 4 passes two sg13g2_nand2b_2 gates driving 0.175
# and 0.185 pF of routed wire, with 0.86 and 0.91 ns edges, under the rounds' long-net bound
# (LONG_NET_SLEW_NS, 1.0 ns). Each output pin over final_long_net_slew on a path with less than
# the sizing margin of setup slack therefore gets a buffer beside its driver that takes the
# wire, as a round's long nets do (drive_long_nets), and a weak buffer is made sg13g2_buf_8; the
# driver then sees only the buffer.
# Every pin is chosen before the first change, since the timer estimates a new buffer's wire
# from placement: after the first of run 035's clock stage, the pins further along its path
# no longer read under the margin.
proc drive_critical_long_nets {bound margin} {
  set driven 0
  set chosen {}
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $bound || [sta::is_clock $pin]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack >= $margin} {
      continue
    }
    lappend chosen [list $pin $slew $slack]
  }
  foreach entry $chosen {
    lassign $entry pin slew slack
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    set net [$iterm getNet]
    set master [[$inst getMaster] getName]
    if {$net eq "NULL" || [$net isDoNotTouch] || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]
        || [string match sg13g2_IOPad* $master] || [string match sg13g2_tie* $master]
        || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    # a weak buffer is made strong where it stands, as in the rounds
    if {[string match sg13g2_buf_* $master] && $master ne "sg13g2_buf_8" && $master ne "sg13g2_buf_16"} {
      replace_cell [sta::find_instance [$inst getName]] sg13g2_buf_8
      puts [format "%s (%s): %.2f ns at the driver, %.3f ns of setup slack, made sg13g2_buf_8" \
        [$iterm getName /] $master $slew $slack]
      incr driven
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "no place for [$iterm getName /]"
    }
    insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_8 -buffer_name long_net \
      -net_name long_wire -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    puts [format "%s (%s): %.2f ns at the driver, %.3f ns of setup slack, buffered" [$iterm getName /] \
      $master $slew $slack]
    incr driven
  }
  puts "$driven setup-critical long nets given a buffer at their driver"
  return $driven
}

# setup by sizing alone, after the critical long nets, then hold as in the rounds
set held [hold_capture_pads 1]
drive_critical_long_nets $final_long_net_slew $sizing_margin
repair_timing -setup -setup_margin $sizing_margin -sequence "sizeup,swap" -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -setup_margin $::env(HOLD_SETUP_MARGIN_NS)
release $held
legalize_changed $cells
report_figures "func mode after the final ECO's sizing"
write_func_slack $func_slack $::env(FUNC_GUARD_NS)
write_db ${eco_tag}_func.odb

# shift hold, then route, extract and report, as a round does; the shift step's repair takes
# the macro pins' diodes off their nets first (detach_macro_pin_diodes, macro_diodes.tcl)
set ::env(ECO_DETACH_PIN_DIODES) 1
run_step shift
run_step route
run_step extract_final
foreach mode {func shift} {
  foreach corner {slow fast} {
    set ::env(ECO_REPORT) "$mode $corner"
    run_step report
  }
}
