# Clock tree slew at one corner and mode

source [file dirname [info script]]/own_timing.tcl

# match the extraction's net names
# Sign-off writes the tree builder's escaped names (a\/b) plain before it extracts, so a flow
# database takes the same names here, or its clock nets would miss their parasitics.
rename ::read_design ::read_layout
proc ::read_design {path} {
  ::read_layout $path
  set block [ord::get_db_block]
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
      $object rename $plain
    }
  }
}

# record each clock-path slew limit as the SDC sets it
# Every form of set_max_transition on a clock ends in this command, in seconds.
set limits {}
rename ::sta::set_slew_limit_clk ::sta::sdc_set_slew_limit_clk
proc ::sta::set_slew_limit_clk {clock rise_fall path_type min_max slew} {
  if {$path_type eq "clk" && $min_max eq "max"} {
    set edges [expr {$rise_fall eq "rise_fall" ? {rise fall} : [list $rise_fall]}]
    foreach edge $edges {
      dict set ::limits [get_name $clock] $edge [sta::time_sta_ui $slew]
    }
  }
  ::sta::sdc_set_slew_limit_clk $clock $rise_fall $path_type $min_max $slew
}

load_timing $::env(CLOCK_DESIGN) $::env(CLOCK_CORNER) $::env(CLOCK_SDC) $::env(CLOCK_PARASITICS)
set label "$::env(CLOCK_MODE) $::env(CLOCK_CORNER)"

# report the limit of each clock
set unlimited {}
foreach clock [all_clocks] {
  if {[$clock is_virtual]} {
    continue
  }
  set name [get_name $clock]
  if {[dict exists $limits $name rise] && [dict exists $limits $name fall]} {
    puts [format "clock_slew: %s: %s limited to %.3f ns rising, %.3f ns falling" $label $name \
      [dict get $limits $name rise] [dict get $limits $name fall]]
  } else {
    puts "clock_slew: $label: $name has no clock-path slew limit in the SDC"
    lappend unlimited $name
  }
}

# list the pad and bond pad cells
set board_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isPad] || [$master isCover]} {
      dict set board_masters [$master getName] [$master isCover]
    }
  }
}

# collect every pin that a clock reaches, less the board side of the pads
# The ports, bond pads and outer pad pins carry the board's edges: the SDC's driver at the
# clock inputs, and the 10 pF board load at the forwarded clock's pad, which sign-off holds to
# the pad's tables as a macro pin. A tree starts at an input pad's p2c and ends at an output
# pad's c2p.
set tree {}
set board 0
foreach pin [get_pins -of_objects [get_cells *]] {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    continue
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[dict exists $board_masters $cell] &&
      ([dict get $board_masters $cell] || [get_property $pin lib_pin_name] ni {p2c c2p})} {
    incr board
    continue
  }
  dict set tree [get_full_name $pin] [list $pin [lmap clock $clocks { get_name $clock }]]
}

# add each generated clock's source path
# The path from the master clock's register to the pin where the SDC defines the generated
# clock carries no clock in the timer. It is followed back by structure and takes the
# generated clock's limit.
foreach clock [all_clocks] {
  if {![$clock is_generated]} {
    continue
  }
  set queue [get_property $clock sources]
  while {[llength $queue]} {
    set queue [lassign $queue pin]
    foreach vertex [$pin vertices] {
      set edges [$vertex in_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        set from [$edge from_pin]
        set name [get_full_name $from]
        if {[$edge role] ni {wire combinational "Reg Clk to Q"} || [dict exists $tree $name]} {
          continue
        }
        if {![llength [get_property $from clocks]]} {
          dict set tree $name [list $from [list [get_name $clock]]]
          lappend queue $from
        }
      }
      $edges finish
    }
  }
}
if {![dict size $tree]} {
  puts "clock_slew: $label: no clock tree pin found"
  exit 1
}

# measure every tree pin against the tightest limit of its clocks
set table [open $::env(CLOCK_TABLE) w]
puts $table "pin\tcell\tclocks\trise_ns\tfall_ns\tlimit_ns"
set rows {}
set over 0
dict for {name entry} $tree {
  lassign $entry pin clocks
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set margin ""
  set limit ""
  set slews {}
  foreach edge {rise fall} {
    set slew [get_property $pin slew_max_$edge]
    lappend slews $slew
    set edge_limit ""
    foreach clock $clocks {
      if {[dict exists $limits $clock $edge]} {
        set value [dict get $limits $clock $edge]
        if {$edge_limit eq "" || $value < $edge_limit} {
          set edge_limit $value
        }
      }
    }
    if {$edge_limit ne "" && ($margin eq "" || $slew - $edge_limit > $margin)} {
      set margin [expr {$slew - $edge_limit}]
      set limit $edge_limit
    }
  }
  lassign $slews rise fall
  set worst [expr {max($rise, $fall)}]
  set edge [expr {$rise >= $fall ? "rising" : "falling"}]
  if {$margin ne "" && $margin > 0} {
    incr over
  }
  puts $table [format "%s\t%s\t%s\t%.4f\t%.4f\t%s" $name $cell [join $clocks ,] $rise $fall $limit]
  lappend rows [list $worst $edge $name $cell $clocks $limit]
}
close $table

# print the slowest edges
set rows [lsort -real -decreasing -index 0 $rows]
foreach row [lrange $rows 0 9] {
  lassign $row worst edge name cell clocks limit
  set against [expr {$limit eq "" ? "no limit" : [format "limit %.3f ns" $limit]}]
  puts [format "clock_slew: %s: %.3f ns %s at %s (%s, %s), %s" $label $worst $edge $name $cell [join $clocks ,] $against]
}
lassign [lindex $rows 0] worst edge name
puts [format "clock_slew: %s: %d clock tree pins (%d pad pins on the board side left out), worst %.3f ns at %s, %d over" \
  $label [llength $rows] $board $worst $name $over]
exit [expr {$over > 0 || [llength $unlimited] > 0}]
