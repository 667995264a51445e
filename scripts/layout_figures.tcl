# Layout figures at one corner and mode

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

load_timing $::env(FIGURES_DESIGN) $::env(FIGURES_CORNER) $::env(FIGURES_SDC) $::env(FIGURES_PARASITICS)
set mode $::env(FIGURES_MODE)
set corner $::env(FIGURES_CORNER)
set label "$mode $corner"
# The skew target is judged at one corner only, and given there as a number.
set skew_target $::env(FIGURES_SKEW_TARGET)
set table [open $::env(FIGURES_TABLE) a]

# Take the tree's own delays: the derates of the SDC would scale every latency by 5%.
unset_timing_derate

# utilization: cells and macros over the core, without fill and pads
if {$::env(FIGURES_AREA)} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] / $units * [$core dy] / $units}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / $units * [$master getHeight] / $units}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore] && ![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  puts [format "layout_figures: core %.0f um2, %d cells of %.0f um2, macros %.0f um2, utilization %.1f%%" \
    $core_area $cells $cell_area $macro_area $utilization]
  puts $table [format "all\tall\tall\tcore_area_um2\t%.0f" $core_area]
  puts $table [format "all\tall\tall\tcells\t%d" $cells]
  puts $table [format "all\tall\tall\tcell_area_um2\t%.0f" $cell_area]
  puts $table [format "all\tall\tall\tmacro_area_um2\t%.0f" $macro_area]
  puts $table [format "all\tall\tall\tutilization_pct\t%.2f" $utilization]
}

# list the SRAM clock pins
# The BIST clock pins are not registers to the timer, but they take clk from the same taps
# as the functional ones. Every SRAM clock samples on the rising edge.
set macros {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend macros [$master getName]
    }
  }
}
set sram_pins {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] in $macros} {
    foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
      if {[llength [get_property $pin clocks]]} {
        dict set sram_pins [get_full_name $pin] $pin
      }
    }
  }
}

# Name the clock branch that feeds a pin: a test clock mux, a clock gate, or neither.
# A test mux names every branch behind it, the clock gates of its domain included.
set branches {}
proc branch_of {pin clock} {
  set name [get_full_name $pin]
  if {[dict exists $::branches $name]} {
    return [dict get $::branches $name]
  }
  set branch plain
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      set from [$edge from_pin]
      if {[$edge role] in {wire combinational} && $clock in [get_property $from clocks]} {
        set branch [branch_of $from $clock]
        break
      }
    }
    $edges finish
  }
  if {![$pin is_top_level_port] && [get_property $pin direction] eq "output" && ![string match "test mux*" $branch]} {
    set inst [get_cells -of_objects $pin]
    set cell [get_property $inst ref_name]
    if {[string match sg13g2_mux2* $cell]} {
      set branch "test mux [file dirname [get_full_name $inst]]"
    } elseif {[string match sg13g2_slgcp* $cell]} {
      set branch clock-gated
    }
  }
  dict set ::branches $name $branch
  return $branch
}

# latency at the register clock pins of each clock
# A register counts for a clock only where that clock alone reaches it: all_registers looks
# through the test clock muxes, which case analysis holds on the functional clocks. The SRAM
# clock pins stand apart, since the tree taps them ahead of the registers on purpose.
set measured 0
set clk_result ""
foreach clock [all_clocks] {
  set name [get_name $clock]
  set rows {}
  foreach falling {0 1} {
    set option [expr {$falling ? "-fall_clock" : "-rise_clock"}]
    foreach pin [all_registers $option $clock -clock_pins] {
      set pin_name [get_full_name $pin]
      if {[dict exists $sram_pins $pin_name] || [get_property $pin clocks] ne $clock} {
        continue
      }
      set latency [pin_latency $pin $clock $falling max]
      if {[string is double -strict $latency]} {
        set branch [expr {$name eq "clk" ? [branch_of $pin $clock] : ""}]
        lappend rows [list $latency $pin_name $branch]
      }
    }
  }
  set srams {}
  dict for {pin_name pin} $sram_pins {
    if {[get_property $pin clocks] eq $clock} {
      set latency [pin_latency $pin $clock 0 max]
      if {[string is double -strict $latency]} {
        lappend srams $latency
      }
    }
  }
  if {![llength $rows]} {
    continue
  }
  set rows [lsort -real -index 0 $rows]
  set latencies [lmap row $rows { lindex $row 0 }]
  set low [lindex $latencies 0]
  set high [lindex $latencies end]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set skew [expr {$high - $low}]
  puts [format "layout_figures: %s: %-13s %5d registers, latency %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
    $label $name [llength $latencies] $low $high $mean $skew]
  foreach {figure value} [list registers [llength $latencies] latency_min_ns $low latency_max_ns $high \
    latency_mean_ns $mean skew_ns $skew] {
    puts $table [format "%s\t%s\t%s\t%s\t%s" $mode $corner $name $figure $value]
  }
  if {[llength $srams]} {
    set sorted [lsort -real $srams]
    set sram_mean [expr {[tcl::mathop::+ {*}$srams] / [llength $srams]}]
    puts [format "layout_figures: %s: %-13s %5d SRAM clock pins, latency %.3f to %.3f ns, mean %.3f ns, %+.3f ns from the registers' mean" \
      $label $name [llength $srams] [lindex $sorted 0] [lindex $sorted end] $sram_mean [expr {$sram_mean - $mean}]]
    foreach {figure value} [list sram_pins [llength $srams] sram_latency_min_ns [lindex $sorted 0] \
      sram_latency_max_ns [lindex $sorted end] sram_latency_mean_ns $sram_mean] {
      puts $table [format "%s\t%s\t%s\t%s\t%s" $mode $corner $name $figure $value]
    }
  }
  incr measured
  if {$name ne "clk"} {
    continue
  }

  # clk by branch where the target is judged, the SRAMs beside the registers
  set by_branch {}
  foreach row $rows {
    dict lappend by_branch [lindex $row 2] [lindex $row 0]
  }
  if {[llength $srams]} {
    dict set by_branch SRAM $srams
  }
  set order [lsort -dictionary [dict keys $by_branch]]
  set order [concat [lsearch -all -inline -exact $order plain] [lsearch -all -inline -exact $order clock-gated] \
    [lsearch -all -inline -exact $order SRAM] [lsearch -all -inline -glob $order "test mux*"]]
  foreach branch $order {
    set values [lsort -real [dict get $by_branch $branch]]
    set branch_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    if {$skew_target ne ""} {
      puts [format "layout_figures: %s: clk branch %-26s %5d pins, arrival min %.3f, mean %.3f, max %.3f ns" \
        $label $branch [llength $values] [lindex $values 0] $branch_mean [lindex $values end]]
    }
    foreach {figure value} [list pins [llength $values] latency_min_ns [lindex $values 0] \
      latency_mean_ns $branch_mean latency_max_ns [lindex $values end]] {
      puts $table [format "%s\t%s\tclk %s\t%s\t%s" $mode $corner $branch $figure $value]
    }
  }

  # the registers that set the skew
  set shown [expr {$skew_target ne "" ? 5 : 1}]
  set late [lreverse [lrange $rows end-[expr {$shown - 1}] end]]
  foreach {side picked} [list earliest [lrange $rows 0 [expr {$shown - 1}]] latest $late] {
    foreach row $picked {
      lassign $row latency pin_name branch
      puts [format "layout_figures: %s: clk %s %.3f ns at %s (%s)" $label $side $latency $pin_name $branch]
    }
  }
  set clk_result [format "layout_figures: %s: clk skew %.3f ns over %d registers" $label $skew [llength $rows]]
  if {$skew_target ne ""} {
    set verdict [expr {$skew > $skew_target ? "over" : "met"}]
    append clk_result [format ", target %.3f ns, %s" $skew_target $verdict]
  }
}
close $table
if {!$measured} {
  puts "layout_figures: $label: no clock reaches a register"
  exit 1
}
if {$clk_result eq ""} {
  puts "layout_figures: $label: clk reaches no register"
  exit 1
}
puts $clk_result
exit [string match *over $clk_result]
