# Gomti-TCU antenna diodes at the SRAM macros' pins
#
# The abstract of a hardened block carries its pins' antenna figures, but not where its own
# gates and drivers join its wire, and check_antennas and sign-off's antenna check pass nets
# that break the rule once the metal and gates inside the macro are counted (the kit's antenna
# deck, made stricter so that a driver or diode counts only from the metal that joins it:
# own check antenna-strict). An SRAM input's own wire takes up to 41% of the limit of 200 before
# any route is added, and repair_antennas left such nets at any ratio margin tried. So every
# input pin of each macro gets a diode of its own beside it, and every gate that a macro output
# drives gets one beside that gate.
#
# - Placement (reserve_macro_diodes) reserves each input pin's diode on the nearest free sites
#   of the rows just outside the macro's halo, before global placement, so that the placer keeps
#   the place; the diode is joined to the pin's net once placement's repairs are done, and a clock
#   pin's only after the clock tree.
# - Routing, before global routing, and each ECO repair step after its own changes call
#   place_macro_diodes: an input pin's own diode is joined to the pin's net as it now is (a
#   buffer at a pin makes a new net), and each gate on a macro output's net that has no diode on
#   that net within DIODE_RADIUS_UM gets a new one, each diode serving one gate. The caller
#   legalizes the new diodes.

# the reserved diode of a macro input pin
proc macro_pin_diode_name {iterm} {
  return macro_diode_[string map {/ _ [ _ ] _} [[$iterm getInst] getName]_[[$iterm getMTerm] getName]]
}

proc is_macro_clock_pin {iterm} {
  return [string match *CLK [[$iterm getMTerm] getName]]
}

# signal input pins of the macros, each with the place of its diode: just outside the halo,
# across the nearest macro edge, in database units
proc macro_input_targets {block} {
  set targets {}
  set halo [expr {int(($::env(MACRO_HALO_UM) + 2.0) * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "no place for [$iterm getName /]"
      }
      set edges [list \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $halo}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $halo}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $halo}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $halo}]]]
      lassign [lindex [lsort -integer -index 0 $edges] 0] - dx dy
      lappend targets [list $iterm $dx $dy]
    }
  }
  return $targets
}

# Before global placement: a diode for each macro input pin, unjoined, on the free sites nearest
# its place, and FIRM, so that placement and legalization leave it where it is.
proc reserve_macro_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    error "no sg13g2_antennanp master"
  }
  set width [$master getWidth]
  # free sites of each row, as a list of taken site spans per row
  set rows {}
  foreach row [$block getRows] {
    set site [[$row getSite] getWidth]
    lassign [$row getOrigin] x0 y0
    lappend rows [list $row $x0 $y0 $site [$row getSiteCount] [expr {int(ceil(double($width) / $site))}]]
  }
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} {
      continue
    }
    set box [$inst getBBox]
    foreach entry $rows {
      lassign $entry row x0 y0 site count
      if {[$box yMin] <= $y0 && [$box yMax] > $y0} {
        set first [expr {int(floor(double([$box xMin] - $x0) / $site))}]
        set last [expr {int(ceil(double([$box xMax] - $x0) / $site)) - 1}]
        if {$last >= 0 && $first < $count} {
          dict lappend taken $row [list $first $last]
        }
      }
    }
  }
  set reach [expr {30 * [$block getDbUnitsPerMicron]}]
  set count 0
  set far 0
  foreach target [macro_input_targets $block] {
    lassign $target iterm x y
    set best ""
    set best_distance ""
    foreach entry $rows {
      lassign $entry row x0 y0 site sites need
      set dy [expr {abs($y0 - $y)}]
      if {$dy > $reach || $x < $x0 - $reach || $x > $x0 + $sites * $site + $reach} {
        continue
      }
      set spans [expr {[dict exists $taken $row] ? [dict get $taken $row] : {}}]
      # the nearest free span of the diode's width, searched outward from the target's site
      set want [expr {int(round(double($x - $x0 - $width / 2) / $site))}]
      for {set step 0} {$step < 2 * $sites} {incr step} {
        set start [expr {$want + (($step % 2) ? -($step + 1) / 2 : $step / 2)}]
        if {$start < 0 || $start + $need > $sites} {
          if {abs($start - $want) > $sites} {
            break
          }
          continue
        }
        set distance [expr {$dy + abs($start - $want) * $site}]
        if {$best_distance ne "" && $distance >= $best_distance} {
          break
        }
        set free 1
        foreach span $spans {
          if {[lindex $span 0] < $start + $need && [lindex $span 1] >= $start} {
            set free 0
            break
          }
        }
        if {$free} {
          set best [list $row $x0 $y0 $site $start $need]
          set best_distance $distance
          break
        }
      }
    }
    if {$best eq ""} {
      error "no free site within 30 um for the diode of [$iterm getName /]"
    }
    lassign $best row x0 y0 site start need
    dict lappend taken $row [list $start [expr {$start + $need - 1}]]
    set diode [odb::dbInst_create $block $master [macro_pin_diode_name $iterm]]
    $diode setOrient [$row getOrient]
    $diode setLocation [expr {$x0 + $start * $site}] $y0
    $diode setPlacementStatus FIRM
    incr count
    if {$best_distance > 15 * [$block getDbUnitsPerMicron]} {
      incr far
    }
  }
  puts "macro diodes: $count reserved beside the macros' input pins, $far more than 15 um from their place"
}

# After placement's repairs: each reserved diode joins its pin's net (clock pins after the
# tree), and all are placed as usual cells.
proc join_reserved_diodes {} {
  set block [ord::get_db_block]
  set joined 0
  foreach target [macro_input_targets $block] {
    set iterm [lindex $target 0]
    set diode [$block findInst [macro_pin_diode_name $iterm]]
    if {$diode eq "NULL"} {
      error "no reserved diode for [$iterm getName /]"
    }
    $diode setPlacementStatus PLACED
    if {[is_macro_clock_pin $iterm] || [$iterm getNet] eq "NULL"} {
      continue
    }
    [$diode findITerm A] connect [$iterm getNet]
    incr joined
  }
  puts "macro diodes: $joined reserved diodes joined to their pins' nets"
}

proc place_macro_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    error "no sg13g2_antennanp master"
  }
  set new {}

  # each input pin's own diode, on the pin's net as it now is, or a new one at its place
  set rejoined 0
  set inputs 0
  foreach target [macro_input_targets $block] {
    lassign $target iterm x y
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    incr inputs
    set name [macro_pin_diode_name $iterm]
    set diode [$block findInst $name]
    if {$diode eq "NULL"} {
      set diode [odb::dbInst_create $block $master $name]
      $diode setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $diode setPlacementStatus PLACED
      lappend new $diode
    }
    set pin [$diode findITerm A]
    if {[$pin getNet] ne $net} {
      if {[$pin getNet] ne "NULL"} {
        $pin disconnect
      }
      $pin connect $net
      incr rejoined
    }
  }

  # each gate on a macro output's net, served by the nearest unserved diode on that net within
  # the radius
  set radius [expr {int($::env(DIODE_RADIUS_UM) * [$block getDbUnitsPerMicron])}]
  set gates 0
  set served 0
  set index 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [[$iterm getMTerm] getIoType] ne "OUTPUT"} {
        continue
      }
      set free {}
      set loads {}
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        if {[[$load_inst getMaster] getName] eq "sg13g2_antennanp"} {
          lappend free $load_inst
        } elseif {$load ne $iterm && [[$load getMTerm] getIoType] eq "INPUT" && ![[$load_inst getMaster] isBlock]} {
          lappend loads $load_inst
        }
      }
      foreach load_inst $loads {
        incr gates
        set box [$load_inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        set best_distance $radius
        foreach diode $free {
          set dbox [$diode getBBox]
          set distance [expr {abs(([$dbox xMin] + [$dbox xMax]) / 2 - $x) + abs(([$dbox yMin] + [$dbox yMax]) / 2 - $y)}]
          if {$distance <= $best_distance} {
            set best $diode
            set best_distance $distance
          }
        }
        if {$best ne ""} {
          set free [lsearch -all -inline -not -exact $free $best]
          incr served
          continue
        }
        while {[$block findInst macro_load_diode_$index] ne "NULL"} {
          incr index
        }
        set diode [odb::dbInst_create $block $master macro_load_diode_$index]
        $diode setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        lappend new $diode
      }
    }
  }
  puts "macro diodes: $inputs input pins, [expr {[llength $new] - ($gates - $served)}] new and\
    $rejoined joined again; $gates gates on macro outputs, $served served, [expr {$gates - $served}] new"
  return $new
}

# Take each macro input pin's own diode off its net, for a repair_design that follows: the
# Liberty's fan-out limit of 8 counts a diode as a load, so a net of five BIST data pins and
# their five diodes reads as fan-out 10, and each ECO step split it again behind a new
# sg13g2_buf_1, whose diodes place_macro_diodes then joined back (six such nets, six buffers a
# step, in run 039). Sign-off counts a diode as capacitance and not as fanout. The diodes are
# joined again by place_macro_diodes after the repair; each adds about 1.1 fF.
proc detach_macro_pin_diodes {} {
  set block [ord::get_db_block]
  set detached 0
  foreach inst [$block getInsts] {
    if {![string match macro_diode_* [$inst getName]]} {
      continue
    }
    set pin [$inst findITerm A]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
      incr detached
    }
  }
  puts "macro diodes: $detached input pin diodes taken off their nets for the repair"
  return $detached
}

# Legalize the new diodes with every other placed cell locked, so that the placement that timing
# was repaired on stays as it is.
proc legalize_diodes {diodes} {
  if {![llength $diodes]} {
    return
  }
  set new {}
  foreach diode $diodes {
    dict set new [$diode getName] 1
  }
  set start {}
  foreach diode $diodes {
    lappend start [$diode getLocation]
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set moves {}
  foreach diode $diodes from $start {
    lassign [$diode getLocation] x y
    lappend moves [expr {(abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  }
  set moves [lsort -real $moves]
  puts [format "macro diodes: %d legalized, moved %.1f um at the median, %.1f um at most" [llength $moves] \
    [lindex $moves [expr {[llength $moves] / 2}]] [lindex $moves end]]
}
