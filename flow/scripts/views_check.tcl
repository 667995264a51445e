# Gomti-TCU hand-off view read-back

set out $::env(VIEWS_OUT)
set design $::env(DESIGN_NAME)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set short [string toupper [lindex [split $corner _] 0]]

# Read the kit's Liberty of the corner, then the views as an integrator reads them in OpenSTA
# alone. The bond pads have no Liberty and stay black boxes.
foreach lib [concat $::env(SC_${short}_LIB) $::env(ADDITIONAL_${short}_LIBS)] {
  read_liberty $lib
}
read_verilog $out/verilog/$design.v
link_design $design
read_spef $out/spef/${design}_$corner.spef
read_sdc $out/sdc/${design}_$mode.sdc

# report the timing that the views give
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set tns [sta::total_negative_slack_cmd max]
puts [format "views_check: %s %s setup %.3f ns, hold %.3f ns, setup TNS %.2f ns" \
  $mode $corner [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] [sta::time_sta_ui $tns]]

# Read the corner's timing model back and stop unless it has a pin for every port bit and for
# each supply, which the netlist without supply pins leaves out.
proc bits {names} {
  lsort [lmap name $names {
    if {[lsearch -glob $names "$name\\\[*"] >= 0} continue
    set name
  }]
}
set model $out/lib/${design}_$corner.lib
read_liberty $model
set cell [get_lib_cells ${design}_$corner/$design]
set pins [bits [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]]
set ports [bits [concat [lmap port [get_ports *] { get_name $port }] IOVDD IOVSS VDD VSS]]
if {$pins ne $ports} {
  error "$model: [llength $pins] pins for [llength $ports] ports and supplies, or of other names"
}

# List the outputs that the model gives no arc.
set timed {}
foreach arcs [$cell timing_arc_sets] {
  dict set timed [[$arcs to] name] 1
}
set bare [lmap port [get_ports -filter "direction == output" *] {
  if {[dict exists $timed [get_name $port]]} continue
  get_name $port
}]
puts "views_check: $model has [llength $pins] pins; outputs without an arc:\
  [join [lsort -dictionary $bare] {, }]"
