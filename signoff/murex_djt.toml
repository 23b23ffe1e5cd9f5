include = ["signoff/murex_djt.limits.toml", "signoff/murex_djt.bumps.toml"]
design = "designs/murex_djt.json"
patience = 8

# the routed database after the ECO; stage = "final" judges the one before it
[vars]
stage = "eco"

[files]
synth = "build/murex_djt/synth.v"
odb = "build/murex_djt/$stage.odb"
gds = "build/murex_djt/$stage.gds"

[[mode]]
name = "func"
sdc = ["constraints/murex_djt.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/murex_djt.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.v"]

[[macro]]
name = "djt_tile"
lef = "build/handoff/djt_tile/djt_tile.lef"
gds = "build/djt_tile/eco.gds"
lib = { slow = "build/handoff/djt_tile/djt_tile_SS.lib", fast = "build/handoff/djt_tile/djt_tile_FF.lib", typical = "build/handoff/djt_tile/djt_tile_TT.lib" }

# drivers and loads assumed at every port (doc/interface.rst, Electrical assumptions)
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# in scan shift the tester drives and samples every port 4 ns from the edge
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after synthesis"

# the stitch runs the west arm's chain segments into tile 0's scan inputs
[[inserted]]
hold = { "u_tile0/scan_in[0]" = 0, "u_tile0/scan_in[1]" = 0, "u_tile0/scan_in[2]" = 0, "u_tile0/scan_in[3]" = 0 }
stage = "layout"
reason = "a tile reads its scan inputs only under its scan enable, which func holds low (scan_en = 0), and the scan shift flush of the top (make scan-shift-top) tests them"

# the four-state reset simulation, seen to fail on a tile whose close marker misses the reset
[[fault]]
patch = "tests/faults/close_marker_reset.patch"
command = "make xcheck"
says = "XCHECK FAIL"

# clock domain crossings between the ring (cfg_clk) and the core (clk) (doc/interface.rst, Configuration ring)
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_shadow.acknowledge"]
reason = "four-phase handshake of an update, each direction through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ring.holding"]
reason = "the holding register is stable from before the request until the acknowledge, and the core copies it only on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_shadow.snapshot"]
to = ["u_ring.held_status"]
reason = "the snapshot changes only with the core's copy, before the acknowledge rises, and holds until the next copy, which waits until the acknowledge has fallen; a core reset leaves both the snapshot and the acknowledge alone, and the ring loads the snapshot only on the synchronised acknowledge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset_sync.capture_n", "u_core_reset_sync.settled_n"]
reason = "core reset, asserted asynchronously and released through a two-stage synchroniser"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["cfg_rst_n"]
to = ["u_ring_reset_sync.capture_n", "u_ring_reset_sync.settled_n"]
reason = "ring reset, asserted asynchronously and released through a two-stage synchroniser"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["cfg_rst_n"]
to = ["u_ring_reset_core_sync.capture_n", "u_ring_reset_core_sync.settled_n"]
reason = "ring reset in the core's domain, which clears the shadow registers' mark of a kept update, asserted asynchronously and released through a two-stage synchroniser"

# In test mode the reset pins bypass the synchronisers, so that the tester controls every register directly.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "cfg_rst_n"]
reason = "test_mode bypasses the reset synchronisers, and the tester holds both resets static while it shifts"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain segment of the top ends in a DLLx1 lockup latch, which protects shift hold into the next segment"

# bits 63 to 54 of every track word (doc/interface.rst, Words)
[[allow]]
what = "unread_input"
names = [
    "trk_data[54]", "trk_data[55]", "trk_data[56]", "trk_data[57]", "trk_data[58]", "trk_data[59]",
    "trk_data[60]", "trk_data[61]", "trk_data[62]", "trk_data[63]", "trk_data[118]",
    "trk_data[119]", "trk_data[120]", "trk_data[121]", "trk_data[122]", "trk_data[123]", "trk_data[124]",
    "trk_data[125]", "trk_data[126]", "trk_data[127]", "trk_data[182]", "trk_data[183]",
    "trk_data[184]", "trk_data[185]", "trk_data[186]", "trk_data[187]", "trk_data[188]", "trk_data[189]",
    "trk_data[190]", "trk_data[191]", "trk_data[246]", "trk_data[247]", "trk_data[248]",
    "trk_data[249]", "trk_data[250]", "trk_data[251]", "trk_data[252]", "trk_data[253]", "trk_data[254]",
    "trk_data[255]", "trk_data[310]", "trk_data[311]", "trk_data[312]", "trk_data[313]",
    "trk_data[314]", "trk_data[315]", "trk_data[316]", "trk_data[317]", "trk_data[318]", "trk_data[319]",
    "trk_data[374]", "trk_data[375]", "trk_data[376]", "trk_data[377]", "trk_data[378]",
    "trk_data[379]", "trk_data[380]", "trk_data[381]", "trk_data[382]", "trk_data[383]",
    "trk_data[438]", "trk_data[439]", "trk_data[440]", "trk_data[441]", "trk_data[442]", "trk_data[443]",
    "trk_data[444]", "trk_data[445]", "trk_data[446]", "trk_data[447]", "trk_data[502]",
    "trk_data[503]", "trk_data[504]", "trk_data[505]", "trk_data[506]", "trk_data[507]", "trk_data[508]",
    "trk_data[509]", "trk_data[510]", "trk_data[511]"
]
reason = "the reserved bits of each track word are ignored"
