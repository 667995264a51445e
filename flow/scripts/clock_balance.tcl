# Gomti-TCU clock leaf balancing
#
# The tree builder balances the register tree of clk against the clock gates' subtrees only
# coarsely: behind a gate with 8 registers the leaf comes one to three buffer stages earlier than
# behind a gate with 64, and the H-tree's wires round the SRAMs make some register leaves later
# than the estimate of a straight wire shows (run 017, routed: registers of clk between 2.94 and
# 4.52 ns at the slow corner). Every early leaf costs delay cells on the short paths that it
# launches into later leaves. Here each leaf of clk, timed on global routes at the slow corner,
# gets buffers in front of its registers until its mean arrival is within a step of the target,
# the given percentile of all leaves' arrivals; later leaves stay as they are.

# Walk from a clock net up through buffers, inverters and clock gates to the pad that drives the
# tree; return the pad instance and whether the edge is inverted, or {} where a mux, a register
# or anything else drives the branch.
proc clock_source_pad {net} {
  set inverted 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
      return [list $inst $inverted]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_slgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return {}
    }
    if {$net eq "NULL"} {
      return {}
    }
  }
}

proc pin_arrival {iterm} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [[sta::find_pin [$iterm getName /]] vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [expr {[$path arrival] * 1e9}]
}

# Leaves of clk: nets whose loads are all register clock pins, reached from the clk pad without
# inversion. Returns a list of {net loads mean_arrival}.
proc clk_leaves {} {
  set block [ord::get_db_block]
  set clk_pad [pad_of clk]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} {
      continue
    }
    set loads {}
    set registers 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "CLK" || [$inst findITerm Q] eq "NULL" || [[$inst getMaster] isBlock]} {
        set registers 0
        break
      }
      lappend loads $iterm
    }
    if {!$registers || ![llength $loads]} {
      continue
    }
    set source [clock_source_pad $net]
    if {![llength $source] || [lindex $source 0] ne $clk_pad || [lindex $source 1]} {
      continue
    }
    set sum 0.0
    foreach iterm $loads {
      set arrival [pin_arrival $iterm]
      if {$arrival eq ""} {
        error "no clock arrival at [$iterm getName /]"
      }
      set sum [expr {$sum + $arrival}]
    }
    lappend leaves [list $net $loads [expr {$sum / [llength $loads]}]]
  }
  return $leaves
}

proc leaf_spread {leaves label} {
  set arrivals [lsort -real [lmap leaf $leaves { lindex $leaf 2 }]]
  set n [llength $arrivals]
  puts [format "%s: %d leaves of clk, mean arrival min %.2f p10 %.2f p50 %.2f p90 %.2f max %.2f ns" $label $n \
    [lindex $arrivals 0] [lindex $arrivals [expr {$n / 10}]] [lindex $arrivals [expr {$n / 2}]] \
    [lindex $arrivals [expr {$n * 9 / 10}]] [lindex $arrivals end]]
  return $arrivals
}

# The tree below a clock net: the nets of the buffers, inverters and clock gates that it drives.
proc tree_child_nets {net} {
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match clkload* [$inst getName]]} {
      continue
    }
    if {([string match sg13g2_buf_* $master] && $pin eq "A") || ([string match sg13g2_slgcp_* $master] && $pin eq "CLK")} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend children [$out getNet]
        }
      }
    }
  }
  return $children
}

# Latest leaf arrival below each net of the tree, into the array named by var (net name to
# arrival); leaves maps each leaf net's name to its mean arrival.
proc latest_below {net leaves var} {
  upvar 1 $var latest
  set name [$net getName]
  set worst [expr {[dict exists $leaves $name] ? [dict get $leaves $name] : -1e9}]
  foreach child [tree_child_nets $net] {
    set worst [expr {max($worst, [latest_below $child $leaves latest])}]
  }
  set latest($name) $worst
  return $worst
}

# Delay every leaf toward the target, as high in the tree as possible: at each net, the whole
# subtree is delayed by the largest whole number of steps that keeps its latest leaf at or before
# the target. A chain of buffers goes in front of all of the net's loads, at its driver for a
# branch and at its registers' centre for a leaf; its last buffer is as strong as the driver.
proc pad_subtree {net target step applied leaves var max_stages} {
  upvar 1 $var latest
  set name [$net getName]
  set added 0
  set stages 0
  if {$latest($name) > -1e8} {
    set stages [expr {min($max_stages, int(floor(($target - $latest($name) - $applied) / $step + 0.01)))}]
  }
  set children [tree_child_nets $net]
  if {$stages >= 1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set driver [[$net getFirstOutput] getInst]
    set driver_master [[$driver getMaster] getName]
    set last [expr {[string match sg13g2_buf_* $driver_master] ? $driver_master : "sg13g2_buf_8"}]
    if {[llength $children]} {
      set box [$driver getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    } else {
      set xs {}
      set ys {}
      foreach iterm $loads {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / 1000.0}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / 1000.0}]
    }
    set pins [lmap iterm $loads { sta::find_pin [$iterm getName /] }]
    for {set i 0} {$i < $stages} {incr i} {
      set cell [expr {$i == $stages - 1 ? $last : "sg13g2_buf_2"}]
      insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
        -buffer_name clkbuf_pad -net_name clknet_pad
      incr added
    }
    set applied [expr {$applied + $stages * $step}]
  }
  foreach child $children {
    incr added [pad_subtree $child $target $step $applied $leaves latest $max_stages]
  }
  return $added
}

# With reset, the parasitics are estimated again from placement once the arrivals are read, for
# a tree whose nets were joined outside the resizer.
proc pad_clock_tree {target step max_stages {reset 0}} {
  set leaves {}
  foreach leaf [clk_leaves] {
    dict set leaves [[lindex $leaf 0] getName] [lindex $leaf 2]
  }
  set root [[[pad_of clk] findITerm p2c] getNet]
  array set latest {}
  latest_below $root $leaves latest
  if {$reset} {
    estimate_parasitics -placement
  }
  set added [pad_subtree $root $target $step 0.0 $leaves latest $max_stages]
  puts "$added buffers pad the tree of clk toward $target ns"
  return $added
}

# Time the tree on global routes, which see the wires round the SRAMs, at the slow corner.
proc time_on_global_routes {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
  set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
  set_global_routing_layer_adjustment Metal4 $::env(GRT_ADJUST_UPPER)
  set_global_routing_layer_adjustment Metal5 $::env(GRT_ADJUST_UPPER)
  global_route -allow_congestion -congestion_iterations 5
  estimate_parasitics -global_routing
  report_worst_slack -max
}

# Balance the leaves of clk in rounds, each on fresh global routes.
proc balance_clock_leaves {percentile step max_stages rounds} {
  time_on_global_routes
  set arrivals [leaf_spread [clk_leaves] "before balancing"]
  set target [lindex $arrivals [expr {int([llength $arrivals] * $percentile / 100.0)}]]
  puts [format "leaf target %.2f ns (percentile %s)" $target $percentile]
  for {set round 1} {$round <= $rounds} {incr round} {
    if {![pad_clock_tree $target $step $max_stages]} {
      break
    }
    detailed_placement
    time_on_global_routes
    leaf_spread [clk_leaves] "after balancing round $round"
  }
  return $target
}

# Taps of the ungated clk tree, shared by the tree stage and the first ECO round

# Find the net at the top of a buffer chain, which is the tree's root for a leaf of an ungated
# branch. Inverters and clock gates end the chain, so their leaves never count as clk's.
proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}
proc sink_count {net} {
  return [llength [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]]
}

proc load_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Latest rising arrival at a pin at the slow corner, in ns. After connections made in the
# database the timer may hold no path for a pin until a report brings it up to date (the final
# ECO stage of run 033 stopped there); a pin that still has none reads as never arriving.
proc worst_arrival {iterm} {
  set vertex [lindex [[sta::find_pin [$iterm getName /]] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq ""} {
    report_worst_slack -max > /dev/null
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  }
  if {$path eq "NULL" || $path eq ""} {
    return 1e9
  }
  return [expr {[$path arrival] * 1e9}]
}
# Taps of the ungated tree of clk: the nets of its clock buffers under the fan-out limit. Given
# a root (a test mux), the taps of the tree below it, the root's own net among them.
proc clk_taps {{root ""}} {
  set taps {}
  set own_net [expr {$root ne ""}]
  if {$root eq ""} {
    set root [pad_of clk]
  }
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [sink_count $net] >= 8} {
      continue
    }
    if {!($own_net && [$driver getInst] eq $root) && ![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
    set root_driver [[tree_root $net] getFirstOutput]
    if {$root_driver eq "NULL" || [$root_driver getInst] ne $root} {
      continue
    }
    lappend taps $net [worst_arrival $driver] {*}[load_xy $driver]
  }
  return $taps
}
proc best_tap {taps x y target} {
  set best ""
  set best_error 1e9
  foreach {net arrival tap_x tap_y} $taps {
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    set error [expr {abs($arrival + $distance * 0.15e-6 - $target)}]
    if {$distance <= 400000 && $error < $best_error && [sink_count $net] < 8} {
      set best $net
      set best_error $error
    }
  }
  return [list $best $best_error]
}

# Hang a clock input on the tap of the ungated clk tree (or of the tree below root) whose arrival
# best matches the wanted one: a tap within direct_um (400 um unless given) directly, with
# 0.15 ps a micron of wire; or, where none comes within
# CLOCK_PULL_TOLERANCE_NS of it, a tap within CLOCK_TAP_RADIUS_UM through a new buffer at the
# tap's driver, so that the long wire loads the buffer and not the tree's trunk (CLOCK_TAP_BUFFER_NS
# for the buffer). Pulling two gates straight onto a trunk net 800 um away made 40 registers of
# another gate below that trunk 0.3 ns late on global routes. Returns the estimated arrival, or
# nothing where no tap is earlier than current less the tolerance. With midway, the buffer
# stands halfway between the tap's driver and the input, so that each of the two wires is half
# as long: for a single register clock pin, whose edge sign-off bounds at 150 ps at the typical
# corner, where a gate's clock input is bounded only by the clock path's 0.6 ns.
set ::tap_buffers 0
proc hang_on_tap {iterm wanted current {root ""} {direct_um 400} {midway 0}} {
  set tolerance $::env(CLOCK_PULL_TOLERANCE_NS)
  lassign [load_xy $iterm] x y
  set best ""
  set best_error 1e9
  set taps [clk_taps $root]
  foreach {radius delay} [list $direct_um 0.0 $::env(CLOCK_TAP_RADIUS_UM) $::env(CLOCK_TAP_BUFFER_NS)] {
    foreach {net arrival tap_x tap_y} $taps {
      set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
      set estimate [expr {$arrival + $delay + $distance * 0.15e-6}]
      set error [expr {abs($estimate - $wanted)}]
      if {$distance <= $radius * 1000 && $error < $best_error} {
        lassign [list $net $error $estimate $delay $tap_x $tap_y] best best_error best_estimate \
          best_delay best_x best_y
      }
    }
    if {$best ne "" && $best_error <= $tolerance} {
      break
    }
  }
  if {$best eq "" || $best_estimate > $current - $tolerance} {
    return ""
  }
  # The buffer is made in the database, as the connections are, since the resizer's insertion
  # stops on the nets joined outside it (EST-0104).
  $iterm disconnect
  if {$best_delay > 0} {
    set block [ord::get_db_block]
    set index [incr ::tap_buffers]
    while {[$block findInst clkbuf_tap_$index] ne "NULL" || [$block findNet clknet_tap_$index] ne "NULL"} {
      set index [incr ::tap_buffers]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_tap_$index]
    if {$midway} {
      set best_x [expr {($best_x + $x) / 2}]
      set best_y [expr {($best_y + $y) / 2}]
    }
    $buffer setLocation $best_x $best_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_tap_$index]
    $iterm connect $net
    [$buffer findITerm X] connect $net
    set iterm [$buffer findITerm A]
  }
  $iterm connect $best
  return [list $best_estimate [$best getName] [expr {$best_delay > 0 ? "through a buffer" : "directly"}]]
}

# pull late gated trees forward
# Padding only delays early leaves. Where the builder and the splitting above give a clock
# gate's tree more stages than its neighbours', its registers stay late on the balanced tree:
# behind ring controller 4's waiting-word gate of channel 1, 64 registers came at 3.50 to
# 3.83 ns at the slow corner against a mean of 2.99 ns (run 031, routed), over the skew target
# of clk (specification, Clock tree targets). Each gate whose latest leaf lies more than
# CLOCK_PULL_TOLERANCE_NS after the leaf target takes on its clock input a tap of clk whose
# arrival best matches its own less that lateness; a padding round then delays the leaves that
# this makes early.
proc pull_late_gates {target tolerance} {
  set leaves {}
  foreach leaf [clk_leaves] {
    dict set leaves [[lindex $leaf 0] getName] [lindex $leaf 2]
  }
  array set latest {}
  latest_below [[[pad_of clk] findITerm p2c] getNet] $leaves latest
  set late {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
      continue
    }
    set gclk [[$inst findITerm GCLK] getNet]
    set clock_pin [$inst findITerm CLK]
    if {$gclk eq "NULL" || [$clock_pin getNet] eq "NULL" || ![info exists latest([$gclk getName])]} {
      continue
    }
    set lateness [expr {$latest([$gclk getName]) - $target}]
    if {$lateness > $tolerance} {
      lappend late [list $inst $lateness [worst_arrival $clock_pin]]
    }
  }
  set pulled 0
  foreach entry $late {
    lassign $entry inst lateness current
    set clock_pin [$inst findITerm CLK]
    set old [[$clock_pin getNet] getName]
    set wanted [expr {$current - $lateness}]
    set result [hang_on_tap $clock_pin $wanted $current]
    report_worst_slack -max > /dev/null
    if {![llength $result]} {
      puts [format "%s: %.2f ns late, no earlier tap of clk within %d um" [$inst getName] $lateness \
        $::env(CLOCK_TAP_RADIUS_UM)]
      continue
    }
    lassign $result estimate tap how
    incr pulled
    puts [format "%s: %.2f ns late; CLK from %s (%.2f ns) to %s %s (%.2f ns estimated, wanted %.2f)" \
      [$inst getName] $lateness $old $current $tap $how $estimate $wanted]
  }
  puts "$pulled clock gates pulled forward"
  return $pulled
}

# Give the RMII and SPI test muxes an early tap of clk.
# In test mode clk reaches these branches through the muxes' test inputs, which the tree
# builder hangs on late leaves, so in shift their registers came 1.85 ns after the mean arrival
# of clk (run 015) and the tester's reset broke removal there. Each mux takes instead the
# ungated net of the clk tree, within 400 um and under the fan-out limit, whose arrival (with
# 0.15 ps a micron of wire) best matches the mean arrival of clk less the branch's own latency
# from the mux, at the slow corner, or a farther tap through a buffer (hang_on_tap): the RMII
# mux's best tap within 400 um was 0.33 ns late, its registers came 0.5 ns after the mean of clk
# in shift, and its lockup latch, opened by the falling edge, 1.17 ns after it (run 031, routed,
# slow corner).
# With only_off, a mux already within CLOCK_PULL_TOLERANCE_NS of its target keeps its tap.
proc retap_test_muxes {clk_mean {only_off 0}} {
  foreach {mux clock} {u_mux_rmii rmii_ref_clk u_mux_spi spi_sclk} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match *${mux}/u_mux [$inst getName]]} {
        continue
      }
      set test_input [$inst findITerm A1]
      set target [expr {$clk_mean - ([mean_clock_arrival $clock slow] - [worst_arrival [$inst findITerm A0]])}]
      set current [worst_arrival $test_input]
      if {$only_off && abs($current - $target) <= $::env(CLOCK_PULL_TOLERANCE_NS)} {
        puts [format "%s/A1 at %.2f ns for a target of %.2f ns" [$inst getName] $current $target]
        continue
      }
      set result [hang_on_tap $test_input $target 1e9]
      if {![llength $result]} {
        puts "[$inst getName]: no tap of clk within $::env(CLOCK_TAP_RADIUS_UM) um"
        continue
      }
      lassign $result estimate tap how
      puts [format "%s/A1 from %.2f ns to %s %s, %.2f ns estimated for a target of %.2f ns" [$inst getName] \
        $current $tap $how $estimate $target]
    }
  }
}

# Balance the trees below the RMII and SPI test muxes inside themselves.
# The RMII tree mixes plain registers with the gated FIFO entries, whose gates add one to three
# stages: in run 033 its registers spread from 2.56 to about 3.2 ns at the slow corner in shift,
# and its earliest plain registers (RMII receiver 1's state) set the skew of clk in shift with
# the latest clock-gated registers of clk (3.54 ns), over the shift target of 1.0 ns
# (specification, Clock tree targets). Each tree's leaves below its mux are padded toward the
# CLOCK_BALANCE_PERCENTILE of their own mean arrivals, as clk's are; retap_test_muxes then sets
# the mux's tap by the tree's new mean. Timed on the current parasitics, at the slow corner.
proc tree_leaves {net var} {
  upvar 1 $var leaves
  set loads {}
  set registers 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || [$inst findITerm Q] eq "NULL" || [[$inst getMaster] isBlock]} {
      set registers 0
      break
    }
    lappend loads $iterm
  }
  if {$registers && [llength $loads]} {
    set sum 0.0
    foreach iterm $loads {
      set arrival [pin_arrival $iterm]
      if {$arrival eq ""} {
        error "no clock arrival at [$iterm getName /]"
      }
      set sum [expr {$sum + $arrival}]
    }
    dict set leaves [$net getName] [expr {$sum / [llength $loads]}]
  }
  foreach child [tree_child_nets $net] {
    tree_leaves $child leaves
  }
}
proc balance_test_trees {percentile step max_stages} {
  # every arrival is read first; the parasitics are then estimated again from placement, for a
  # tree whose nets were joined outside the resizer (the SRAM taps), before any buffer goes in
  set trees {}
  foreach mux {u_mux_rmii u_mux_spi} {
    set root ""
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match *${mux}/u_mux [$inst getName]]} {
        set root [[$inst findITerm X] getNet]
      }
    }
    if {$root eq "" || $root eq "NULL"} {
      error "no output net of the test mux $mux"
    }
    set leaves {}
    tree_leaves $root leaves
    if {![dict size $leaves]} {
      error "no register leaf below the test mux $mux"
    }
    set arrivals [lsort -real [dict values $leaves]]
    set target [lindex $arrivals [expr {int([llength $arrivals] * $percentile / 100.0)}]]
    array unset latest
    array set latest {}
    latest_below $root $leaves latest
    lappend trees [list $mux $root $leaves $target [array get latest] $arrivals]
  }
  estimate_parasitics -placement
  set added 0
  foreach tree $trees {
    lassign $tree mux root leaves target latest_list arrivals
    array unset latest
    array set latest $latest_list
    set padded [pad_subtree $root $target $step 0.0 $leaves latest $max_stages]
    puts [format "%s: %d leaves, mean arrival %.2f to %.2f ns, target %.2f ns (percentile %s); %d buffers" \
      $mux [dict size $leaves] [lindex $arrivals 0] [lindex $arrivals end] $target $percentile $padded]
    incr added $padded
  }
  return $added
}
