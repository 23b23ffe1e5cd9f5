include = ["signoff/murex_djt.limits.toml", "signoff/murex_djt.bumps.toml"]
design = "designs/murex_djt.json"
patience = 4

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
lef = "build/djt_tile/views/djt_tile.lef"
gds = "build/djt_tile/eco.gds"
lib = { slow = "build/djt_tile/views/djt_tile_SS.lib", fast = "build/djt_tile/views/djt_tile_FF.lib", typical = "build/djt_tile/views/djt_tile_TT.lib" }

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

# the four-state reset simulation, seen to fail on a tile whose close marker misses the reset
[[fault]]
patch = "tests/faults/close_marker_reset.patch"
command = "make xcheck"
says = "XCHECK FAIL"
