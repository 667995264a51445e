# Gomti-TCU power grid

source $::env(FLOW_DIR)/scripts/load.tcl
read_db $build/2_floorplan.odb
read_checked_sdc $::env(SDC_FILE)

# core supply
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core_grid -voltage_domains CORE

# Join the core ring on both top metals to the pad ring's supply rails. TopMetal2 lines wider
# than 5 um must keep 5 um to their neighbours over runs of more than 50 um, so the ring spacing
# is 5 um and the TopMetal2 stripes of the two nets stay at least 5 um apart.
set ring_width $::env(RING_WIDTH_UM)
set ring_spacing $::env(RING_SPACING_UM)
set ring_offset $::env(RING_OFFSET_UM)
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
  -widths [list $ring_width $ring_width] -spacings [list $ring_spacing $ring_spacing] \
  -core_offsets [list $ring_offset $ring_offset] -connect_to_pads

# cell rails
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

# TopMetal1 north-south and TopMetal2 east-west over the whole core, VDD and VSS half a pitch
# apart
# No signal is routed above Metal5, so the TopMetal2 stripes are made wide to lower the drop at
# the core centre without costing a routing track.
set top1_width $::env(TOP1_WIDTH_UM)
set top1_pitch $::env(TOP1_PITCH_UM)
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top1_width -pitch $top1_pitch \
  -spacing [expr {$top1_pitch / 2.0 - $top1_width}] -offset [expr {$top1_pitch / 4.0}] \
  -extend_to_core_ring
set top2_width $::env(TOP2_WIDTH_UM)
set top2_pitch $::env(TOP2_PITCH_UM)
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $top2_width -pitch $top2_pitch \
  -spacing [expr {$top2_pitch / 2.0 - $top2_width}] -offset [expr {$top2_pitch / 4.0}] \
  -extend_to_core_ring

# via stacks from the top metals down to the rails
# Keep the stacks to the rails two cuts wide. A stack as wide as its stripe blocks 13 vertical
# Metal2 and Metal4 tracks at every rail of its net, which leaves a pin under the stripe only
# Metal3 to leave by, and in run 017 one such pin in a crowded spot stayed shorted to VSS. Two
# cuts block three tracks, and add about 0.3 mV of drop at the power-virus load.
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM straps
# The macros' supply pins VDD!, VDDARRAY! and VSS! run north-south on Metal4 over their whole
# height, and the core grid has no layer that reaches them, so Metal5 straps cross them and
# join TopMetal1.
define_pdn_grid -name sram_grid -macro -cells $::env(MACRO_NAMES) -voltage_domains CORE
set strap_width $::env(MACRO_STRAP_WIDTH_UM)
set strap_pitch $::env(MACRO_STRAP_PITCH_UM)
add_pdn_stripe -grid sram_grid -layer Metal5 -width $strap_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2.0 - $strap_width}] -offset [expr {$strap_pitch / 4.0}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# core supply pad straps
# The kit's supply pads carry their core rails 2 to 40 um inside the edge that faces the core,
# on TopMetal1, and on TopMetal2 too for VDD. pdngen's -connect_to_pads drops a strap wherever
# that TopMetal2 pin lies under it, and none of its vertical straps survives, so the VDD pads on
# the west and east and every supply pad on the north reached the ring only through the pad
# ring's rails. Each core supply pad is joined here by straps of its own, in place of the
# other net's straps that pdngen put over it: TopMetal2 where
# the other net's ring does not cross the way, else TopMetal1 under that ring. A
# strap is at most 30 um wide, beyond which the kit wants slits, and keeps 5 um from every
# other shape on its layer (TM2.bR).
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set strap_max [expr {round(30.0 * $dbu)}]
set strap_min [expr {round(5.0 * $dbu)}]
set strap_space [expr {round(5.0 * $dbu)}]
set strap_need [expr {round(20.0 * $dbu)}]
set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]
set cut [$tech findLayer TopVia2]

# Turn a master's point by an orientation.
proc orient_point {orient x y} {
  switch $orient {
    R0 { return [list $x $y] }
    R90 { return [list [expr {-$y}] $x] }
    R180 { return [list [expr {-$x}] [expr {-$y}]] }
    R270 { return [list $y [expr {-$x}]] }
    MX { return [list $x [expr {-$y}]] }
    MY { return [list [expr {-$x}] $y] }
    MXR90 { return [list $y $x] }
    MYR90 { return [list [expr {-$y}] [expr {-$x}]] }
  }
  error "unknown orientation $orient"
}

# Find a pin's rectangles on one layer in die coordinates.
proc pin_rects {inst pin_name layer} {
  set master [$inst getMaster]
  set bbox [$inst getBBox]
  set orient [$inst getOrient]
  lassign [orient_point $orient 0 0] ax ay
  lassign [orient_point $orient [$master getWidth] [$master getHeight]] bx by
  set dx [expr {[$bbox xMin] - min($ax, $bx)}]
  set dy [expr {[$bbox yMin] - min($ay, $by)}]
  set rects {}
  foreach mpin [[$master findMTerm $pin_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne $layer} {
        continue
      }
      lassign [orient_point $orient [$box xMin] [$box yMin]] ax ay
      lassign [orient_point $orient [$box xMax] [$box yMax]] bx by
      lappend rects [list [expr {min($ax, $bx) + $dx}] [expr {min($ay, $by) + $dy}] \
        [expr {max($ax, $bx) + $dx}] [expr {max($ay, $by) + $dy}]]
    }
  }
  return $rects
}

# Place an array of TopVia2 cuts that fills a rectangle with 1 um of enclosure, or the margin
# given.
proc via_array {swire rect {margin 1.0}} {
  global block dbu top1 top2 cut
  lassign $rect x0 y0 x1 y1
  set size [expr {round(0.9 * $dbu)}]
  set space [expr {round(1.06 * $dbu)}]
  set enclosure [expr {round($margin * $dbu)}]
  set columns [expr {($x1 - $x0 - 2 * $enclosure + $space) / ($size + $space)}]
  set rows [expr {($y1 - $y0 - 2 * $enclosure + $space) / ($size + $space)}]
  if {$columns < 1 || $rows < 1} {
    error "no room for a TopVia2 cut in $rect"
  }
  set name "top_via2_${columns}x${rows}"
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block $name]
    set params [odb::dbViaParams]
    $params setBottomLayer $top1
    $params setCutLayer $cut
    $params setTopLayer $top2
    $params setXCutSize $size
    $params setYCutSize $size
    $params setXCutSpacing $space
    $params setYCutSpacing $space
    foreach side {XBottom YBottom XTop YTop} {
      $params set${side}Enclosure [expr {round(0.5 * $dbu)}]
    }
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    $via setViaParams $params
  }
  odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
}

set core [$block getCoreArea]
set strap_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  switch $master {
    sg13g2_IOPadVdd { set net_name VDD; set pin_name vdd }
    sg13g2_IOPadVss { set net_name VSS; set pin_name vss }
    default { continue }
  }
  set net [$block findNet $net_name]
  set pad [$inst getBBox]

  # Find the side, with the strap's axis: along runs from the pad to the core, across along the
  # pad's edge.
  if {[$pad xMax] <= [$core xMin]} {
    set side west; set along 0
  } elseif {[$pad xMin] >= [$core xMax]} {
    set side east; set along 0
  } elseif {[$pad yMax] <= [$core yMin]} {
    set side south; set along 1
  } else {
    set side north; set along 1
  }
  set across [expr {1 - $along}]
  set pad_box [list [$pad xMin] [$pad yMin] [$pad xMax] [$pad yMax]]

  # Find the net's ring side that faces the pad.
  set ring {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING"} {
        continue
      }
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set length [expr {[lindex $rect [expr {2 + $across}]] - [lindex $rect $across]}]
      set thickness [expr {[lindex $rect [expr {2 + $along}]] - [lindex $rect $along]}]
      if {$length < $thickness} {
        continue
      }
      set position [lindex $rect $along]
      if {$ring eq "" || ($side in {west south} && $position < [lindex $ring 1 $along])
          || ($side in {east north} && $position > [lindex $ring 1 $along])} {
        set ring [list [$box getTechLayer] $rect]
      }
    }
  }
  lassign $ring ring_layer ring_rect

  # Run from the pad to the ring's inner edge.
  if {$side in {west south}} {
    set ring_far [lindex $ring_rect [expr {2 + $along}]]
    set pad_edge [lindex $pad_box [expr {2 + $along}]]
  } else {
    set ring_far [lindex $ring_rect $along]
    set pad_edge [lindex $pad_box $along]
  }

  # Take TopMetal2 unless the other net's ring crosses the way on it.
  set low [expr {min($ring_far, $pad_edge)}]
  set high [expr {max($ring_far, $pad_edge)}]
  set strap_layer $top2
  foreach other [$block getNets] {
    if {$other eq $net || ![$other isSpecial]} {
      continue
    }
    foreach swire [$other getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getWireShapeType] eq "RING" && [$box getTechLayer] eq $top2} {
          set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          if {[lindex $rect $along] < $high && [lindex $rect [expr {2 + $along}]] > $low
              && [lindex $rect $across] < [lindex $pad_box [expr {2 + $across}]]
              && [lindex $rect [expr {2 + $across}]] > [lindex $pad_box $across]} {
            set strap_layer $top1
          }
        }
      }
    }
  }

  # Land on the pad's rail on the strap's layer, else on TopMetal1 through cuts; the rail is the
  # pin rectangle within 60 um of the core edge.
  set landing {}
  foreach layer [list $strap_layer $top1] {
    foreach rect [pin_rects $inst $pin_name $layer] {
      set near [expr {$side in {west south} ? $pad_edge - [lindex $rect [expr {2 + $along}]]
        : [lindex $rect $along] - $pad_edge}]
      if {$near < round(60.0 * $dbu)} {
        set landing [list $layer $rect]
        break
      }
    }
    if {$landing ne ""} {
      break
    }
  }
  if {$landing eq ""} {
    error "[$inst getName]: no $pin_name rail near the core edge"
  }
  lassign $landing landing_layer landing_rect
  if {$side in {west south}} {
    set start [lindex $landing_rect $along]
  } else {
    set start [lindex $landing_rect [expr {2 + $along}]]
  }
  set feed [expr {([lindex $landing_rect $along] + [lindex $landing_rect [expr {2 + $along}]]) / 2}]
  set along_low [expr {min($start, $ring_far)}]
  set along_high [expr {max($start, $ring_far)}]

  # Remove pdngen's straps of the other net from this pad, with their cuts and the patches of
  # their via stacks, to make room.
  set removed {}
  foreach other [$block getNets] {
    if {$other eq $net || ![$other isSpecial]} {
      continue
    }
    foreach swire [$other getSWires] {
      set straps {}
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} {
          continue
        }
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[lindex $rect $across] >= [lindex $pad_box $across]
            && [lindex $rect [expr {2 + $across}]] <= [lindex $pad_box [expr {2 + $across}]]
            && [lindex $rect $along] < [lindex $pad_box [expr {2 + $along}]]
            && [lindex $rect [expr {2 + $along}]] > [lindex $pad_box $along]} {
          lappend straps $rect
          lappend removed $box
        }
      }
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getWireShapeType] ne "DRCFILL"} {
          continue
        }
        foreach rect $straps {
          lassign $rect x0 y0 x1 y1
          if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
            lappend removed $box
            break
          }
        }
      }
    }
  }
  foreach box $removed {
    odb::dbSBox_destroy $box
  }

  set width_total 0

  # Free stretches across the landing, 5 um inside the pad and 5 um from every other shape on
  # the strap's layer but the ring.
  set free [list [list [expr {max([lindex $landing_rect $across], [lindex $pad_box $across] + $strap_space)}] \
    [expr {min([lindex $landing_rect [expr {2 + $across}]], [lindex $pad_box [expr {2 + $across}]] - $strap_space)}]]]
  foreach other [$block getNets] {
    if {![$other isSpecial]} {
      continue
    }
    foreach swire [$other getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $strap_layer} {
          continue
        }
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$rect eq $ring_rect || [lindex $rect $along] >= $along_high
            || [lindex $rect [expr {2 + $along}]] <= $along_low} {
          continue
        }
        # count pdngen's own straps from this pad to the ring
        if {$other eq $net && [lindex $rect $along] <= $along_low && [lindex $rect [expr {2 + $along}]] >= $along_high
            && [lindex $rect $across] >= [lindex $pad_box $across]
            && [lindex $rect [expr {2 + $across}]] <= [lindex $pad_box [expr {2 + $across}]]} {
          incr width_total [expr {[lindex $rect [expr {2 + $across}]] - [lindex $rect $across]}]
        }
        set cut_low [expr {[lindex $rect $across] - $strap_space}]
        set cut_high [expr {[lindex $rect [expr {2 + $across}]] + $strap_space}]
        set kept {}
        foreach stretch $free {
          lassign $stretch a b
          if {$cut_high <= $a || $cut_low >= $b} {
            lappend kept $stretch
            continue
          }
          if {$cut_low > $a} {
            lappend kept [list $a $cut_low]
          }
          if {$cut_high < $b} {
            lappend kept [list $cut_high $b]
          }
        }
        set free $kept
      }
    }
  }

  # Split each stretch into straps of at most 30 um, 5 um apart.
  set swire [odb::dbSWire_create $net ROUTED]
  foreach stretch $free {
    lassign $stretch a b
    set count [expr {int(ceil(double($b - $a + $strap_space) / ($strap_max + $strap_space)))}]
    if {$count < 1} {
      continue
    }
    set width [expr {($b - $a - ($count - 1) * $strap_space) / $count}]
    if {$width < $strap_min} {
      continue
    }
    for {set index 0} {$index < $count} {incr index} {
      set low [expr {$a + $index * ($width + $strap_space)}]
      set strap [lrepeat 4 0]
      lset strap $across $low
      lset strap [expr {2 + $across}] [expr {$low + $width}]
      lset strap $along $along_low
      lset strap [expr {2 + $along}] $along_high
      odb::dbSBox_create $swire $strap_layer {*}$strap STRIPE

      # cuts where the strap meets the ring or the rail on the other top metal
      foreach {layer rect} [list $ring_layer $ring_rect $landing_layer $landing_rect] {
        if {$layer ne $strap_layer} {
          set overlap $strap
          lset overlap $along [lindex $rect $along]
          lset overlap [expr {2 + $along}] [lindex $rect [expr {2 + $along}]]
          via_array $swire $overlap
        }
      }
      incr width_total $width
      incr strap_count
      set point [lrepeat 2 0]
      lset point $across [expr {$low + $width / 2}]
      lset point $along $feed
      puts [format "pad strap %s %s on %s, %.2f um wide, %.2f um long, pad end at %.3f %.3f" \
        [$inst getName] $net_name [$strap_layer getName] [expr {double($width) / $dbu}] \
        [expr {double($along_high - $along_low) / $dbu}] \
        [expr {double([lindex $point 0]) / $dbu}] [expr {double([lindex $point 1]) / $dbu}]]
    }
  }
  if {$width_total < $strap_need} {
    error "[$inst getName]: only [expr {double($width_total) / $dbu}] um of strap to the $net_name ring"
  }
  puts [format "%s joins the %s ring over %.2f um of strap" [$inst getName] $net_name [expr {double($width_total) / $dbu}]]
}
puts "$strap_count pad straps"

# TopMetal2 stripe ends at the west and east ring
# pdngen carries only some TopMetal2 stripes on to the west and east ring sides (8 of the 34 of
# VDD in run 017) and stops the others at the outermost TopMetal1 stripes, so the pads there
# fed the core mostly through the north and south ring. Each stripe left short is carried on
# to its ring side and joined to it by a via array, where it keeps 5 um from the other net's
# TopMetal2 and from any TopMetal2 that it does not touch.
set extension_count 0
set top2_rects {}
set top2_vias {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top2} {
        lappend top2_rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]]
      } elseif {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {$via ne "NULL" && [$via getTopLayer] eq $top2} {
          lappend top2_vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]]
        }
      }
    }
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set sides {}
  set stripes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box getWireShapeType] eq "RING" && [$box getTechLayer] eq $top1} {
        lappend sides $rect
      } elseif {[$box getWireShapeType] eq "STRIPE" && [$box getTechLayer] eq $top2
                && [$box xMin] > [$core xMin] && [$box xMax] < [$core xMax]
                && [$box xMax] - [$box xMin] > ([$core xMax] - [$core xMin]) / 2} {
        lappend stripes $rect
      }
    }
  }
  if {[llength $sides] != 2} {
    error "$net_name: [llength $sides] TopMetal1 ring sides"
  }
  set sides [lsort -integer -index 0 $sides]
  set swire [odb::dbSWire_create $net ROUTED]

  foreach stripe $stripes {
    lassign $stripe x0 y0 x1 y1
    foreach side $sides end {west east} {
      lassign $side ring_x0 ring_y0 ring_x1 ring_y1
      if {$end eq "west"} {
        set piece [list $ring_x0 $y0 $x0 $y1]
      } else {
        set piece [list $x1 $y0 $ring_x1 $y1]
      }
      lassign $piece px0 py0 px1 py1

      # Skip the end if another TopMetal2 shape lies within 5 um of the piece, unless it is of
      # the same net and overlaps the piece.
      set clear 1
      foreach rect $top2_rects {
        lassign $rect bx0 by0 bx1 by1 owner
        if {$owner eq $net_name && $bx0 <= $px1 && $bx1 >= $px0 && $by0 <= $py1 && $by1 >= $py0} {
          continue
        }
        if {$bx0 < $px1 + $strap_space && $bx1 > $px0 - $strap_space
            && $by0 < $py1 + $strap_space && $by1 > $py0 - $strap_space} {
          set clear 0
          break
        }
      }
      if {!$clear} {
        continue
      }
      odb::dbSBox_create $swire $top2 {*}$piece STRIPE
      # Where pdngen already joins a TopMetal2 shape of the net to this ring side with cuts of
      # its own, the piece overlaps that shape and needs none: a second array offset over the
      # first broke the TopVia2 width and spacing rules at 1,364 cuts (TV2.a, TV2.b, run 027).
      set joined 0
      foreach via_box $top2_vias {
        lassign $via_box vx0 vy0 vx1 vy1 owner
        if {$owner eq $net_name && $vx0 < $ring_x1 && $vx1 > $ring_x0 && $vy0 < $y1 && $vy1 > $y0} {
          set joined 1
          break
        }
      }
      if {!$joined} {
        via_array $swire [list $ring_x0 $y0 $ring_x1 $y1] 0.5
      }
      incr extension_count
      puts [format "stripe end %s %s at y %.2f um, %.2f um long" $net_name $end \
        [expr {double($y0) / $dbu}] [expr {double($px1 - $px0) / $dbu}]]
    }
  }
}
puts "$extension_count TopMetal2 stripe ends carried to the ring"

# check the grid
global_connect
check_supplies pdn
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/3_pdn.odb
