# Gomti-TCU scan shift hold repair

set ::stage_corners {slow fast}
source $::env(FLOW_DIR)/scripts/load.tcl
read_db $build/5_2_cts.odb
set ::clock_tree_built 1
read_checked_sdc $::env(SHIFT_SDC_FILE)
check_constraints shift
source $::env(KIT_DIR)/setRC.tcl

# Propagate clk before the parasitics are estimated. The shift constraints ask for no mean
# arrival, so clk stays ideal otherwise, and the estimate then leaves its nets without wires:
# hold was repaired here against an ideal clock, and sign-off of the routed trial found shift
# hold at -0.21 ns on 333 endpoints (run 015).
set_propagated_clock [all_clocks]

# shift timing on the built tree
estimate_parasitics -placement
puts "shift mode before repair"
report_worst_slack -max
report_worst_slack -min

# Repair hold in shift, where every branch runs on clk and each scan stitch is a short path
# between skewed branches. Delay cells stay off nets short of functional setup slack, and the
# tester's inputs get a margin of their own.
source $::env(FLOW_DIR)/scripts/hold.tcl
tighten_tester_inputs $::env(TESTER_HOLD_MARGIN_NS)
repair_shift_hold $build/5_2_cts_func_slack.txt [list $::env(FUNC_GUARD_NS) $::env(CTS_HOLD_SETUP_MARGIN_NS)] \
  $::env(HOLD_MARGIN_NS)
repair_design
detailed_placement
check_placement -verbose

# shift timing after repair
estimate_parasitics -placement
puts "shift mode after repair"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format end
report_design_area
write_db $build/5_cts.odb
