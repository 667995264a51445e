# Gomti-TCU ECO on the routed database

# The ECO runs in steps, each an OpenROAD session of its own. Each mode needs a session, since
# the shift constraints cannot be read over the functional ones. Extraction writes nothing back,
# since extract_parasitics drops the router's patches from the database. Repair works on a copy
# without wires, because on a routed database the resizer legalizes the whole placement after
# every hold buffer (about 25 s each); the routing step then makes its changes on the routed
# database.
set eco_script [file normalize [info script]]
proc run_step {step} {
  set ::env(ECO_STEP) $step
  puts "ECO step $step"
  set start [clock seconds]
  exec openroad -no_init -exit -threads $::env(NUM_CORES) $::eco_script >@ stdout 2>@ stderr
  puts "ECO step $step took [expr {[clock seconds] - $start}] s"
}

# Cut resistances in ohms, as sign-off's extraction sets them; the technology LEF has none.
# Sign-off extracts once with the kit's rules and scales the capacitance per corner: 1.12 at
# the slow corner (maximum RC), 0.88 at the fast corner (minimum RC) and 1 at the typical one, in
# the SPEF header's capacitance unit. The ECO writes the same three files, so that its timing is
# sign-off's: a single file read at both corners left the slow corner's capacitance 12% low, and the
# ECO's setup figure 0.7 ns better than sign-off's (-2.44 against -3.12 ns, run 017).
set ::corner_cap_scale {slow 1.12 typ 1 fast 0.88}
proc extract_to {odb spef {final 0}} {
  source $::env(FLOW_DIR)/scripts/load.tcl
  read_db $odb
  if {$final} {
    rename_clashing_nets [file rootname $odb]
  }
  set tech [ord::get_db_tech]
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(KIT_DIR)/IHP_rcx_patterns.rules
  write_spef $spef
  scale_spef $spef
}

# Rename every net that bears an instance's name, and write the database, DEF and netlist again
# if any was. A SPEF names nets and instances in one name map, so a net named as an instance (a
# buffer and its output net given one prefix, as the ECO's long-net buffers of run 027's second
# round were) leaves the net without parasitics for sign-off's reader: 630 nets in run 027.
proc rename_clashing_nets {base} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
      continue
    }
    set new_name ${name}_wire
    set suffix 0
    while {[$block findNet $new_name] ne "NULL"} {
      set new_name ${name}_wire[incr suffix]
    }
    $net rename $new_name
    incr renamed
  }
  puts "$renamed nets renamed away from an instance's name"
  if {$renamed} {
    write_db $base.odb
    write_def $base.def
    write_verilog $base.v
  }
}

# Write SPEF.CORNER for each corner, with the capacitance unit scaled; stop if the header has no
# unit line of 1 PF to scale.
proc scale_spef {spef} {
  dict for {corner scale} $::corner_cap_scale {
    set in [open $spef]
    set out [open $spef.$corner w]
    set scaled 0
    while {[gets $in line] >= 0} {
      if {!$scaled && [string match {\*C_UNIT *} $line]} {
        if {$line ne "*C_UNIT 1 PF"} {
          error "$spef: unexpected capacitance unit: $line"
        }
        set line "*C_UNIT $scale PF"
        set scaled 1
      }
      puts $out $line
      if {$scaled} {
        fcopy $in $out
        break
      }
    }
    close $in
    close $out
    if {!$scaled} {
      error "$spef: no capacitance unit in the header"
    }
  }
}

# Read a mode's constraints on the built tree. The shift constraints ask for no clock arrival,
# which is what propagates the clocks in the functional ones, so propagate them here.
proc read_mode {sdc} {
  set ::clock_tree_built 1
  read_checked_sdc $sdc
  set_propagated_clock [all_clocks]
}

# Annotate the extracted wires at each corner. Placement estimates come first, so that the nets
# that repair changes are estimated again while every other net keeps its extracted wire.
proc read_extracted {spef} {
  source $::env(KIT_DIR)/setRC.tcl
  estimate_parasitics -placement
  foreach corner $::stage_corners {
    read_spef -corner $corner $spef.$corner
  }
}

proc report_figures {label} {
  puts $label
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators -format end > /dev/null
  puts "slew violations [sta::max_slew_violation_count], capacitance violations\
    [sta::max_capacitance_violation_count], fan-out violations [sta::max_fanout_violation_count]"
}

# Hold the capture port's pad paths, which one session with both corners misjudges: the
# forwarded clock's latency mixes the corners. Sign-off and the capture-phase check judge them one
# corner a session. The func session leaves them untimed, since the resizer's hold repair otherwise
# tries to buffer the held pad drivers and stops (RSZ-3009 on run 017's routed database with the
# slow corner's capacitance scaled), and keeps the pad nets and drivers as they are.
proc hold_capture_pads {{untimed 0}} {
  set held {}
  set ports {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {![string match cap_* [$port getName]]} {
      continue
    }
    lappend ports [get_ports [$port getName]]
    set net [[[pad_of [$port getName]] findITerm c2p] getNet]
    set driver [[$net getFirstOutput] getInst]
    $net setDoNotTouch 1
    $driver setDoNotTouch 1
    lappend held $net $driver
  }
  if {$untimed} {
    set_false_path -to $ports
    # The capture output registers take clk_cap_fall, whose latency the session mixes the same
    # way; their 4.35 ns of hold by design (specification, Clocks) is judged by sign-off.
    set_false_path -hold -to [get_clocks clk_cap_fall]
  }
  return $held
}

# Give each SRAM input with a ramp over 0.55 ns at the slow corner a buffer at its pin. Sign-off
# holds the macro inputs to the last index of their delay tables (0.595 ns at slow, 0.476 ns at
# typical, 0.38 ns at fast), but their Liberty allows 1 ns, so repair leaves them alone; a ramp of
# 0.55 ns at slow is about 0.37 ns at typical and 0.23 ns at fast.
# Give a strong buffer at its driver to each data net whose ramp at the driver is over bound ns
# on the extracted wires. Such a net runs round an SRAM: its pins lie a few hundred microns apart
# on either side of the macro, whose obstructions turn the route into a detour of up to 1.8 mm
# (run 023), and the resizer, which buffers by the pins' placed distance, leaves it alone. In
# the release run's first ECO round a ring controller's o21ai_1 drove 0.27 pF that way, a
# 3.99 ns ramp and 3.16 ns of delay on the worst setup path.
proc drive_long_nets {bound} {
  set driven 0
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $bound || [sta::is_clock $pin]} {
      continue
    }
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
    # A weak buffer is made strong where it stands; any other driver gets a buffer beside it.
    if {[string match sg13g2_buf_* $master] && $master ne "sg13g2_buf_8" && $master ne "sg13g2_buf_16"} {
      replace_cell [sta::find_instance [$inst getName]] sg13g2_buf_8
      puts [format "%s: %.2f ns at the driver, %s made sg13g2_buf_8" [$iterm getName /] $slew $master]
      incr driven
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "no place for [$iterm getName /]"
    }
    insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_8 -buffer_name long_net \
      -net_name long_wire -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    puts [format "%s: %.2f ns at the driver, buffered" [$iterm getName /] $slew]
    incr driven
  }
  puts "$driven long nets given a buffer at their driver"
}

# Give each SRAM output whose loads lie more than 100 um from the pin a buffer at the pin. The
# macros' outputs are rated for 64 fF, and read registers placed 250 to 720 um away loaded them
# with up to 110 fF on extracted wires (runs 017 and the release run's first ECO round).
proc buffer_far_sram_outputs {} {
  set buffered 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "no place for [$iterm getName /]"
      }
      set far 0
      foreach load [$net getITerms] {
        if {$load eq $iterm} {
          continue
        }
        set box [[$load getInst] getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$distance > 100000} {
          set far 1
          break
        }
      }
      if {!$far} {
        continue
      }
      insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_4 -buffer_name sram_output \
        -net_name sram_output_wire -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      incr buffered
    }
  }
  puts "$buffered SRAM outputs buffered at their pins"
}

proc buffer_slow_sram_inputs {} {
  set buffered 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [sta::find_pin [$iterm getName /]]
      if {$pin eq "NULL"} {
        error "no timing pin for [$iterm getName /]"
      }
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= 0.55} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "no place for [$iterm getName /]"
      }
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -buffer_name sram_input \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      incr buffered
    }
  }
  puts "$buffered SRAM inputs buffered at their pins"
}

proc release {held} {
  foreach object $held {
    $object setDoNotTouch 0
  }
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc read_cells {file_name} {
  set file [open $file_name]
  set cells {}
  foreach line [split [string trim [read $file]] \n] {
    dict set cells [lindex $line 0] [lrange $line 1 end]
  }
  close $file
  return $cells
}

# Legalize with every unchanged cell locked, so that only new and resized cells move and the
# neighbours keep their wires.
proc legalize_changed {cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
        && [lrange [dict get $cells $name] 0 3] eq [cell_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Drop every wire of a repair copy; the extracted parasitics stay with the timer.
proc drop_wires {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Write each cell's master, place and the net on each pin.
proc write_cells {file_name} {
  set file [open $file_name w]
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    puts $file [list [$inst getName] {*}[cell_state $inst] $pins]
  }
  close $file
}

# The detailed router refuses guides that the global router marked congested (DRT-0352), which
# the incremental router and antenna repair leave on some nets. Take the mark off, and leave the
# overflow to the detailed router.
proc clear_congested_guides {} {
  set congested 0
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      if {![$guide isCongested]} {
        continue
      }
      set layer [$guide getLayer]
      set via_layer [$guide getViaLayer]
      set box [$guide getBox]
      set jumper [$guide isJumper]
      set to_term [$guide isConnectedToTerm]
      odb::dbGuide_destroy $guide
      set guide [odb::dbGuide_create $net $layer $via_layer $box 0]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $to_term
      incr congested
    }
  }
  puts "$congested congested guides"
}

set build $::env(BUILD_DIR)
# A round of the ECO reads ECO_IN and writes ECO_OUT (.odb, .def, .v, .spef), keeping its own
# files under ECO_TAG; by default the first round, from the routing stage to the final database.
set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "$build/6_route.odb"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "$build/6_final"}]
set eco_tag [expr {[info exists ::env(ECO_TAG)] ? $::env(ECO_TAG) : "$build/6_eco"}]
set spef_route ${eco_tag}_route.spef
set routed_cells ${eco_tag}_routed_cells.txt
set repaired_cells ${eco_tag}_repaired_cells.txt
set func_slack ${eco_tag}_func_slack.txt
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "all"}]
source $::env(FLOW_DIR)/scripts/hold.tcl
source $::env(FLOW_DIR)/scripts/clock_balance.tcl
source $::env(FLOW_DIR)/scripts/macro_diodes.tcl

# Balance clk once more on the routed and extracted wires (specification, Clock tree targets).
# The tree stage balances on global routes, and after routing some trees still lay apart: on
# run 031's third round, the registers of clk arrived between 2.62 and 3.75 ns at the slow corner
# in the flow's extraction, the earliest on plain leaves of ring controller 3 and the latest
# behind ring controller 4's waiting-word gate. As in the tree stage, gates whose latest leaf lies
# more than CLOCK_PULL_TOLERANCE_NS after the target (the CLOCK_BALANCE_PERCENTILE of the leaves'
# mean arrivals) take an earlier tap, a test mux more than the tolerance off its target takes a
# new one, and leaves more than a step early are then padded. The first round does this before
# its repairs, so that they see the balanced tree.
proc balance_routed_clock {spef} {
  set arrivals [leaf_spread [clk_leaves] "routed"]
  set target [lindex $arrivals [expr {int([llength $arrivals] * $::env(CLOCK_BALANCE_PERCENTILE) / 100.0)}]]
  puts [format "routed leaf target %.2f ns (percentile %s)" $target $::env(CLOCK_BALANCE_PERCENTILE)]
  pull_late_gates $target $::env(CLOCK_PULL_TOLERANCE_NS)
  retap_test_muxes [mean_clock_arrival clk slow] 1
  # the new connections were made outside the resizer (EST-0104 otherwise)
  read_extracted $spef
  # arrivals are read from the timer's paths, which a report brings up to date
  report_worst_slack -max
  leaf_spread [clk_leaves] "routed, after pulling late gates"
  pad_clock_tree $target $::env(CLOCK_BALANCE_STEP_NS) 6
  report_worst_slack -max
  set leaves [clk_leaves]
  leaf_spread $leaves "routed, after padding"
  foreach leaf [lrange [lsort -real -decreasing -index 2 $leaves] 0 4] {
    puts [format "late leaf %s at %.2f ns" [[lindex $leaf 0] getName] [lindex $leaf 2]]
  }
}

switch $step {
  all {
    run_step extract_route
    run_step func
    run_step shift
    run_step route
    run_step extract_final
    foreach mode {func shift} {
      foreach corner {slow fast} {
        set ::env(ECO_REPORT) "$mode $corner"
        run_step report
      }
    }
  }

  extract_route {
    extract_to $eco_in $spef_route
  }

  func {
    # routed cells, on a copy without wires
    set ::stage_corners {slow fast}
    source $::env(FLOW_DIR)/scripts/load.tcl
    read_db $eco_in
    remove_fillers
    write_cells $routed_cells
    set cells [read_cells $routed_cells]
    drop_wires

    # functional timing on the extracted wires
    read_mode $::env(SDC_FILE)
    read_extracted $spef_route
    report_figures "func mode, routed and extracted"
    if {[info exists ::env(ECO_CLOCK_BALANCE)] && $::env(ECO_CLOCK_BALANCE)} {
      balance_routed_clock $spef_route
      report_figures "func mode with clk balanced"
    }

    # Take out the earlier stages' delay cells where they cost functional setup, repair slew,
    # capacitance and fan-out, then setup at the slow corner, then hold at both corners, which
    # keeps every delay cell off paths with less than the hold repair's setup margin.
    set held [hold_capture_pads 1]
    remove_costly_hold_cells $::env(HOLD_REMOVE_SLACK_NS)
    report_figures "func mode without the costly delay cells"
    repair_design
    drive_long_nets $::env(LONG_NET_SLEW_NS)
    buffer_slow_sram_inputs
    buffer_far_sram_outputs
    repair_timing -setup -setup_margin 0.05 -repair_tns 100
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -setup_margin $::env(HOLD_SETUP_MARGIN_NS)
    # the delay cells' own nets, which the first repair never saw, with the held pad drivers
    # released (repair_design stops at a net with a held load)
    release $held
    repair_design
    legalize_changed $cells
    report_figures "func mode after repair"
    write_func_slack $func_slack $::env(FUNC_GUARD_NS)
    write_db ${eco_tag}_func.odb
  }

  shift {
    set ::stage_corners {slow fast}
    source $::env(FLOW_DIR)/scripts/load.tcl
    read_db ${eco_tag}_func.odb
    set cells [read_cells $routed_cells]

    # shift timing on the extracted wires
    read_mode $::env(SHIFT_SDC_FILE)
    read_extracted $spef_route
    report_figures "shift mode, routed and extracted"

    # Repair hold in shift, where each scan stitch is a short path between skewed branches and
    # the tester's hold at the scan inputs counts from the clock's edge at its pin; keep the
    # delay cells off nets short of functional setup slack, then repair slew and capacitance of
    # the nets that they load.
    set held [hold_capture_pads]
    tighten_tester_inputs $::env(TESTER_HOLD_MARGIN_NS)
    repair_shift_hold $func_slack [list $::env(FUNC_GUARD_NS) $::env(HOLD_SETUP_MARGIN_NS)] $::env(HOLD_MARGIN_NS)
    # Release the held pad drivers first: the capture output registers load the scan enable
    # tree, and repair_design stops (RSZ-3006) at a net with a held load.
    release $held
    # The final ECO's stages repair with the macro pins' diodes off their nets, so that the
    # fan-out limit counts gates and pins only (detach_macro_pin_diodes, macro_diodes.tcl).
    if {[info exists ::env(ECO_DETACH_PIN_DIODES)] && $::env(ECO_DETACH_PIN_DIODES)} {
      if {[detach_macro_pin_diodes]} {
        # the connections were changed outside the resizer (EST-0104 otherwise)
        read_extracted $spef_route
      }
    }
    repair_design
    # diodes for the gates that this round's repairs put on the macros' nets (macro_diodes.tcl)
    place_macro_diodes
    legalize_changed $cells
    report_figures "shift mode after repair"
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
    write_cells $repaired_cells
  }

  route {
    source $::env(FLOW_DIR)/scripts/load.tcl
    read_db $eco_in
    set db [ord::get_db]
    set block [ord::get_db_block]
    remove_fillers
    set cells [read_cells $repaired_cells]

    # routing layers as in the routing stage
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
      -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
    set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
    set_global_routing_layer_adjustment Metal4 $::env(GRT_ADJUST_UPPER)
    set_global_routing_layer_adjustment Metal5 $::env(GRT_ADJUST_UPPER)

    # Make the repairs on the routed database while the incremental router listens, and note
    # every net that they touch.
    global_route -start_incremental
    set touched {}
    set removed 0
    foreach inst [$block getInsts] {
      if {[dict exists $cells [$inst getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          dict set touched [$net getName] 1
          $iterm disconnect
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    set added 0
    set changed 0
    dict for {name state} $cells {
      lassign $state master_name x y orient pins
      set master [$db findMaster $master_name]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [odb::dbInst_create $block $master $name]
        incr added
      } elseif {[lrange [cell_state $inst] 0 3] ne [list $master_name $x $y $orient]} {
        if {[[$inst getMaster] getName] ne $master_name} {
          $inst swapMaster $master
        }
        incr changed
      } else {
        set master ""
      }
      if {$master ne ""} {
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
          continue
        }
        set mterm [[$iterm getMTerm] getName]
        set wanted [expr {[dict exists $pins $mterm] ? [dict get $pins $mterm] : ""}]
        set current [expr {$net eq "NULL" ? "" : [$net getName]}]
        if {$wanted eq $current && $master eq ""} {
          continue
        }
        if {$current ne ""} {
          dict set touched $current 1
        }
        if {$wanted ne $current} {
          if {$current ne ""} {
            $iterm disconnect
          }
          if {$wanted ne ""} {
            set target [$block findNet $wanted]
            if {$target eq "NULL"} {
              set target [odb::dbNet_create $block $wanted]
            }
            $iterm connect $target
          }
        }
        if {$wanted ne ""} {
          dict set touched $wanted 1
        }
      }
    }
    puts "ECO cells: $added added, $changed resized or moved, $removed removed"

    # Stop where the routed database now differs from the repaired one.
    set differences 0
    foreach inst [$block getInsts] {
      set pins {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend pins [[$iterm getMTerm] getName] [$net getName]
        }
      }
      set name [$inst getName]
      if {![dict exists $cells $name] || [dict get $cells $name] ne [list {*}[cell_state $inst] $pins]} {
        puts "differs from the repair: $name"
        incr differences
      }
    }
    if {$differences} {
      error "$differences cells differ from the repaired database"
    }

    # Drop the nets left without pins, and the wires of every touched net, which the
    # incremental router routes again.
    set rerouted {}
    foreach name [dict keys $touched] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend rerouted $net
    }
    puts "[llength $rerouted] nets rerouted"
    global_route -end_incremental -allow_congestion

    # Stop on a rerouted net that the router left without a guide.
    set unguided 0
    foreach net $rerouted {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
        puts "no guide: [$net getName]"
        incr unguided
      }
    }
    if {$unguided} {
      error "$unguided rerouted nets have no global route"
    }
    check_placement -verbose

    # Give every cell on a rerouted net fresh pin access, as a new cell gets, rather than the
    # access that the routing stage chose for its old nets.
    set refreshed {}
    foreach net $rerouted {
      foreach iterm [$net getITerms] {
        dict set refreshed [[$iterm getInst] getName] [$iterm getInst]
      }
    }
    foreach inst [dict values $refreshed] {
      foreach iterm [$inst getITerms] {
        $iterm clearPrefAccessPoints
      }
      $inst setPinAccessIdx -1
    }
    puts "[dict size $refreshed] cells get fresh pin access"

    # detailed route of the changed nets
    set drc_report $build/reports/[file tail $eco_out]_drc.rpt
    clear_congested_guides
    detailed_route -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -output_drc $drc_report -verbose 1

    # Repair antennas on the detailed routes, those of the routing stage and of the rerouted
    # nets. With diodes placed ahead of the first detailed route, that route stopped on five pins
    # without access (DRT-1231). Each round reruns the detailed router, so three rounds at most,
    # and a round whose route fails takes its diodes out again.
    set round 0
    while {[set antennas [check_antennas]] && $round < 3} {
      puts "antenna round [incr round]: $antennas nets"
      set diodes {}
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
          dict set diodes [$inst getName] 1
        }
      }
      repair_antennas sg13g2_antennanp -iterations 1
      clear_congested_guides
      if {[catch {detailed_route -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -output_drc $drc_report -verbose 1} message]} {
        puts "antenna round $round failed: $message"
        foreach inst [$block getInsts] {
          if {[[$inst getMaster] getName] eq "sg13g2_antennanp" && ![dict exists $diodes [$inst getName]]} {
            foreach iterm [$inst getITerms] {
              if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
              }
            }
            odb::dbInst_destroy $inst
          }
        }
        set antennas [check_antennas]
        break
      }
    }
    puts "antenna nets after the ECO: $antennas"

    # fill and supplies
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_supplies eco
    check_placement -verbose

    write_db $eco_out.odb
    write_def $eco_out.def
    write_verilog $eco_out.v
  }

  extract_final {
    extract_to $eco_out.odb $eco_out.spef 1
  }

  report {
    # one mode and one corner a session, as sign-off times them
    lassign $::env(ECO_REPORT) mode corner
    set ::stage_corners [list $corner]
    source $::env(FLOW_DIR)/scripts/load.tcl
    read_db $eco_out.odb
    read_mode $::env(FLOW_DIR)/sdc/gomti_tcu_$mode.sdc
    read_spef -corner $corner $eco_out.spef.$corner
    report_figures "final database, $mode mode, $corner corner, extracted"
  }
}
