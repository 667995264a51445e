# Gomti-TCU clock tree

set ::stage_corners {slow fast}
source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/clock_balance.tcl
read_db $build/5_1_scan.odb
read_checked_sdc $::env(SDC_FILE)
source $::env(KIT_DIR)/setRC.tcl
set block [ord::get_db_block]

# detach the SRAM clock pins
# The tree builder puts macros on a tree of their own and balances it coarsely against the
# registers, so the SRAM clock pins leave clk here and join register leaves once the tree stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match *CLK [[$iterm getMTerm] getName]]} {
      continue
    }
    lappend macro_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "[llength $macro_clocks] SRAM clock pins detached"

# move the lockup latches to their launching flops
# Scan stitching puts each lockup latch at the flop that it feeds, but the latch is clocked by
# the launching flop's branch. A latch of the RMII or SPI branch left among the capture flops at
# the south edge drags that branch's tree root into the middle of the core, a millimetre from
# its pad and its registers.
set moved 0
foreach latch [$block getInsts] {
  if {![string match lockup_latch_* [$latch getName]] || [[$latch getMaster] getName] ne "sg13g2_dllrq_1"} {
    continue
  }
  set launch [[[$latch findITerm D] getNet] getFirstOutput]
  if {$launch eq "NULL"} {
    continue
  }
  set box [[$launch getInst] getBBox]
  foreach inst [list $latch [$block findInst [$latch getName]_tie]] {
    if {$inst eq "NULL"} {
      continue
    }
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
  }
  incr moved
}
detailed_placement
puts "$moved lockup latches moved to their launching flops"

# build the trees
# Liberty's fan-out limit of 8 binds the tree too, so leaves take 8 sinks at most and the root
# is buffered at a fixed distance. Clock gates and test muxes form the builder's macro tree,
# whose clusters otherwise spanned up to a millimetre; they are held to the same diameter.
repair_clock_inverters
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -macro_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -repair_clock_nets -apply_ndr none

# The tree builder clones test muxes for far sinks, and has left a clone of the RMII test mux
# with its test input open; join any open input of a clone to its original's net.
foreach inst [$block getInsts] {
  if {![regexp {^clone_\d+_(u_mux_.*)$} [$inst getName] -> original_name]} {
    continue
  }
  set original [$block findInst $original_name]
  foreach pin {A0 A1 S} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect [[$original findITerm $pin] getNet]
      puts "[$inst getName]/$pin joined to [[$iterm getNet] getName]"
    }
  }
}

# Put each clock gate beside the root buffer of its tree. The builder places the root among the
# gate's registers, and where they lie on both sides of a ring RAM it stood across the macro from
# the gate: three sg13g2_slgcp_1 drove 0.19 pF round a macro, 1.2 to 1.7 ns edges on the clock
# path and 1.4 ns of skew into their registers at the slow corner (run 029, density 0.48). The
# gate's clock input, driven by a tree buffer, takes the distance instead.
set gates_moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  if {[llength $loads] != 1} {
    continue
  }
  set root [[lindex $loads 0] getInst]
  if {![string match sg13g2_buf_* [[$root getMaster] getName]]} {
    continue
  }
  set gate_box [$inst getBBox]
  set root_box [$root getBBox]
  if {abs([$gate_box xMin] - [$root_box xMin]) + abs([$gate_box yMin] - [$root_box yMin]) <= 30000} {
    continue
  }
  $inst setLocation [$root_box xMin] [$root_box yMin]
  $inst setPlacementStatus PLACED
  incr gates_moved
}
detailed_placement
puts "$gates_moved clock gates moved beside their tree's root"

# Buffer each clock pad's core-side output at the pad. The kit's input pad drives its net weakly:
# into the tree's two root buffers and their wire, clk's pad gave a 0.55 ns edge at the slow
# corner, and spi_sclk's pad, whose net runs to its test mux, 0.65 ns (run 017), over the 0.6 ns
# clock-path limit (specification, Clocks).
foreach port {clk rmii_ref_clk spi_sclk} {
  set pad_pin [[pad_of $port] findITerm p2c]
  lassign [$pad_pin getAvgXY] found x y
  if {!$found} {
    error "no place for the p2c pin of $port's pad"
  }
  insert_buffer -net [get_nets [[$pad_pin getNet] getName]] -buffer_cell sg13g2_buf_8 \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clkbuf_pad_in \
    -net_name clknet_pad_in
  puts "$port: buffer at its pad"
}


# Split the clock nets that the tree builder leaves too loaded, too wide or unbalanced. It
# clusters sinks only on trees of more than 200 of them, so behind a clock gate it hangs up to
# 8 registers straight on an H-tree branch: after routing such a leaf spanned up to 500 um and
# carried 0.34 pF, 387 ps at the clock pins at the typical corner (run 015). Where branch
# levels fall to zero length one buffer drives 16, and a register left out of every cluster
# hangs on a branch one stage above its neighbours. Each such net's loads are grouped by
# halving the wider side of their box until a group holds at most 8 loads within the cluster
# diameter, and each group gets a buffer at its centre:
# - a net over the fan-out limit: all its loads, so they gain the same stage;
# - a branch that drives buffers and registers: its registers, which then sit as deep as
#   their neighbours behind leaf buffers;
# - a leaf wider than four cluster diameters (driver and loads) on a tree of fewer than 200
#   registers: every leaf of that tree, so that the tree stays balanced.
set split_diameter [expr {$::env(CTS_CLUSTER_DIAMETER) * 1000}]
set split_span [expr {4 * $split_diameter}]

proc box_of {points} {
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
proc load_groups {points diameter} {
  lassign [box_of $points] x0 y0 x1 y1
  if {[llength $points] <= 8 && $x1 - $x0 + $y1 - $y0 <= $diameter} {
    return [list $points]
  }
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 $half-1] $diameter] \
    [load_groups [lrange $sorted $half end] $diameter]]
}

# Groups for a net over the fan-out limit: grouped by the cluster diameter, that net still
# drove 9 or 10 new buffers where its loads lay far apart (four gated clock roots in run 028),
# so the diameter is doubled until at most 8 groups remain, or the groups span the die.
proc capped_groups {points diameter} {
  set groups [load_groups $points $diameter]
  while {[llength $groups] > 8 && $diameter < 10000000} {
    set diameter [expr {2 * $diameter}]
    set groups [load_groups $points $diameter]
  }
  return $groups
}

# Sort a load of a clock net: a register or macro clock pin, a tree cell (buffer or clock gate),
# a dummy load of the tree builder, or anything else, which keeps the net as it is.
proc clock_load {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock] || ($pin in {CLK GATE_N} && [$inst findITerm Q] ne "NULL")} {
    return register
  }
  if {[string match clkload* [$inst getName]]} {
    return dummy
  }
  if {($pin eq "A" && [string match sg13g2_buf_* [$master getName]]) \
      || ($pin eq "CLK" && [string match sg13g2_slgcp_* [$master getName]])} {
    return tree
  }
  return other
}

# The clock nets driven by a buffer or a clock gate, with their loads sorted.
proc clock_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
      continue
    }
    set master [[[$driver getInst] getMaster] getName]
    set pin [sta::find_pin [$driver getName /]]
    if {(![string match sg13g2_buf_* $master] && ![string match sg13g2_slgcp_* $master]) \
        || $pin eq "NULL" || ![sta::is_clock $pin]} {
      continue
    }
    set loads [dict create register {} tree {} dummy {} other {}]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        dict lappend loads [clock_load $iterm] [list $iterm {*}[load_xy $iterm]]
      }
    }
    if {![llength [dict get $loads other]]} {
      lappend found $net $driver $loads
    }
  }
  return $found
}

# registers under each tree root
set root_sinks {}
foreach {net driver loads} [clock_nets] {
  dict incr root_sinks [[tree_root $net] getName] [llength [dict get $loads register]]
}

# choose the nets and the loads to split, once for the fan-out and the branches, and once more
# for the buffers that the first round hangs on a net
set split_buffers 0
for {set round 0} {$round < 4} {incr round} {
  set chosen {}
  set capped {}
  set counts [dict create fan-out 0 branch 0 tree 0]
  set wide_roots {}
  set nets [clock_nets]
  foreach {net driver loads} $nets {
    set registers [dict get $loads register]
    set trees [dict get $loads tree]
    if {[llength $registers] + [llength $trees] + [llength [dict get $loads dummy]] > 8} {
      dict set chosen [$net getName] [concat $registers $trees [dict get $loads dummy]]
      dict set capped [$net getName] 1
      dict incr counts fan-out
    } elseif {[llength $registers] && [llength $trees]} {
      dict set chosen [$net getName] $registers
      dict incr counts branch
    } elseif {[llength $registers] && $round == 0} {
      lassign [box_of [concat $registers [list [list $driver {*}[load_xy $driver]]]]] x0 y0 x1 y1
      set root [[tree_root $net] getName]
      if {$x1 - $x0 + $y1 - $y0 > $split_span && [dict get $root_sinks $root] < 200} {
        dict set wide_roots $root 1
      }
    }
  }
  if {$round == 0} {
    foreach {net driver loads} $nets {
      set registers [dict get $loads register]
      if {[llength $registers] && ![llength [dict get $loads tree]] \
          && [dict exists $wide_roots [[tree_root $net] getName]]} {
        dict set chosen [$net getName] $registers
        dict incr counts tree
      }
    }
  }
  if {![dict size $chosen]} {
    break
  }
  dict for {name points} $chosen {
    if {[dict exists $capped $name]} {
      set groups [capped_groups $points $split_diameter]
    } else {
      set groups [load_groups $points $split_diameter]
    }
    foreach group $groups {
      lassign [box_of $group] x0 y0 x1 y1
      set pins [lmap point $group { sta::find_pin [[lindex $point 0] getName /] }]
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -buffer_name clkbuf_split \
        -net_name clknet_split -location [list [expr {($x0 + $x1) / 2000.0}] [expr {($y0 + $y1) / 2000.0}]]
      incr split_buffers
    }
  }
  puts "split round $round: [dict get $counts fan-out] nets over the fan-out limit,\
    [dict get $counts branch] branches with registers, [dict get $counts tree] leaves of\
    [dict size $wide_roots] trees with a wide leaf"
}
puts "$split_buffers buffers split the clock nets"
set over 0
foreach {net driver loads} [clock_nets] {
  if {[llength [dict get $loads register]] + [llength [dict get $loads tree]] \
      + [llength [dict get $loads dummy]] > 8} {
    puts "clock net over the fan-out limit after splitting: [$net getName]"
    incr over
  }
}
puts "$over clock nets over the fan-out limit after splitting"

# legal placement of the tree
detailed_placement

# Read the constraints again with the tree built, so that the port budgets count from the
# registers' mean clock arrival at each corner.
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)

# balance the leaves of clk on global routes (specification, Clocks)
set leaf_target [balance_clock_leaves $::env(CLOCK_BALANCE_PERCENTILE) $::env(CLOCK_BALANCE_STEP_NS) 6 2]

# pull late gated trees forward, then delay the leaves that this makes early (pull_late_gates)
if {[pull_late_gates $leaf_target $::env(CLOCK_PULL_TOLERANCE_NS)]} {
  # The connections above bypass the resizer's parasitics, which stop the next buffer insertion
  # (EST-0104) unless estimated again.
  estimate_parasitics -placement
  detailed_placement
  time_on_global_routes
  set leaves [clk_leaves]
  leaf_spread $leaves "after pulling late gates"
  foreach leaf [lrange [lsort -real -decreasing -index 2 $leaves] 0 4] {
    puts [format "late leaf %s at %.2f ns" [[lindex $leaf 0] getName] [lindex $leaf 2]]
  }
  if {[pad_clock_tree $leaf_target $::env(CLOCK_BALANCE_STEP_NS) 6 1]} {
    detailed_placement
    time_on_global_routes
  }
  leaf_spread [clk_leaves] "after the last padding round"
}

# hang each SRAM clock pin on a tap of clk ahead of the registers
# The kit's SRAMs latch their inputs about a nanosecond after the clock edge: at the slow corner
# their data pins need -0.94 ns of setup and 1.05 ns of hold, at the fast corner -0.30 and 0.41.
# A macro clocked with its registers therefore needs about a nanosecond of delay on every short
# path into it (run 017: 247 hold cells on SRAM data, address and enable pins, some on setup-critical
# paths), while its read data, 6.48 ns after the clock at the slow corner, has little room left.
# Each SRAM clock pin takes instead the net of the ungated clk tree, within 400 um and under the
# fan-out limit, whose arrival (with 0.15 ps a micron of wire) best matches the
# leaf target of the balanced tree less SRAM_CLOCK_ADVANCE_NS at the slow corner (specification,
# Clocks).
report_worst_slack -max
set clk_mean [mean_clock_arrival clk slow]
set sram_target [expr {$leaf_target - $::env(SRAM_CLOCK_ADVANCE_NS)}]
set taps [clk_taps]
puts [format "registers' mean arrival of clk %.2f ns, leaf target %.2f ns at slow; SRAM clock target %.2f ns" \
  $clk_mean $leaf_target $sram_target]
foreach pair $macro_clocks {
  lassign $pair iterm root_name
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [best_tap $taps $x $y $sram_target] best best_error
  if {$best eq ""} {
    error "no tap of clk within 400 um for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $best
  puts [format "%s/%s on %s, %.2f ns from its target" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] $best_error]
}
detailed_placement
time_on_global_routes
foreach pair $macro_clocks {
  set iterm [lindex $pair 0]
  puts [format "%s/%s at %.2f ns" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [worst_arrival $iterm]]
}
check_constraints cts

# balance the trees below the RMII and SPI test muxes inside themselves (balance_test_trees),
# then give the muxes an early tap of clk (retap_test_muxes)
if {[balance_test_trees $::env(CLOCK_BALANCE_PERCENTILE) $::env(CLOCK_BALANCE_STEP_NS) 6]} {
  detailed_placement
}
time_on_global_routes
retap_test_muxes $clk_mean
estimate_parasitics -placement
report_clock_skew
puts "after the tree"
report_worst_slack -max
report_worst_slack -min
report_tns

# Buffer long wires: the shared BIST and write buses reach several SRAMs, and a slow ramp at a
# macro input stretches its setup time by several nanoseconds.
repair_design -max_wire_length $::env(MAX_WIRE_UM)

# The forwarded clock's latency mixes the corners of one session, which shows false misses on
# the capture port's pad paths. Repair leaves those paths alone; they are judged one corner at
# a time.
set held {}
foreach port [$block getBTerms] {
  if {![string match cap_* [$port getName]]} {
    continue
  }
  set net [[[pad_of [$port getName]] findITerm c2p] getNet]
  set driver [[$net getFirstOutput] getInst]
  $net setDoNotTouch 1
  $driver setDoNotTouch 1
  lappend held $net $driver
}

# Repair setup, then hold with a margin, at both corners. Hold repair keeps its delay cells off
# paths with less than CTS_HOLD_SETUP_MARGIN_NS of setup slack, since routing costs setup paths
# about half a nanosecond more than these estimates show; the ECO repairs the rest on extracted
# wires.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_NS) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -setup_margin $::env(CTS_HOLD_SETUP_MARGIN_NS)
foreach object $held {
  $object setDoNotTouch 0
}
detailed_placement
check_placement -verbose

# timing at both corners
estimate_parasitics -placement
puts "after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3
report_design_area

# functional setup slack of each net, for the shift hold repair that follows
source $::env(FLOW_DIR)/scripts/hold.tcl
write_func_slack $build/5_2_cts_func_slack.txt $::env(FUNC_GUARD_NS)
write_db $build/5_2_cts.odb
