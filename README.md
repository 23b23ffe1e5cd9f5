# murex-djt

murex-djt is a displaced-jet track-counting trigger engine for one phi sector of a Level-1 correlator, hardened in ASAP7 at 1.12 GHz. Every 28 cycles it takes the 224 tracks of a bunch crossing and 16 calorimeter jets, counts the prompt and displaced tracks inside each jet's cone, applies the displaced-jet cuts and sends out the four highest-pT passing jets. It has two levels: eight identical tiles `djt_tile` in a row, and the top `murex_djt` with the eight track buffers, the feeders, the control and the configuration ring, on an L-shaped outline of 752.5 x 240.0 um.

<img src="doc/images/murex_djt_final.png" width="640" alt="murex_djt routed: the eight track buffers in the upper west arm, the tile row across the south arm, the clock strip above it and the output stage beside tile 7">

The routed top after its ECO (run r24, drawn by `make layout-pictures`): the track buffers in the upper west arm (blue boxes), the feeders and control below them next to tile 0, the eight tiles in a row (grey boxes), the clock strip and clock tree (orange) above them, the output stage beside tile 7, and the blocked notch in the north-east corner. Registers are red, clock gates yellow, buffers blue and other logic green. `doc/images/djt_tile_final.png` shows the tile the same way, and `doc/images/*_ir_VDD.png` and `*_ir_VSS.png` the static drop of each rail. `make pictures` draws them.

## Status

Release 1.2 is the design of commit fdf77ec (run r24). Against release 1.0 it adds the fake flag of the track word (bit 53, set by the track finder for a track that its fake-track classifier rejects), so that a flagged track is used in no jet, and a configuration update that survives a core reset. In `shift` it times `scan_en` from its port. Ports, ring map, defaults, latency and rhythm are those of release 1.0, and the tile is release 1.0's, byte for byte. The top is built again from its RTL, so its layout is new.

The interface manual (Colliding requests) gives the window in which a core reset keeps an update.

In run r24 both levels were built from an empty folder by `make signoff`, the tile byte for byte as in release 1.0. Both levels pass sign-off under the release bars, the tile with 28 checks and the top with 31. Every own check passes but the clock skew between neighbouring tiles, which misses as in release 1.0.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, tile | 893 ps at SS and FF with 5% OCV, both modes | setup +4.8 ps (`func`, SS), hold +2.6 ps (`shift`, FF) in sign-off | r24 |
| Clock, top | as the tile | setup +16.5 ps (`func`, SS), hold +4.6 ps (FF) in sign-off | r24 |
| Flat timing, tile to tile and top to tile | met at SS and FF in both modes | setup +16.5 ps (SS) and hold +4.1 ps (FF) overall, tile 7 to the output registers +94.8 ps and +24.1 ps | r24, `make flat-timing` |
| `scan_en` in `shift` | met from its port with 4 ns of input delay | setup +4,296.0 ps into the top's registers and +2,529.9 ps into tile 7 (SS), hold +8.8 ps into the top's registers (FF) | r24, `make flat-timing` |
| Throughput | one crossing every 28 cycles | 28 cycles between results | r24, testbench `workload` and `fake` |
| Latency | 64 cycles at most | 47 cycles | r24, testbench `workload` and `fake` |
| Tile size | about 24,000 cells (ceiling 48,000) | 45,144 cells synthesized at `J = 2` | r01, r24 |
| Top size | about 12,000 cells | 12,673 cells synthesized (sign-off's count), 14,707 placed | r24 |
| Die area | tile 10,800 um2, top 183,000 um2 | tile 10,735 um2, top 180,630 um2 | r24 |
| Starting utilization | 54% per tile | 53.9% at floorplan | r24, `make tile-check` |
| Channels | 10 um at most | 8.03 um between tiles, 8.02 um to tile 0 | r24, `make top-check` |
| SLVT share | 35% of logic cells at most | tile 31.7%, top 18.8% (3,460 of 18,390) | r24, `make vt-share-tile`, `make vt-share-top` |
| Pin pairing | every east pin at its west partner's offset | 876 of 876 pairs on each of the 7 abutments | r24, `make top-check` |
| Routing layers | tile M1 to M6, top M1 to M7 | as required, by sign-off's routing check at both levels | r24 |
| Static IR drop | 1% in a tile, 2% in the top, 3% together | tile 0.30% (VDD) and 0.27% (VSS), top 1.74% and 1.69%, 2.04% and 1.96% together | r24, `make ir-split` |
| Clock skew, overall | 100 ps over all registers | 91.1 ps at SS, 60.9 ps at FF | r24, `make clock-skew` |
| Clock skew, neighbours | 30 ps at FF with OCV | missed: 21.0 to 43.0 ps mean, four of eight crossings over 30 ps; best trunk tried 21.0 to 34.7 ps mean, the same four over 30 ps for the worst pair, not released | r24, r19, `make clock-skew` |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 100% and 97.7% | r24 |
| Mutants | 85% of 30, 70% of 20 in control | tile 29 of 30 and 18 of 20, top 29 of 30 and 19 of 20 | r24 |
| Scan shift | every chain of the assembled top | all 5 chains pass (7,962, 7,962, 7,962, 7,940 and 559 flops) | r24, `make scan-shift-top` |
| Four-state reset | no unknown control output after reset | passes | r24, `make xcheck` |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS under the release bars, tile 28 checks, top 31 | r24 |

Every figure of the table comes from run r24 on commit fdf77ec, except the tile sizes at other values of `J` (run r01) and the best trunk tried for the neighbour skew (run r19, with the change in `runs/r17_trunk_spacing.patch`, `runs/r18_trunk_lags.patch` and `runs/r19_eco_fresh_session.patch`). Later RTL changes need a reason from a report, a review or a failing test.

Open: the clock skew between neighbouring tiles at FF with OCV, which `signoff/pending` lists after three attempts. In release 1.2 (run r24) four of eight crossings reach 36.2 to 43.0 ps mean and 42.3 to 55.6 ps for the worst pair against 30 ps, where the tiles' clock paths part at a quad buffer or at the centre of the trunk, and flat timing meets hold on every one of them with 20.6 ps or more at FF. Padding the trunk's pairs (run r13) and balancing them (run r14) moved only the crossings at the quads. A trunk with taps of its own and spaced wires (run r17), whose padding was then corrected by the lags measured after extraction (run r18), balanced every crossing to within 1.3 ps nominal and gave the best figures, 26.4 to 34.7 ps mean and 32.9 to 46.3 ps for the worst pair on those four crossings, on a top that passed sign-off without the release bars (run r19) and was not released. What limits every attempt is the clocks' OCV below the split: where two tiles share the trunk down to their pair buffer, the tiles' own trees already give 27.6 ps for the worst pair, and each picosecond of trunk below a split adds about 0.12 ps (run r17). The records of every run are in `runs/`.

Release 1.0 is commit a5580c3 (runs r15 and r16) and release 1.1 commit b4ac80a (run r22), an ECO on release 1.0's routed top that carried the fake flag in by eight pin registers and a gate in front of each track buffer. That ECO's stage and patches are no longer part of the build or of CI, and stay in the tree to run at commit 37d32a2: `eco/fake_flag_rtl.patch` and `eco/fake_flag_tb.patch`, its make rules `eco/fake_flag.mk` (there `mk/eco.mk`), `flow/functional_eco.tcl`, `flow/eco_cones.py`, `flow/eco_json.tcl`, `scripts/eco_picture.py` with its picture `doc/images/murex_djt_fake_flag_eco.png`, `designs/murex_djt_fake_flag.json` and `signoff/murex_djt_fake_flag.toml`.

## Estimates

- Paths through the track buffers are estimates. The buffer `fakeregfile_128x64` has a typical Liberty view only, which every corner reads with 10% of derate each way, and no layout, so its abstract stands in for it in the design-rule and connectivity checks.
- The top is signed off through the tile's timing models, which are written at fixed pin slews. Flat timing of the assembled top is the reference between the levels, and it meets setup and hold on every crossing.
- The IR drop assumes ideal bumps on the specification's 21.6 um array with 16 um pads, which is an assumption of this design, not a package rule.
- The power figure (228.3 mW at SS on the sustained workload, run r24) has no glitch power, since its activity comes from a simulation without cell delays.
- The design-rule check of the top runs on a sample of the die's windows, and the kit has no device-level LVS deck and no antenna rules.

## Known limitations

- The east feed's padding search corrects its placement estimate by the lag that extraction showed in run r11 (27 ps at SS, 16 ps at FF). A change to the output stage or the trunk needs the lag measured again.
- The tile's timing models are written at fixed pin slews (63 and 35 ps at SS, 50 and 18 ps at FF, clock and data), which stand for the top's tree and the neighbours' drivers. Against flat timing the models are optimistic by up to 19.8 ps for setup and 7.9 ps for hold on the tile pins that `make view-agreement` samples (run r13). Flat timing, which meets both checks on every crossing, is the reference between the levels.
- The finish stage's timing summary reads the extractor's parasitics once for both corners, so its hold figure is only indicative. The ECO stage extracts each corner from SPEF and is the reference before sign-off.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and budgets.
- `doc/interface.rst`: ports, words, ring registers, resets and collision outcomes, to verify from.
- `doc/integration.rst`: outline, port places, supply, clocks, budgets, programming, scan and views, for the team that places the block.
- `doc/verification.rst`: the reference model, the testbench runs and the project's own checks.
- `doc/design_review.rst`: findings of the plan's review and what covers each.
- `runs/index.rst`: the table of runs and a record of each run that decided something.

## Tools

The flow needs Yosys (with its built-in `read_slang`), OpenROAD, Verilator, Icarus Verilog, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, as installed on the project's machines. Sign-off is the installed `signoff` command, which the project needs and does not contain. Its configurations are `signoff/djt_tile.toml` and `signoff/murex_djt.toml`, and the misses that are still open are listed in `signoff/pending`. The scan stitch feeds tile 0's four scan inputs from the top's chains, which the RTL ties low; the top's configuration lists those four pins under `[[inserted]]`, held at 0 in `func`, where a tile reads them only under `scan_en`, and the scan shift flush of the assembled top (`make scan-shift-top`) is their test.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-test, the check that the committed cases equal the generator's, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the tile's flow through global placement with its checks, `signoff run --early` on both levels, the floorplan and scan check of the placed tile and the four-state reset simulation. CI routes no tile, so it builds the top's floorplan and power grid on an abstract and timing models written from the placed tile (`TILE_VIEWS_FROM=global_place`, in `handoff_global_place` and `murex_djt_tile_global_place` under the build folder). `make top-check-floorplan` then holds that floorplan to its targets: the buffers' places and orientations, the tiles on the track period in one row, the notch blocked on every routing layer, the pin sides, the channel widths and the routing layers. `make top-check-floorplan-fault` shows the check failing on a floorplan with a tile moved off the track period, a buffer turned upright or the notch open on M5. Other targets:

| Target | Builds |
|---|---|
| `make tile-eco`, `make top-eco` | each level from its RTL through routing, fill, GDS and the ECO stage, under `build/` |
| `make -k -j2 signoff` | both levels to GDS, `signoff run` on each (the tile's beside the top's build), the hand-off views and every own check |
| `make pictures` | the layout pictures and the drop maps of both levels, into `doc/images` |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make own-checks` | the project's own checks on the built levels, each with its fault demonstration |
| `make scan-shift-tile`, `make scan-shift-top` | the scan shift flush of the routed tile and of the assembled top |
| `make flat-timing`, `make clock-skew` | flat timing and clock skew of the assembled top at SS and FF |
| `make view-agreement` | the slack through sampled tile pins with the tiles by their timing models against flat timing, at SS and FF |
| `make tile-check`, `make top-check` | the floorplan and scan check of the placed level |
| `make top-check-floorplan`, `make top-check-floorplan-fault` | the floorplan check of the top before placement, and its fault demonstration |
| `make xcheck` | the four-state reset simulation in Icarus |
| `make cases` | the testbench cases from the reference model |
| `make bumps` | the top's bump feed points in its sign-off configuration |

Stages rerun when the content of their inputs changes. `THREADS` sets the thread count of every tool (default 8).
