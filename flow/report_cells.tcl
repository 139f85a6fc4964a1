# Cell count by unit

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set liberty [list \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
set dont_use [list -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* \
  -dont_use DFFHQx4*]

# Read cells and the design
foreach file $liberty {
  yosys read_liberty -lib $file
}
yosys read_liberty -lib $lib_dir/fakeregfile_128x64.lib
yosys read_slang --top trenc --keep-hierarchy {*}$::env(TRENC_RTL)
yosys hierarchy -check -top trenc

# Map each unit on its own
yosys synth -top trenc -noabc
yosys dfflibmap -liberty [lindex $liberty 4] {*}$dont_use
yosys opt
set abc_liberty {}
foreach file $liberty {
  lappend abc_liberty -liberty $file
}
yosys abc -D 1111 {*}$abc_liberty {*}$dont_use
yosys opt_clean -purge

# Report the units
yosys log "cells by unit"
yosys tee -o $::env(FLOW_REPORTS)/cells_by_unit.txt stat -top trenc
