# Gomti-TCU hand-off views

set odb $::env(VIEWS_ODB)
set out $::env(VIEWS_OUT)
set design $::env(DESIGN_NAME)
set step $::env(VIEWS_STEP)

# Give each cell and net the plain name that the netlist and the hand-off SPEF use. Under a kept
# module the tree builder escapes the slashes in its names, and the SPEF reader then takes the
# escaped form for another name.
proc plain_names {} {
  set block [ord::get_db_block]
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
      $object rename $plain
    }
  }
}

# Read a SPEF whose divider may differ from the timer's, as sign-off reads it.
proc read_corner_spef {file corner} {
  set header [open $file]
  while {[gets $header line] >= 0 && ![string match {[*]DIVIDER *} $line]} {}
  close $header
  sta::set_path_divider [lindex $line 1]
  read_spef -corner $corner $file
  sta::set_path_divider /
}

# Read a mode's constraints on the built tree, with clocks propagated as sign-off times them.
proc read_mode {sdc} {
  set ::clock_tree_built 1
  read_checked_sdc $sdc
  set_propagated_clock [all_clocks]
}

# Load the kit, the database and each corner's parasitics.
proc load_corners {corners} {
  set ::stage_corners [lmap corner $corners { lindex [split $corner _] 0 }]
  source $::env(FLOW_DIR)/scripts/load.tcl
  read_db $::odb
  plain_names
  foreach corner $corners short $::stage_corners {
    read_corner_spef $::out/spef/${::design}_$corner.spef $short
  }
}

switch $step {
  spef {
    # Extract once with the kit's rules, which are nominal, and cut resistances as sign-off sets
    # them, since the technology LEF has none.
    read_db $odb
    set tech [ord::get_db_tech]
    foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
      [$tech findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
    set nominal $out/spef/${design}_nominal.spef
    write_spef $nominal

    # Scale the capacitance unit at each corner by the spread of the kit's other rule sets, as
    # sign-off does (1.12 at slow, 0.88 at fast).
    set file [open $nominal]
    set text [read $file]
    close $file
    set body [string first "*D_NET" $text]
    if {$body < 0 || [string first "*C_UNIT 1 PF" $text] < 0} {
      error "$nominal: no routed net or no capacitance unit of 1 PF"
    }

    # The layout is flat, so a slash is part of a name. Give the reader another divider, as
    # sign-off does.
    if {[regexp -line {^\*\d+ \S*[^\\\s]/} [string range $text 0 $body]]} {
      regsub {\*DIVIDER /} $text {*DIVIDER |} text
    }
    foreach {corner scale} $::env(VIEWS_CORNER_SCALES) {
      set spef $out/spef/${design}_$corner.spef
      set file [open $spef w]
      regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled
      puts -nonewline $file $scaled
      close $file
      puts "wrote $spef, capacitance times $scale"
    }
    file delete $nominal
  }

  lef {
    source $::env(FLOW_DIR)/scripts/load.tcl
    read_db $odb
    set lef $out/lef/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef

    # Read the abstract back, and stop unless it has the die's size and a pin for every port.
    read_lef $lef
    set master [[ord::get_db] findMaster $design]
    set block [ord::get_db_block]
    set die [$block getDieArea]
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
      error "$lef: $design is [$master getWidth] by [$master getHeight], the die [$die dx] by [$die dy]"
    }
    set ports [lsort [lmap port [$block getBTerms] { $port getName }]]
    set pins [lsort [lmap pin [$master getMTerms] { $pin getName }]]
    if {$pins ne $ports} {
      error "$lef: pins [llength $pins] of [llength $ports] ports, or of other names"
    }
    puts "$lef: [llength $pins] pins, [expr {[$die dx] / 1000.0}] um square"
  }

  netlist {
    source $::env(FLOW_DIR)/scripts/load.tcl
    read_db $odb

    # Stop unless the database writes the signed-off netlist, so that both views come from it.
    set plain $out/verilog/$design.check.v
    write_verilog $plain
    if {[catch {exec cmp -s $plain $::env(VIEWS_NETLIST)}]} {
      error "$::env(VIEWS_NETLIST) is not the netlist of $odb"
    }
    file rename -force $plain $out/verilog/$design.v
    write_verilog -include_pwr_gnd $out/verilog/$design.pg.v
  }

  model {
    # One corner a session, since with several corners loaded the fast view gets slow delays.
    set corner $::env(VIEWS_CORNER)
    load_corners [list $corner]

    # Read the functional constraints without their board driver, since write_timing_model
    # counts an input's driving cell into every arc of the model.
    rename ::set_driving_cell ::views_set_driving_cell
    proc ::set_driving_cell {args} {}
    read_mode $::env(VIEWS_FUNC_SDC)
    rename ::set_driving_cell {}
    rename ::views_set_driving_cell ::set_driving_cell

    # Drop the forwarded clock, since a clock on an output port gives that port an arc from
    # itself. The capture port's outputs get no arc either way, because the divided clocks that
    # launch them have no port in the model.
    delete_generated_clock [get_clocks cap_clk]
    write_timing_model -library_name ${design}_$corner -cell_name $design $out/lib/${design}_$corner.lib
  }

  sdc {
    # Write the mode's constraints as the timer holds them, with each port budget's reference
    # register named, so that they read without the sign-off helper. With every corner loaded,
    # the helper takes the register nearest the mean clock arrival at all of them; sign-off,
    # one corner a session, may take another register at each.
    set mode $::env(VIEWS_MODE)
    load_corners $::env(VIEWS_CORNERS)
    read_mode $::env(VIEWS_SDC)
    set sdc $out/sdc/${design}_$mode.sdc
    write_sdc -no_timestamp $sdc.part

    # head it with its source
    set file [open $sdc.part]
    set text [read $file]
    close $file
    set file [open $sdc w]
    puts $file "# $design, mode $mode: [file tail $::env(VIEWS_SDC)] as read on [file tail $odb]"
    puts $file "# at the corners $::env(VIEWS_CORNERS), written by write_sdc"
    puts -nonewline $file $text
    close $file
    file delete $sdc.part
  }

  default {
    error "unknown step $step"
  }
}
