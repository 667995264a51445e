# Gomti-TCU hold repair that sees functional setup
#
# Hold is repaired in two modes. In func, repair_timing keeps every delay cell off paths whose
# setup slack would fall below its setup margin. In shift, where the clock period is 40 ns, it sees
# no functional setup at all, and a delay cell costs up to 1.5 ns at the slow corner: in run 017
# three such cells on the nets of a setup-critical SRAM data path made func setup -3.12 ns. The
# func sessions therefore write the functional setup slack of each net, and the shift sessions
# keep hold repair off the nets below a bound, so that it delays the short branch before it joins
# a setup-critical net.

# Write the functional setup slack at the slow corner of every net whose driver has less than
# bound ns, one net a line.
proc write_func_slack {file_name bound} {
  set file [open $file_name w]
  set counts {0 0 0 0}
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack >= $bound} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    puts $file [list [[$iterm getNet] getName] $slack]
    set i 0
    foreach limit {0 1 2 3} {
      if {$slack < $limit} {
        lset counts $i [expr {[lindex $counts $i] + 1}]
      }
      incr i
    }
  }
  close $file
  puts "nets by functional setup slack: below 0 ns [lindex $counts 0], below 1 ns [lindex $counts 1],\
    below 2 ns [lindex $counts 2], below 3 ns [lindex $counts 3]"
}

# Keep hold repair off the nets below bound ns of functional setup slack; return them, to be
# released after the repair.
proc guard_func_setup {file_name bound} {
  set block [ord::get_db_block]
  set guarded {}
  set file [open $file_name]
  foreach line [split [string trim [read $file]] \n] {
    lassign $line name slack
    set net [$block findNet $name]
    if {$slack < $bound && $net ne "NULL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend guarded $net
    }
  }
  close $file
  puts "[llength $guarded] nets below $bound ns of functional setup slack kept from hold repair"
  return $guarded
}

proc release_guard {held} {
  foreach object $held {
    $object setDoNotTouch 0
  }
}

# Shift hold repair in passes, each with a lower guard, so that a delay cell lands on a net with
# functional slack to spare wherever one can serve.
proc repair_shift_hold {func_slack bounds margin} {
  foreach bound $bounds {
    set guarded [guard_func_setup $func_slack $bound]
    set before [llength [[ord::get_db_block] getInsts]]
    repair_timing -hold -hold_margin $margin
    release_guard $guarded
    puts "shift hold pass with guard $bound ns: [expr {[llength [[ord::get_db_block] getInsts]] - $before}] cells"
  }
}

# The tester's inputs hold 2 ns after the edge of clk at its pin, against an insertion delay of
# about 3 ns, so every tester input needs delay on its way in. Repair them with a margin of their
# own: the flow's session tightens their minimum input delay by margin ns (sign-off reads the
# committed constraints). trig_in missed by 0.092 ns in run 017 with the common margin.
proc tighten_tester_inputs {margin} {
  set inputs {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input" && $name ni {clk test_mode}} {
      lappend inputs $port
    }
  }
  set_input_delay -clock clk -min [expr {2.0 - $margin}] $inputs
  puts "[llength $inputs] tester inputs repaired with a hold margin of $margin ns"
}

# Remove the delay cells of earlier hold repairs whose nets have less than bound ns of functional
# setup slack, so that hold is repaired again where it does not cost setup. Instances are passed
# one by one as found objects: remove_buffers with an empty or unmatched pattern strips every
# buffer, the clock tree included.
proc remove_costly_hold_cells {bound} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {(^|/)hold\d+$} [$inst getName]] || ![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
      continue
    }
    set worst INF
    foreach pin_name {A X} {
      set pin [sta::find_pin "[$inst getName]/$pin_name"]
      if {$pin eq "NULL"} {
        error "no pin $pin_name on [$inst getName]"
      }
      set slack [get_property $pin slack_max]
      if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
        set worst $slack
      }
    }
    if {$worst ne "INF" && $worst < $bound} {
      set sta_inst [sta::find_instance [$inst getName]]
      if {$sta_inst eq "NULL"} {
        error "no timing instance for [$inst getName]"
      }
      lappend found $sta_inst
    }
  }
  puts "[llength $found] hold delay cells on nets below $bound ns of functional setup slack"
  if {[llength $found]} {
    rsz::remove_buffers_cmd $found
  }
  return [llength $found]
}
