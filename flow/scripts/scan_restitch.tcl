# Gomti-TCU: keep a synchronizer's first stage from launching a lockup latch
#
# The scan stitch of the placement stage orders each chain by location and ends it on the
# register of its cap_data pin, behind a lockup latch where the clock branch changes. Where the
# flop just before that latch is the first stage of a synchronizer, the stage drives the latch
# as well as its second stage, and sign-off's crossings check fails it: a first stage must feed
# one flip-flop of its own clock and nothing else (run 038, chain 6: u_can_rx[6].u_sync.stage1
# into lockup_latch_5, through the buffers of its long wire).
#
# Such a stage is swapped with the flop before it in the chain, on the same clock branch: the
# chain then runs from that flop's predecessor to the stage, from the stage to that flop, and
# from that flop to the latch. The flop drives the latch's buffers through a new buffer beside
# it, so that its own output net gains only a short branch; the stage's output keeps its second
# stage and takes that flop's scan data pin. The latch keeps its gate. The changed pins are
# routed by the ECO's routing step, and shift hold of the new stitches is repaired by the
# stage's shift step. The scan data pins do not count as loads for the crossings check (every
# first stage inside a chain drives the next flop's one).

# the net at a pin, by instance and pin name
proc restitch_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on [$inst getName]"
  }
  return [$iterm getNet]
}

# the flop that drives a net, through buffers; NULL where another cell drives it
proc restitch_driver {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[$inst findITerm SCD] ne "NULL"} {
      return $inst
    }
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# the first stage of a two-flop synchronizer (sync_2ff, reset_sync): a register named stage1
proc is_first_stage {inst} {
  return [regexp {/stage1\$_} [$inst getName]]
}

proc restitch_reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

proc restitch_first_stages {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set buffer_master [$db findMaster sg13g2_buf_2]
  set swapped 0
  foreach latch [$block getInsts] {
    if {![string match lockup_latch_* [$latch getName]] || [[$latch getMaster] getName] ne "sg13g2_dllrq_1"} {
      continue
    }
    # the pin on the launching flop's output net that leads to the latch, through buffers
    set entry [$latch findITerm D]
    set net [$entry getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        error "nothing drives [$latch getName]"
      }
      set cell [$driver getInst]
      if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} {
        break
      }
      set entry [$cell findITerm A]
      set net [$entry getNet]
    }
    set stage $cell
    if {[$stage findITerm SCD] eq "NULL"} {
      error "[$latch getName] is launched by [$stage getName], no scan flop"
    }
    if {![is_first_stage $stage]} {
      continue
    }
    set stage_output $net
    set before [restitch_driver [restitch_net $stage SCD]]
    if {$before eq "NULL" || [is_first_stage $before]} {
      error "[$latch getName]: no flop to swap with [$stage getName]"
    }
    if {[test_clock $before] ne [test_clock $stage]} {
      error "[$before getName] and [$stage getName] are on different clock branches"
    }
    set before_input [restitch_net $before SCD]
    set before_output [restitch_net $before Q]

    # predecessor -> stage -> flop before -> new buffer beside it -> the latch's buffers
    restitch_reconnect $stage SCD $before_input
    restitch_reconnect $before SCD $stage_output
    set name restitch_$swapped
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buf]
    lassign [$before getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $before_output
    set scan_net [odb::dbNet_create $block ${name}_scan]
    [$buffer findITerm X] connect $scan_net
    $entry disconnect
    $entry connect $scan_net
    puts "[$latch getName]: [$stage getName] swapped with [$before getName], which now launches the latch through ${name}_buf"
    incr swapped
  }
  puts "$swapped synchronizer first stages moved off a lockup latch"
  return $swapped
}
