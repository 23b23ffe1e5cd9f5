# top straps
# pdngen's default via arrays break the cut spacing from M6 up, so those connections get a wider cut pitch.
add_pdn_stripe -grid core -layer M7 {*}$m7_strap
add_pdn_stripe -grid core -layer M8 {*}$m8_strap
add_pdn_stripe -grid core -layer M9 {*}$m9_strap
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles
# The halo keeps the core's M5 and M6 straps out of the channels, where the tile pins on M6 face each other.
define_pdn_grid -macro -name tiles -cells $tile_cell -voltage_domains CORE \
    -halo [list $channel_width 0 $channel_width 0]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# track buffers
# Their supplies are M4 stripes across the macro, joined by M5 and M7 straps over it.
define_pdn_grid -macro -name buffers -cells $sram_cell -voltage_domains CORE -grid_over_boundary \
    -halo [list $sram_halo $sram_halo $sram_halo $sram_grid_north]
add_pdn_stripe -grid buffers -layer M5 {*}$sram_m5_strap
add_pdn_stripe -grid buffers -layer M7 {*}$sram_m7_strap
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}
add_pdn_connect -grid buffers -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid buffers -layers {M7 M8}
