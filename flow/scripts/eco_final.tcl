# Gomti-TCU final ECO: the last violations of the third ECO round, fixed by sizing on the routed
# database

# After three rounds the routed database kept a few misses that a round's own reroutes make
# (run 031: one func setup endpoint at -0.08 ns at slow, on the stamp filter's broadcast of its
# clear, and ring RAM 4's clock pins at 0.93 ns, driven by a sg13g2_buf_2 of the tree's
# balancing that stands across the macro from its pins). A full round adds buffers and moves
# cells, and its reroutes made new misses as often as it mended old ones (run 029). This stage
# therefore only resizes cells where they stand:
# - each driver of a clock net whose pin is over 0.55 ns, under the 0.6 ns clock-path limit and
#   the macros' own 0.595 ns, becomes a sg13g2_buf_16;
# - func setup at slow is repaired by sizing up and pin swaps alone, to a 0.1 ns margin;
# - hold at both corners is then repaired as in the rounds, under the same setup margin, and
#   hold in shift by the rounds' own shift step (without it, the sizing left a shift hold miss
#   of -0.06 ns at the fast corner in a trial on run 031's database).
# The changes are then routed by the ECO's own routing step, extracted and reported.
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
