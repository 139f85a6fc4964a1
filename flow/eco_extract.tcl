# Child sessions of the ECO stage

# Extract the routed wires
if {$::env(TRENC_ECO_JOB) eq "extract"} {
  read_db $::env(TRENC_ECO_DB)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(TRENC_ECO_SPEF)
  exit
}

# Check the routing of a box of the block
if {$::env(TRENC_ECO_JOB) eq "check"} {
  read_db $::env(TRENC_ECO_DB)
  drt::check_drc -box $::env(TRENC_ECO_BOX) -output_file $::env(TRENC_ECO_DRC)
  exit
}

# Read the patched block from its DEF
# The routed database keeps the access points of the block's first route,
# and a route on it with held nets crashed while writing them back (runs
# eco-02). A block read from DEF has none.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(TRENC_ECO_DEF)
read_guides $::env(TRENC_ECO_GUIDES)
source $::env(PROJECT_DIR)/flow/pre_route.tcl
set block [ord::get_db_block]

set changed [dict create]
set names_file [open $::env(TRENC_ECO_NETS)]
foreach name [read $names_file] {
  dict set changed $name 1
}
close $names_file

# Hold the wires of unchanged nets as special wires
# The detailed router takes special wires as fixed shapes, so it neither
# rips up nor revisits them, and its passes cover only the changed nets.
proc wire_shapes {net} {
  set shapes {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set walk [odb::dbWirePathItr]
  $walk begin [$net getWire]
  while {[$walk getNextPath $path]} {
    while {[$walk getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        lappend shapes [list $via $x $y $x $y]
      } else {
        set box [$shape getBox]
        lappend shapes [list [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}
proc hold_wire {net shapes} {
  set special [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    lassign $shape layer x_min y_min x_max y_max
    if {$x_min == $x_max && $y_min == $y_max} {
      odb::dbSBox_create $special $layer $x_min $y_min COREWIRE
    } else {
      # Give the direction, since the router reads a box of two odd sides as an error
      set direction [expr {$x_max - $x_min >= $y_max - $y_min ? 1 : 2}]
      odb::dbSBox_create $special $layer $x_min $y_min $x_max $y_max COREWIRE $direction
    }
  }
  $net setSpecial
}
set held 0
set vias_before [dict create]
foreach via [$block getVias] {
  dict set vias_before [$via getName] 1
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  $net clearGuides
  if {[$net getWire] ne "NULL"} {
    hold_wire $net [wire_shapes $net]
    odb::dbWire_destroy [$net getWire]
    incr held
  }
}
puts "ECO route: [dict size $changed] changed nets, $held nets held as special wires"

# Route the changed nets
set route_start [clock seconds]
detailed_route -output_drc $::env(TRENC_ECO_DRC) -droute_end_iter 64 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "ECO route: detailed route took [expr {[clock seconds] - $route_start}] s, $violations violations"

# Write the new wiring as a DEF of its own
# Only the changed nets are regular nets with wires now, and the main
# session reads this DEF over its own block. It lists the vias that the
# router made and nothing else besides the changed nets.
write_def $::env(TRENC_ECO_WIRES).full
set full [open $::env(TRENC_ECO_WIRES).full]
set text [read $full]
close $full
set header [string range $text 0 [string first "\nDIEAREA" $text]]
set vias {}
set vias_start [string first "\nVIAS " $text]
if {$vias_start >= 0} {
  set vias_text [string range $text $vias_start [string first "\nEND VIAS" $text]]
  foreach entry [regexp -all -inline -- {\n\s*- [^;]*;} $vias_text] {
    regexp {^\n\s*- (\S+)} $entry -> name
    if {![dict exists $vias_before $name]} {
      lappend vias $entry
    }
  }
}
set nets_start [string first "\nNETS " $text]
set nets_text [string range $text $nets_start [string first "\nEND NETS" $text]]
set nets {}
foreach entry [regexp -all -inline -- {\n\s*- [^;]*;} $nets_text] {
  if {[string match "*+ ROUTED*" $entry]} {
    lappend nets $entry
  }
}
set wiring [open $::env(TRENC_ECO_WIRES) w]
puts $wiring "# violations $violations"
puts $wiring $header
if {[llength $vias] > 0} {
  puts $wiring "VIAS [llength $vias] ;[join $vias {}]\nEND VIAS\n"
}
puts $wiring "NETS [llength $nets] ;[join $nets {}]\nEND NETS\nEND DESIGN"
close $wiring
file delete $::env(TRENC_ECO_WIRES).full
puts "ECO route: wrote [llength $nets] nets and [llength $vias] new vias"
