# Fault: slow branch of the clk_core tree

set database build/flow/results/asap7/trenc/base/4_cts.odb
read_db $database
set block [ord::get_db_block]

# Find the clk_core leaf buffer with the most register loads
set leaf NULL
set most 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match clkbuf_leaf_*_clk_core_regs [$inst getName]]} {
    continue
  }
  set loads 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "CLK"} {
      incr loads
    }
  }
  if {$loads > $most} {
    set leaf $inst
    set most $loads
  }
}
if {$leaf eq "NULL"} {
  error "fault: no clk_core leaf buffer in $database"
}
puts "fault: leaf [$leaf getName] drives $most clock pins"

# Find the tree buffer that drives the leaf
set parent NULL
foreach iterm [[[$leaf findITerm A] getNet] getITerms] {
  if {[$iterm getIoType] eq "OUTPUT" && [string match clkbuf_* [[$iterm getInst] getName]]} {
    set parent [$iterm getInst]
  }
}
if {$parent eq "NULL"} {
  error "fault: no tree buffer drives [$leaf getName]"
}

# Swap both for the weakest hold buffer
set slow [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
foreach inst [list $parent $leaf] {
  set old [[$inst getMaster] getName]
  if {![$inst swapMaster $slow]} {
    error "fault: [$inst getName] cannot take HB1xp67_ASAP7_75t_L"
  }
  puts "fault: [$inst getName] swapped from $old to HB1xp67_ASAP7_75t_L"
}

# Replace the database, never writing through a link
write_db $database.fault
file rename -force $database.fault $database
puts "fault: wrote $database"
