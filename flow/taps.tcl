# Tap and end cells

# Cut the rows at an explicit halo beside every macro. The platform's 2 um
# would leave only 11 um of rows in a 15 um channel.
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
puts "taps: row halo $halo_x um beside and $halo_y um above and below each macro"

# Insert taps every 25 um, so no cell lies more than 12.5 um from one
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y
