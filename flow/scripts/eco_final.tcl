# Gomti-TCU final ECO: the last violations of the third ECO round, fixed by sizing on the routed
# database

# After three rounds the routed database kept a few misses that a round's own reroutes make
# (run 031: one func setup endpoint at -0.08 ns at slow, on the stamp filter's broadcast of its
# clear, and ring RAM 4's clock pins at 0.93 ns, driven by a sg13g2_buf_2 of the tree's
# balancing that stands across the macro from its pins). A full round adds buffers and moves
# cells, and its reroutes made new misses as often as it mended old ones (run 029). This stage
# therefore resizes cells where they stand, apart from the clock tree:
# - each driver of a clock net whose pin is over 0.55 ns, under the 0.6 ns clock-path limit and
#   the macros' own 0.595 ns, becomes a sg13g2_buf_16;
# - the falling-edge elements of clk take earlier taps of the tree (below);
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
proc pull_falling_elements {} {
  set clock [get_clocks clk]
  set fall_edge [expr {[lindex [$clock waveform] 1] * 1e9}]
  set mean [mean_clock_arrival clk slow]
  set tolerance $::env(CLOCK_PULL_TOLERANCE_NS)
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
    set result [hang_on_tap $moved [expr {$current - $lateness}] $current]
    # The timer's paths, which the taps' arrivals are read from, are brought up to date.
    report_worst_slack -max > /dev/null
    if {![llength $result]} {
      puts [format "%s: %.2f ns after the mean, no earlier tap of clk" [$iterm getName /] $lateness]
      continue
    }
    lassign $result estimate tap how
    incr pulled
    puts [format "%s: falling edge %.2f ns after the mean of %.2f ns; %s from %.2f ns to %s %s (%.2f ns estimated)" \
      [$iterm getName /] $lateness $mean [$moved getName /] $current $tap $how $estimate]
  }
  puts "$pulled falling-edge elements of clk on earlier taps"
  return $pulled
}

# clock nets: strengthen the driver of each net with a pin over the bound
set strengthened {}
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
  if {![string match sg13g2_buf_* $master] || $master eq "sg13g2_buf_16"
      || [dict exists $strengthened [$inst getName]]} {
    continue
  }
  replace_cell [sta::find_instance [$inst getName]] sg13g2_buf_16
  dict set strengthened [$inst getName] 1
  puts [format "%s: %.3f ns, its driver %s (%s) made sg13g2_buf_16" [get_full_name $pin] $slew \
    [$inst getName] $master]
}
puts "[dict size $strengthened] clock drivers strengthened"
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

# setup by sizing alone, then hold as in the rounds
set held [hold_capture_pads 1]
repair_timing -setup -setup_margin $sizing_margin -sequence "sizeup,swap" -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -setup_margin $::env(HOLD_SETUP_MARGIN_NS)
release $held
legalize_changed $cells
report_figures "func mode after the final ECO's sizing"
write_func_slack $func_slack $::env(FUNC_GUARD_NS)
write_db ${eco_tag}_func.odb

# shift hold, then route, extract and report, as a round does
run_step shift
run_step route
run_step extract_final
foreach mode {func shift} {
  foreach corner {slow fast} {
    set ::env(ECO_REPORT) "$mode $corner"
    run_step report
  }
}
