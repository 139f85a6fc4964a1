# ECO start database

# Take the fill cells out of the released database, so that the ECO stage
# can place its cells and refill
read_db $::env(TRENC_START)
set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fillers
  }
}
remove_fillers
puts "ECO start: $fillers fill cells removed from $::env(TRENC_START)"
write_db $::env(TRENC_OUTPUT)
