set design murex_djt
set clock_port clk
set clock_period 893
set sdc_files [list $::env(PROJECT_DIR)/constraints/murex_djt.func.sdc $::env(PROJECT_DIR)/constraints/murex_djt.shift.sdc]

# tiles and buffer macros
# The buffer macro has a typical view only, so every corner reads it and the constraints derate it.
set views $::env(VIEWS_DIR)
set tile_cell djt_tile
set sram_cell fakeregfile_128x64
set macro_lefs [list $views/$tile_cell.lef $kit/lef/$sram_cell.lef]
foreach corner {ss tt ff} {
    dict set macro_libs $corner [list $views/${tile_cell}_$corner_tag($corner).lib $kit/lib/NLDM/$sram_cell.lib]
}

# The reset synchronisers need asynchronous-reset flops, which have no scan twin and stay off the chains.
set dont_use [lsearch -all -inline -not -exact $dont_use DFFASRHQNx1*]

# synthesis
set synth_blackboxes [list $tile_cell $sram_cell]

# floorplan
set west_arm_width 84.0
set channel_width 8.0
set east_margin 12.0
set south_strip_height 10.0
set clock_strip_height 8.0
set ring_column_width 8.0
set logic_column_width 12.0
set sram_gap 2.16
set sram_halo 0.54

# power grid
# M7 joins the tiles' M6 supply pins, and M8 and M9 carry the supply from the bumps on M9. M8 and M9 hold no
# signals, so their straps are as dense as the 1.0 um spacing of wide metal allows. The M9 offset puts every
# bump column midway between a VDD and a VSS strap, so that each pad covers three straps of its rail.
set supply_pin_layer M9
set m7_strap {-width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7}
set m8_strap {-width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.35}
set m9_strap {-width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.97}

# Each buffer draws about 14 mA per rail in the SS analysis, so it gets wider M5 straps than the core and two M7
# strap pairs of its own, which keep its current off the thin M6 straps. The straps stay 0.8 um inside the
# buffer, clear of the halo of its back-to-back neighbour.
set sram_m5_strap {-width 0.312 -spacing 0.12 -pitch 1.5 -offset 0.96}
set sram_m7_strap {-width 0.544 -spacing 0.544 -pitch 4.32 -offset 0.4}

# The buffer grid reaches across the gap between the buffer rows and the strip above them. With the plain halo,
# pdngen leaves M7 channels there that it cannot repair.
set sram_grid_north 2.5

# scan
# The clk chains run through the west arm's flops into tile 0, and leave tile 7 through the output registers
# under it, which would otherwise send each chain back across the die. Chain 4 runs through the ring alone.
set scan_enable_port scan_en
set scan_chains {
    {scan_in[0] u_tile0/scan_in[0] clk}
    {scan_in[1] u_tile0/scan_in[1] clk}
    {scan_in[2] u_tile0/scan_in[2] clk}
    {scan_in[3] u_tile0/scan_in[3] clk}
    {u_tile7/scan_out[0] scan_out[0] clk u_output.*}
    {u_tile7/scan_out[1] scan_out[1] clk u_output.*}
    {u_tile7/scan_out[2] scan_out[2] clk u_output.*}
    {u_tile7/scan_out[3] scan_out[3] clk u_output.*}
    {scan_in[4] scan_out[4] cfg_clk}
}

# placement
set signal_layers {M1 M7}
set clock_layers {M4 M7}
set case_ports {scan_en test_mode}
