# Gomti-TCU routing

set ::stage_corners {slow fast}
source $::env(FLOW_DIR)/scripts/load.tcl
read_db $build/5_cts.odb
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)
source $::env(KIT_DIR)/setRC.tcl
set block [ord::get_db_block]

# routing layers
# Leave Metal2 and Metal3 room for pin access and the detailed router; Metal4 and Metal5 carry
# the long buses.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4 $::env(GRT_ADJUST_UPPER)
set_global_routing_layer_adjustment Metal5 $::env(GRT_ADJUST_UPPER)

# antenna diodes beside each SRAM input and each gate that an SRAM drives (macro_diodes.tcl)
source $::env(FLOW_DIR)/scripts/macro_diodes.tcl
legalize_diodes [place_macro_diodes]
global_connect

# global route
# The rip-up passes on the last few overflowing cells at macro corners take most of the time and
# clear few of them, so they are capped and the detailed router takes the rest.
global_route -congestion_report_file $build/reports/6_congestion.rpt -allow_congestion -verbose \
  -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS)

# Repair on the global routes, which see the nets that go round an SRAM. The resizer's placed
# estimate draws them straight: in a trial of the ECO on extracted wires, a ring controller's
# data net to its macro's south-edge pins ran round the macro with 0.31 pF on an o21ai_1 and
# cost 3.5 ns, while the placed estimate showed it within its limits. Changed nets are routed
# again incrementally, and the cells that the repair adds are legalized.
estimate_parasitics -global_routing
puts "on the global routes, before repair"
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators -format end > /dev/null
puts "slew violations [sta::max_slew_violation_count], capacitance violations\
  [sta::max_capacitance_violation_count], fan-out violations [sta::max_fanout_violation_count]"
# The session mixes the forwarded clock's corners on the capture port's pad paths, which
# sign-off judges one corner a session: repair leaves them untimed and their pad nets as they
# are, and the stage's later reports leave them out too.
set held {}
set capture_ports {}
foreach port [$block getBTerms] {
  if {![string match cap_* [$port getName]]} {
    continue
  }
  lappend capture_ports [get_ports [$port getName]]
  set net [[[pad_of [$port getName]] findITerm c2p] getNet]
  foreach object [list $net [[$net getFirstOutput] getInst]] {
    $object setDoNotTouch 1
    lappend held $object
  }
}
set_false_path -to $capture_ports
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_NS) -repair_tns 100
foreach object $held {
  $object setDoNotTouch 0
}
global_route -start_incremental
# the repair's buffers at SRAM pins are new gates on the macros' nets
place_macro_diodes
detailed_placement
global_connect
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
puts "on the global routes, after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators -format end > /dev/null
puts "slew violations [sta::max_slew_violation_count], capacitance violations\
  [sta::max_capacitance_violation_count], fan-out violations [sta::max_fanout_violation_count]"
check_placement -verbose

# repair antennas on the global routes
# The ratio margin keeps the detailed router's longer wires under the limit too.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN_PCT)
check_placement -verbose

# timing on the global routes
estimate_parasitics -global_routing
puts "after global route"
report_worst_slack -max
report_worst_slack -min
report_tns

# fill cells only, since the kit's decap cells break M1.b
filler_placement $::env(FILL_CELLS)
global_connect
check_supplies route

# detailed route
detailed_route -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -output_drc $build/reports/6_route_drc.rpt -verbose 1
write_db $build/6_route.odb
