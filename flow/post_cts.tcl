# After the clock tree

set block [ord::get_db_block]

# Remove the tree builder's delay buffers on clk_core
# Its latency balancing pads the clock gates' branches by the whole core tree,
# which made the divided clocks arrive about 250 ps after clk_core. The
# divider gates sit at the core tree's root, so their trees need no padding.
# The delay buffers that balance the gated branches within clk_trc stay.
set delay_buffers {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_*_clk_core [$inst getName]]} {
    lappend delay_buffers [$inst getName]
  }
}
puts "post-CTS: removing [llength $delay_buffers] delay buffers of clk_core"
if {[llength $delay_buffers] > 0} {
  remove_buffers {*}$delay_buffers
}

# Release the divider clock gates
foreach name $::trenc_divider_gates {
  [$block findInst $name] setPlacementStatus PLACED
}

# Clock the trace gate from the port net
# The tree builder feeds both gates through two buffers. The trace tree has
# four levels below its gate, so it then reached the flops that exchange data
# with clk_core 60 to 100 ps after them. The debug tree has one level and
# keeps the two buffers.
set trace_clock [[$block findInst u_clock_reset.u_trc_gate.u_icg] findITerm CLK]
set root [$block findNet clk_core]
puts "post-CTS: trace gate clock moved from [[$trace_clock getNet] getName] to [$root getName]"
$trace_clock disconnect
$trace_clock connect $root

# Collect the tree's leaf nets below one root net
# Leaf nets are those that drive a register. The tree's buffers and
# inverters are followed down from the root, and clock gates are not.
proc leaf_nets {root} {
  set block [ord::get_db_block]
  set leaves {}
  set pending [list [$block findNet $root]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] || [string match DLL* $master]} {
        set drives_register 1
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {$drives_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Give a net's location as its driver's
proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getAvgXY]
    }
  }
  return {0 0 0}
}

# Clock each register file pin from a buffer of its own
# The buffer copies the nearest leaf buffer of the pin's clock and takes the
# same input net, so the macro sits at the registers' depth in the tree. Put
# straight on a leaf net, the pin's 25 fF made that leaf's flops up to 40 ps
# late.
set macro_buffers 0
foreach entry $::trenc_macro_clocks {
  lassign $entry name pin root
  set iterm [[$block findInst $name] findITerm $pin]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best NULL
  set best_distance inf
  foreach net [leaf_nets $root] {
    lassign [driver_location $net] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "post-CTS: no leaf net of $root for $name/$pin"
  }
  set leaf_buffer NULL
  foreach leaf_iterm [$best getITerms] {
    if {[$leaf_iterm isOutputSignal]} {
      set leaf_buffer [$leaf_iterm getInst]
    }
  }
  set parent [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_macro_$macro_buffers]
  set output [odb::dbNet_create $block clknet_leaf_macro_$macro_buffers]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  lassign [$leaf_buffer getLocation] x y
  $buffer setLocation [expr {($x + $pin_x) / 2}] [expr {($y + $pin_y) / 2}]
  $buffer setPlacementStatus PLACED
  incr macro_buffers
  puts [format "post-CTS: %s/%s on %s beside %s, %.1f um away" $name $pin [$buffer getName] \
    [$leaf_buffer getName] [expr {$best_distance / 1000.0}]]
}
global_connect

# Route clock nets at double spacing
# A double width as well left about 1,900 RECTONLY violations on M5 that
# detailed routing did not clear in three iterations.
set tech [ord::get_db_tech]
set micron [$tech getDbUnitsPerMicron]
set spacings {}
foreach name {M5 M6 M7} {
  set layer [$tech findLayer $name]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $micron}]
}
create_ndr -name clock_spacing -spacing $spacings
assign_ndr -ndr clock_spacing -all_clocks

# Keep leaf nets at the default rule
# With the rule on the leaves too, global routing overflowed in single gcells
# on leaf nets, by up to 182 over a capacity of 18.
set leaves 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [string match *leaf* [$net getName]]} {
    $net setNonDefaultRule NULL
    incr leaves
  }
}
puts "post-CTS: default rule on $leaves leaf clock nets"

# Read the constraints again, so that port budgets follow the tree
set ::clock_tree_built 1
source $::env(TRENC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
