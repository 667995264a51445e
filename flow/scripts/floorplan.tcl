# Gomti-TCU floorplan, pad ring and macros

source $::env(FLOW_DIR)/scripts/load.tcl

# netlist and constraints
read_verilog $build/1_synth.v
link_design $::env(DESIGN_NAME)
read_checked_sdc $::env(SDC_FILE)
check_constraints floorplan
set block [ord::get_db_block]

# Keep the pads and the kit cells that the RTL names, which remove_buffers would otherwise take
# for ABC's buffers.
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_IOPad* $master] || [string match *u_clk_cap*_buf $name]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "kept $kept pad and clock cells"

# remove ABC's buffers
proc count_logic {block} {
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} {
      continue
    }
    incr count
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
  }
  return [list $count $area]
}
lassign [count_logic $block] synth_cells synth_area
remove_buffers
lassign [count_logic $block] logic_cells logic_area
puts [format "synthesized cells %d (%.0f um2), without ABC buffers %d (%.0f um2)" \
  $synth_cells $synth_area $logic_cells $logic_area]

# Release them again, since the pad ring is joined by abutment below.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# Replace every flop by its scan twin here, ahead of the pad ring and the power grid, since
# scan_replace stops on this kit once supplies are joined.
set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace

# Drive every scan enable from the scan_en pad. The scan inputs are chained after placement.
set scan_enable [[pad_of scan_en] findITerm p2c]
set scan_enable_net [$scan_enable getNet]
set scan_flops 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && [$enable getNet] eq "NULL"} {
    $enable connect $scan_enable_net
    incr scan_flops
  }
}
puts "$scan_flops scan flops enabled from scan_en"

# macros by master
set filter_master RM_IHPSG13_1P_256x64_c2_bm_bist
set ring_master RM_IHPSG13_1P_512x64_c2_bm_bist
set capture_master RM_IHPSG13_2P_512x32_c2_bm_bist
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
  }
}
proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
}
lassign [macro_size $filter_master] filter_width filter_height
lassign [macro_size $ring_master] ring_width ring_height
lassign [macro_size $capture_master] capture_width capture_height

# core for the starting utilization
set utilization $::env(CORE_UTILIZATION)
set utilization_side [expr {sqrt(($logic_area + $macro_area) / $utilization)}]

# Find the side that the macro plan needs: two ring columns with a 300 um centre channel, and
# in height the south band, the capture RAMs, three ring rows and the filter RAM with four
# logic bands of at least 150 um.
set south_band $::env(SOUTH_BAND_UM)
set macro_width [expr {2 * $ring_width + 300.0}]
set macro_height [expr {$south_band + $capture_height + 3 * $ring_height + $filter_height + 4 * 150.0}]
set macro_side [expr {max($macro_width, $macro_height)}]

# Round the side up to whole rows and sites (3.78 um by 0.48 um).
set step 30.24
set core_side [expr {$step * ceil(max($utilization_side, $macro_side) / $step)}]

# From the RTL freeze on, the core side is fixed at the one that the 52% starting utilization
# gave the frozen RTL; the utilization above only reports how the netlist fills it.
if {[info exists ::env(FROZEN_CORE_SIDE_UM)] && $::env(FROZEN_CORE_SIDE_UM) ne ""} {
  if {abs($core_side - $::env(FROZEN_CORE_SIDE_UM)) > 0.001} {
    puts [format "the netlist alone would give a core of %.2f um; the frozen core of %s um holds" \
      $core_side $::env(FROZEN_CORE_SIDE_UM)]
  }
  set core_side $::env(FROZEN_CORE_SIDE_UM)
  if {$core_side < $macro_side} {
    error "the macro plan needs $macro_side um, more than the frozen core of $core_side um"
  }
}

# die from the pad ring, with the core's corner on the row and site grid
set ring_margin [expr {$::env(SEAL_AND_BONDPAD_UM) + $::env(IO_CELL_UM) + $::env(CORE_RING_SPACE_UM)}]
set core_x0 [expr {0.48 * ceil($ring_margin / 0.48)}]
set core_y0 [expr {3.78 * ceil($ring_margin / 3.78)}]
set core_x1 [expr {$core_x0 + $core_side}]
set core_y1 [expr {$core_y0 + $core_side}]
set die_side [expr {ceil(max($core_x1, $core_y1) + $ring_margin)}]
puts [format "cells %.0f um2 and macros %.0f um2 at %.0f%% need a core of %.1f um" \
  $logic_area $macro_area [expr {100 * $utilization}] $utilization_side]
puts [format "the macro plan needs %.1f um wide and %.1f um high" $macro_width $macro_height]
puts [format "core %.2f um square at %.0f um from the die edge (%s um seal and bond pad, %s um I/O cell, %s um core ring)" \
  $core_side $ring_margin $::env(SEAL_AND_BONDPAD_UM) $::env(IO_CELL_UM) $::env(CORE_RING_SPACE_UM)]
puts [format "die %.0f um square, utilization %.1f%%" $die_side \
  [expr {100 * ($logic_area + $macro_area) / ($core_side * $core_side)}]]
initialize_floorplan -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site CoreSite

# take the core as snapped to rows
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / 1000.0}]
set core_y0 [expr {[$core yMin] / 1000.0}]
set core_x1 [expr {[$core xMax] / 1000.0}]
set core_y1 [expr {[$core yMax] / 1000.0}]
set core_side [expr {$core_y1 - $core_y0}]

# tracks
# Put every signal layer on the cells' grid of 0.48 um across and 0.42 um up, which the
# platform's own pitches miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# supply nets of pads, cells and macros
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

# pad sites
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_CELL_UM)
make_fake_io_site -name IOLibCSite -width $::env(IO_CELL_UM) -height $::env(IO_CELL_UM)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $::env(SEAL_AND_BONDPAD_UM)

# Name signal pads by their pins and supply pads by their instances.
proc place_row {row names} {
  place_pads -row $row {*}[lmap name $names { [pad_of $name] getName }]
}

# Place the south row in the previous part's order, west to east, so the host board stays.
set south {
  cap_data[0] cap_data[1] cap_data[2] cap_data[3] cap_data[4] cap_data[5] cap_data[6] cap_data[7]
  cap_valid u_pad_iovdd_s clk u_pad_iovss_s cap_clk cap_last
  cap_data[8] cap_data[9] cap_data[10] cap_data[11] cap_data[12] cap_data[13] cap_data[14] cap_data[15]
}
place_row IO_SOUTH $south

# Place the west and east rows south to north, I/O supply first and the core supply pairs next,
# so the south region, which has no pad of its own, is fed from the nearest pads.
set west {
  u_pad_iovdd_w u_pad_iovss_w u_pad_vdd_w0 u_pad_vss_w0 can_rx[0] can_rx[1]
  u_pad_vdd_w1 u_pad_vss_w1 can_rx[2] can_rx[3]
  fr_rxd_a fr_rxd_b trig_in stop_in sync_in scan_en
}
place_row IO_WEST $west
set east {
  u_pad_iovdd_e u_pad_iovss_e u_pad_vdd_e0 u_pad_vss_e0 can_rx[4] can_rx[5]
  u_pad_vdd_e1 u_pad_vss_e1 can_rx[6] can_rx[7]
  spi_sclk spi_cs_n spi_mosi spi_miso trig_out test_mode
}
place_row IO_EAST $east

# Place the north row west to east, reset and RMII between the core supply pairs.
set north {
  u_pad_vdd_n0 u_pad_vss_n0 rst_n eth0_crs_dv eth0_rxd[0] eth0_rxd[1] eth0_rx_er rmii_ref_clk
  eth1_crs_dv eth1_rxd[0] eth1_rxd[1] eth1_rx_er u_pad_vdd_n1 u_pad_vss_n1
}
place_row IO_NORTH $north

# corners, fillers and bond pads
set pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pads $inst
  }
}
place_corners sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000
  sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 [lmap pad $pads { $pad getName }] -offset [list 5.0 -70.0]
remove_io_rows

# check that every pad is placed
set pad_count 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    if {![$inst isPlaced]} {
      error "pad [$inst getName] is not placed"
    }
    incr pad_count
  }
}
puts "$pad_count pads placed"

# Find each macro's place from its instance name: the ring number, or the capture half.
proc macro_role {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {(\d+)[^0-9]*$} $name -> number]} {
    set number 0
  }
  switch $master {
    RM_IHPSG13_1P_256x64_c2_bm_bist { return filter }
    RM_IHPSG13_1P_512x64_c2_bm_bist { return ring$number }
    RM_IHPSG13_2P_512x32_c2_bm_bist { return capture$number }
  }
  error "unknown macro $name ($master)"
}

# Split the height left by the macros into four equal logic bands: below each ring row, the
# lowest one being the merge band above the capture RAMs, and the stamp and filter band at the
# north.
set band [expr {($core_side - $south_band - $capture_height - 3 * $ring_height - $filter_height) / 4.0}]
puts [format "logic bands %.1f um" $band]

# Place rings 0, 1, 4 west and 2, 3, 5 east, south to north, flush with the core's side edges
# with their pins facing south to the band below. Capture RAMs sit side by side above the south
# band with their pins facing north to the merge band, and the filter RAM flush with the north
# edge, pins facing south.
set ring_rows {ring0 0 ring1 1 ring4 2 ring2 0 ring3 1 ring5 2}
set centre [expr {($core_x0 + $core_x1) / 2.0}]
set capture_gap $::env(CAPTURE_GAP_UM)
set placed {}
foreach inst $macros {
  set role [macro_role $inst]
  switch -glob $role {
    ring* {
      set row [dict get $ring_rows $role]
      set y [expr {$core_y0 + $south_band + $capture_height + $band + $row * ($ring_height + $band)}]
      if {$role in {ring0 ring1 ring4}} {
        set x $core_x0
      } else {
        set x [expr {$core_x1 - $ring_width}]
      }
      set orient R0
    }
    capture0 {
      set x [expr {$centre - $capture_gap / 2.0 - $capture_width}]
      set y [expr {$core_y0 + $south_band}]
      set orient MX
    }
    capture1 {
      set x [expr {$centre + $capture_gap / 2.0}]
      set y [expr {$core_y0 + $south_band}]
      set orient MX
    }
    filter {
      set x [expr {$centre - $filter_width / 2.0}]
      set y [expr {$core_y1 - $filter_height}]
      set orient R0
    }
  }

  # snap to sites and rows
  set x [expr {$core_x0 + 0.48 * round(($x - $core_x0) / 0.48)}]
  set y [expr {$core_y0 + 3.78 * round(($y - $core_y0) / 3.78)}]
  if {$x + $ring_width > $core_x1 + 0.01 && $role in {ring2 ring3 ring5}} {
    set x [expr {$x - 0.48}]
  }
  if {$role eq "filter" && $y + $filter_height > $core_y1 + 0.01} {
    set y [expr {$y - 3.78}]
  }
  if {$role in $placed} {
    error "two macros take the place of $role"
  }
  lappend placed $role
  $inst setOrient $orient
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus FIRM
  puts [format "%-8s %-40s at %8.2f %8.2f %s" $role [$inst getName] $x $y $orient]
}
if {[llength $placed] != 9} {
  error "expected nine macros, placed [llength $placed]"
}

# Keep cells out of a halo round each macro.
set halo $::env(MACRO_HALO_UM)
cut_rows -halo_width_x $halo -halo_width_y $halo

# join supplies of the pad ring
global_connect
check_supplies floorplan

# routing layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

write_db $build/2_floorplan.odb
