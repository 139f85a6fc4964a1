# ECO change: upsize and move a setup-critical driver

# Find a small buffer or inverter on the worst setup paths
# Instance names change with every rebuild, so the driver is taken from the
# timer: the first one below drive strength 6 whose output feeds cells.
set block [ord::get_db_block]
set driver ""
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 20] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)x([0-9]+)f?_ASAP7_75t_(L|SL|R)$} $master -> function drive flavour]
        || $drive >= 6} {
      continue
    }
    set loads 0
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      set driver $inst
      set slack [get_property $path slack]
      break
    }
  }
  if {$driver ne ""} {
    break
  }
}
if {$driver eq ""} {
  error "eco_resize: no small buffer or inverter on the 20 worst setup paths"
}
set name [$driver getName]
puts "eco_resize: $name ([[$driver getMaster] getName]) on a path of slack [format %.1f $slack] ps"

# Upsize the driver
if {$function eq "BUF"} {
  set master BUFx6f_ASAP7_75t_$flavour
} else {
  set master INVx6_ASAP7_75t_$flavour
}
set from_master [[$driver getMaster] getName]
replace_cell $name $master

# Move it to the middle of its loads
set output ""
foreach iterm [$driver getITerms] {
  if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
    set output [$iterm getNet]
  }
}
set x_sum 0
set y_sum 0
set loads 0
foreach iterm [$output getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] found x y
    incr x_sum $x
    incr y_sum $y
    incr loads
  }
}
set from [$driver getLocation]
$driver setLocation [expr {$x_sum / $loads}] [expr {$y_sum / $loads}]
puts "eco_resize: $name is $master instead of $from_master, moved from $from to [$driver getLocation],\
  $loads loads on [$output getName]"
