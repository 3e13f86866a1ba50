# Repair of the tree builder's nets, sourced by the clock stage after the
# builder and before the balance. Read on the placed trees of the designed
# distribution: 124 nets that drive buffers also carried 968 register clock
# pins, which then saw the slew and the early arrival of an upper level (the
# spill FIFO read pointer at 134 ps of slew at TT); and nets of up to 22
# buffers or 10 registers spanned up to 110 um, such as the list manager's
# level-2 net whose routed wire gave its leaf buffers 0.38 ns of input slew.
#
# 1. A register on a net that also drives buffers moves to the leaf net
#    below the nearest of those buffers, so that registers hang on leaves
#    only.
# 2. A net that drives more than clock_split_buffers buffers or
#    clock_split_registers registers, or whose register loads span more
#    than clock_split_span (half perimeter), is cut along its longer side
#    into groups, each behind a buffer of its own at the group's centre. Every load of the net gains the same level, so
#    the net stays balanced within itself; the balance that follows sets the
#    gates and taps on the new arrivals.

source flow/clock_procs.tcl

set clock_split_span 40.0
set clock_split_buffers 8
set clock_split_registers 32
set clock_split_buffer BUFx12f_ASAP7_75t_SL

proc clock_load_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_register_load {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

# The builder's nets: those driven by its buffers
proc builder_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_* [$inst getName]] && ![string match clkbuf_macro_* [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL"} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# 1. Registers off the upper levels
set moved_registers 0
set mixed_nets 0
foreach net [builder_nets] {
  set buffers {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[is_clock_buffer [$iterm getInst]]} {
      # The builder's dummy loads drive nothing
      if {[[[$iterm getInst] findITerm Y] getNet] ne "NULL"} {
        lappend buffers [$iterm getInst]
      }
    } elseif {[is_register_load $iterm]} {
      lappend registers $iterm
    }
  }
  if {![llength $buffers] || ![llength $registers]} {
    continue
  }
  incr mixed_nets
  foreach iterm $registers {
    lassign [clock_load_centre $iterm] x y
    # Down the nearest buffer at each level until a net that drives no
    # buffer
    set candidates $buffers
    set leaf "NULL"
    for {set depth 0} {$depth < 8 && [llength $candidates]} {incr depth} {
      set best ""
      set best_distance 0
      foreach buffer $candidates {
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $buffer
          set best_distance $distance
        }
      }
      set leaf [[$best findITerm Y] getNet]
      set candidates {}
      foreach load [$leaf getITerms] {
        if {[$load isInputSignal] && [is_clock_buffer [$load getInst]] &&
            [[[$load getInst] findITerm Y] getNet] ne "NULL"} {
          lappend candidates [$load getInst]
        }
      }
    }
    if {[llength $candidates]} {
      error "no leaf net below [$net getName]"
    }
    $iterm disconnect
    $iterm connect $leaf
    incr moved_registers
  }
}
puts "CTS $moved_registers registers on $mixed_nets upper tree nets moved to their nearest leaf nets"

# 1b. Registers to a nearer sibling leaf. The builder's clusters can join
# two groups of registers far apart behind one leaf buffer at the centre of
# the larger group: the sign-off of the flow at commit 63e0c72 read 84 ps
# of clock slew at TT (limit 60) on six spill FIFO registers 22 um from
# their leaf buffer and 10 um from a sibling leaf of the same parent net,
# while the rest of the leaf read at most 37 ps. A register more than
# clock_rehome_distance from its leaf buffer moves to the leaf of a sibling
# buffer (same parent net, so the same level) that is at least
# clock_rehome_gain nearer. Read before the repair, the six registers lay
# 20.6 to 22.6 um from their leaf buffer and 13.5 to 14.8 um from the
# sibling.
set clock_rehome_distance 15.0
set clock_rehome_gain 4.0

proc clock_inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set rehomed_registers 0
set rehome_parents 0
foreach net [builder_nets] {
  # Sibling leaf buffers: loads of this net whose own nets drive registers
  # and no buffer
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![is_clock_buffer [$iterm getInst]]} {
      continue
    }
    set child [[[$iterm getInst] findITerm Y] getNet]
    if {$child eq "NULL"} {
      continue
    }
    set leaf 1
    foreach load [$child getITerms] {
      # The builder's dummy loads drive nothing and do not count
      if {[$load isInputSignal] && [is_clock_buffer [$load getInst]] &&
          [[[$load getInst] findITerm Y] getNet] ne "NULL"} {
        set leaf 0
        break
      }
    }
    if {$leaf} {
      lappend leaves [list [$iterm getInst] $child]
    }
  }
  if {[llength $leaves] < 2} {
    continue
  }
  set moved_here 0
  foreach own $leaves {
    lassign $own own_buffer own_net
    lassign [clock_inst_centre $own_buffer] ox oy
    foreach iterm [$own_net getITerms] {
      if {![$iterm isInputSignal] || ![is_register_load $iterm]} {
        continue
      }
      lassign [clock_load_centre $iterm] x y
      set own_distance [microns [expr {abs($ox - $x) + abs($oy - $y)}]]
      if {$own_distance <= $clock_rehome_distance} {
        continue
      }
      set best ""
      set best_distance 0
      foreach other $leaves {
        lassign $other buffer other_net
        if {$buffer eq $own_buffer} {
          continue
        }
        lassign [clock_inst_centre $buffer] bx by
        set distance [microns [expr {abs($bx - $x) + abs($by - $y)}]]
        if {$best eq "" || $distance < $best_distance} {
          set best $other_net
          set best_distance $distance
        }
      }
      if {$best ne "" && $best_distance + $clock_rehome_gain <= $own_distance} {
        $iterm disconnect
        $iterm connect $best
        incr rehomed_registers
        incr moved_here
      }
    }
  }
  if {$moved_here} {
    incr rehome_parents
  }
}
puts "CTS $rehomed_registers registers under $rehome_parents parent nets moved to a nearer sibling leaf"

# 2. Wide and heavy nets cut into groups
set split_nets 0
set split_buffers 0
set split_master [[ord::get_db] findMaster $clock_split_buffer]
foreach net [builder_nets] {
  set loads {}
  set buffers 0
  set registers 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [clock_load_centre $iterm] x y
    lappend loads [list $x $y $iterm]
    lappend xs $x
    lappend ys $y
    if {[is_clock_buffer [$iterm getInst]]} {
      incr buffers
    } else {
      incr registers
    }
  }
  if {[llength $loads] < 2} {
    continue
  }
  set span_x [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
  set span_y [microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  set by_span [expr {$registers ? int(ceil(($span_x + $span_y) / $clock_split_span)) : 1}]
  set groups [expr {max($by_span, int(ceil($buffers / double($clock_split_buffers))),
                        int(ceil($registers / double($clock_split_registers))))}]
  set groups [expr {min($groups, [llength $loads])}]
  if {$groups < 2} {
    continue
  }
  set loads [lsort -integer -index [expr {$span_x >= $span_y ? 0 : 1}] $loads]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  incr split_nets
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach load $group {
      incr sum_x [lindex $load 0]
      incr sum_y [lindex $load 1]
    }
    set name split_$split_buffers
    set buffer [odb::dbInst_create [ord::get_db_block] $split_master clkbuf_$name]
    set group_net [odb::dbNet_create [ord::get_db_block] clknet_$name]
    $group_net setSigType CLOCK
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $group_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $group_net
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr split_buffers
  }
}
global_connect
puts "CTS $split_nets wide or heavy tree nets cut into groups behind $split_buffers new buffers"
