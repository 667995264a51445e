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

proc pad_clock_tree {target step max_stages} {
  set leaves {}
  foreach leaf [clk_leaves] {
    dict set leaves [[lindex $leaf 0] getName] [lindex $leaf 2]
  }
  set root [[[pad_of clk] findITerm p2c] getNet]
  array set latest {}
  latest_below $root $leaves latest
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
