# murex-djt

murex-djt is a displaced-jet track-counting trigger engine for one phi sector of a Level-1 correlator, hardened in ASAP7 at 1.12 GHz. Every 28 cycles it takes the 224 tracks of a bunch crossing and 16 calorimeter jets, counts the prompt and displaced tracks inside each jet's cone, applies the displaced-jet cuts and sends out the four highest-pT passing jets. It has two levels: eight identical tiles `djt_tile` in a row, and the top `murex_djt` with the eight track buffers, the feeders, the control and the configuration ring, on an L-shaped outline of 752.5 x 240.0 um.

<img src="doc/images/murex_djt_final.png" width="640" alt="murex_djt routed: the eight track buffers in the upper west arm, the tile row across the south arm, the clock strip above it and the output stage beside tile 7">

The routed top after its ECO (run r15, drawn by `make layout-pictures`): the track buffers in the upper west arm (blue boxes), the feeders and control below them next to tile 0, the eight tiles in a row (grey boxes), the clock strip and clock tree (orange) above them, the output stage beside tile 7, and the blocked notch in the north-east corner. Registers are red, clock gates yellow, buffers blue and other logic green. `doc/images/djt_tile_final.png` shows the tile the same way, and `doc/images/*_ir_VDD.png` and `*_ir_VSS.png` the static drop of each rail. `make pictures` draws them.

<img src="doc/images/murex_djt_fake_flag_eco.png" width="480" alt="release 1.1's ECO cells in the upper west arm, beside the track buffers and the track ports">

Release 1.1's ECO over release 1.0's layout (run r22, drawn by `make eco-picture`): the upper west arm with the eight track buffers (boxes), the cells of release 1.0 in grey and the 54 cells of the ECO in magenta. The lane valid gates and their delay cells sit at the buffers' bit 63 pins, and the pin registers with their port buffers and delay cells beside the track ports on the arm's east edge (purple).

## Status

Release 1.1 is the design of commit b4ac80a (run r22). It adds the fake flag of the track word (bit 53, set by the track finder for a track that its fake-track classifier rejects), and a flagged track is not used in any jet. Ports, ring map, defaults, latency and rhythm are those of release 1.0. The change is an ECO on release 1.0's routed top, which stays buildable as it was, and the tile is not touched. The ECO adds eight pin registers for bit 53, each on the scan chain and leaf clock net of its lane's valid register, and a gate in front of each track buffer's valid bit, so that a fake track is stored as not valid. With their port buffers and the delay cells of the new hold paths that makes 54 cells added, 15 removed, none moved or resized, 121 nets rerouted and no routing violation.

In run r22 an empty build folder on a new machine was filled by `make -k -j2 signoff THREADS=8 SIGNOFF_CORES=4` on commit 7f6c14e, which rebuilt release 1.0 byte for byte with SIGNOFF PASS at both levels. The ECO of that commit (run r21) had missed its own goal of 160 nets rerouted with 212. Three changes to the stage, each from a cause read in the layout, brought it to 184, 171 and then 121: delay cells timed in place with a measured margin, rewired pins that keep their own delay cells, and the clock tree's ruled nets kept out of the detailed router's way (run r22). On commit b4ac80a the ECO, release 1.1's hand-off views, the sign-off runs of the tile and of release 1.1 under the release bars and release 1.1's own checks then ran in that folder by their make targets. Both gave SIGNOFF PASS under the release bars, the tile with 28 checks and release 1.1's top with 32, its frozen table and size goals included, and every own check of release 1.1 passes but the neighbour skew, whose figures equal release 1.0's. `make signoff` builds both releases and runs every sign-off and own check in one command; an uninterrupted run of it on commit b4ac80a from an empty folder is not yet recorded.

| Target | Limit | Release 1.0 | Release 1.1 |
|---|---|---|---|
| Clock, top | 893 ps at SS and FF with 5% OCV, both modes | setup +31.4 ps, hold +3.1 ps in sign-off | setup +33.2 ps, hold +3.1 ps in sign-off |
| Flat timing | met at SS and FF in both modes | setup +31.4 ps (SS), hold +3.1 ps (FF) | setup +33.2 ps (SS), hold +3.1 ps (FF) |
| Throughput and latency | one crossing every 28 cycles, 64 cycles at most | 28 and 47 cycles (`workload`) | 28 and 47 cycles (`workload` and `fake`) |
| Scan shift | every chain of the assembled top | 7,959, 7,959, 7,959, 7,940 and 559 flops | 7,959, 7,959, 7,962, 7,945 and 559 flops |
| Clock skew, overall | 100 ps over all registers | 97.8 ps at SS, 66.9 ps at FF | 97.8 ps at SS, 66.9 ps at FF |
| Clock skew, neighbours | 30 ps at FF with OCV | missed: worst pair 43.8 to 51.7 ps on four crossings | missed, as release 1.0 |
| Static IR drop | 2% in the top, 3% together | top 1.84% and 1.93%, with the tile 2.14% and 2.20% (VDD, VSS) | top 1.84% and 1.93%, with the tile 2.14% and 2.20% |
| SLVT share, top | 35% of logic cells | 18.9% | 18.8% (3,511 of 18,626) |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 and 19 of 20 | 29 of 30 and 19 of 20 |
| ECO size | release 1.1's own goals: 100 cells added, none moved, 160 nets rerouted | | 54 added, 0 moved, 121 rerouted |
| Sign-off | SIGNOFF PASS | tile and top SIGNOFF PASS under the release bars | tile and top SIGNOFF PASS under the release bars |

Release 1.1's figures come from run r22. Release 1.0's come from runs r21 and r22, which rebuilt it byte for byte, and equal those of run r15, on which the table below rests.

Release 1.0 is commit a5580c3 (run r15). On commit 9a97c68, a clean checkout with an empty build folder was built with one command, `make -k -j2 signoff THREADS=8 SIGNOFF_CORES=4 SIGNOFF_FLAGS=--release`, in 2 hours 42 minutes (run r16, with signoff 1.6d). It built both levels, ran `signoff run --release` on each, wrote the hand-off views and ran every own check, the IR split after the top's sign-off. Both levels end in SIGNOFF PASS under the release bars, the tile with 28 checks and the top with 31, and every own check passes but the neighbour skew, which makes the command end with exit status 2. Its databases equal those of release 1.0 byte for byte. In run r15 the sign-off runs and the IR split had to be run by hand, since the Makefile then passed `--record` beside `--release`.

Open: the clock skew between neighbouring tiles at FF with OCV, which `signoff/pending` lists after three attempts. In the release, four of eight crossings reach 37.7 to 45.7 ps mean against 30 ps, where the tiles' clock paths part at a quad buffer or at the centre of the trunk. Flat timing meets hold on every one of those crossings with 64.7 ps or more at FF. Padding the trunk's pairs (run r13) and balancing them (run r14) moved only the crossings at the quads. A trunk with taps of its own and spaced wires (run r17), whose padding was then corrected by the lags measured after extraction (run r18), balanced every crossing to within 1.3 ps nominal and gave the best figures, 26.4 to 34.7 ps mean and 32.9 to 46.3 ps for the worst pair on those four crossings. Its ECO stopped in detailed routing at a pin without access point (`DRT-1231`) on a cell that the ECO does not touch. An ECO that routes again in a fresh session with that cell's nets cleared then passed, and both levels passed sign-off without the release bars, with the top at setup +22.1 ps and hold +5.3 ps (run r19). That design is not yet released: it needs a sign-off run under the release bars. What limits every attempt is the clocks' OCV below the split: where two tiles share the trunk down to their pair buffer, the tiles' own trees already give 27.6 ps for the worst pair, and each picosecond of trunk below a split adds about 0.12 ps (run r17). The records of every run are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, tile | 893 ps at SS and FF with 5% OCV, both modes | setup +4.8 ps (`func`, SS), hold +2.6 ps (`shift`, FF) in sign-off | r15 |
| Clock, top | as the tile | setup +31.4 ps (`func`, SS), hold +3.1 ps (FF, both modes) in sign-off | r15 |
| Flat timing, tile to tile and top to tile | met at SS and FF in both modes | setup +31.4 ps (SS) and hold +3.1 ps (FF) overall, tile 7 to the output registers +108.9 ps and +23.8 ps | r15, `make flat-timing` |
| Throughput | one crossing every 28 cycles | 28 cycles between results | r15, testbench `workload` |
| Latency | 64 cycles at most | 47 cycles | r15, testbench `workload` |
| Tile size | about 24,000 cells (ceiling 48,000) | 45,144 cells synthesized at `J = 2` | r01, r15 |
| Top size | about 12,000 cells | 12,747 cells synthesized, 14,784 placed with 518 tie cells | r15 |
| Die area | tile 10,800 um2, top 183,000 um2 | tile 10,735 um2, top 180,633 um2 | r15 |
| Starting utilization | 54% per tile | 53.9% at floorplan, 56.4% placed | r15, `make tile-check` |
| Channels | 10 um at most | 8.03 um between tiles, 8.02 um to tile 0 | r15, `make top-check` |
| SLVT share | 35% of logic cells at most | tile 31.7%, top 18.9% after the ECO | r15, `make vt-share-tile`, `make vt-share-top` |
| Pin pairing | every east pin at its west partner's offset | 876 of 876 pairs on each of the 7 abutments | r15, `make top-check` |
| Routing layers | tile M1 to M6, top M1 to M7 | as required, by sign-off's routing check at both levels | r15 |
| Static IR drop | 1% in a tile, 2% in the top, 3% together | tile 0.30% (VDD) and 0.27% (VSS), top 1.84% and 1.93%, 2.14% and 2.20% together | r15, `make ir-split` |
| Clock skew, overall | 100 ps over all registers | 97.8 ps at SS, 66.9 ps at FF | r15, `make clock-skew` |
| Clock skew, neighbours | 30 ps at FF with OCV | missed: 21.0 to 45.7 ps mean, four of eight crossings over 30 ps; best trunk tried 21.0 to 34.7 ps mean, the same four over 30 ps for the worst pair, not released | r15, r19, `make clock-skew` |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 100% and 97.7% | r15 |
| Mutants | 85% of 30, 70% of 20 in control | tile 29 of 30 and 18 of 20, top 29 of 30 and 19 of 20 | r15 |
| Scan shift | every chain of the assembled top | all 5 chains pass (7,959, 7,959, 7,959, 7,940 and 559 flops) | r15, `make scan-shift-top` |
| Four-state reset | no unknown control output after reset | passes | r15, `make xcheck` |
| Sign-off | SIGNOFF PASS at both levels | both SIGNOFF PASS under the release bars, tile 28 checks, top 31 | r15 |

Every figure of the table comes from run r15 on commit a5580c3, except the tile sizes at other values of `J` (run r01) and the best trunk tried for the neighbour skew (run r19, with the change in `runs/r17_trunk_spacing.patch`, `runs/r18_trunk_lags.patch` and `runs/r19_eco_fresh_session.patch`). The RTL is frozen at commit cac4aa1. Later RTL changes need a reason from a report, a review or a failing test.

## Estimates

- Paths through the track buffers are estimates. The buffer `fakeregfile_128x64` has a typical Liberty view only, which every corner reads with 10% of derate each way, and no layout, so its abstract stands in for it in the design-rule and connectivity checks.
- The top is signed off through the tile's timing models, which are written at fixed pin slews. Flat timing of the assembled top is the reference between the levels, and it meets setup and hold on every crossing.
- The IR drop assumes ideal bumps on the specification's 21.6 um array with 16 um pads, which is an assumption of this design, not a package rule.
- The power figure (229.2 mW at SS on the sustained workload) has no glitch power, since its activity comes from a simulation without cell delays.
- The design-rule check of the top runs on a sample of the die's windows, and the kit has no device-level LVS deck and no antenna rules.

## Known limitations

- The east feed's padding search corrects its placement estimate by the lag that extraction showed in run r11 (27 ps at SS, 16 ps at FF). A change to the output stage or the trunk needs the lag measured again. The top's spread over all registers, 97.8 ps at SS, is within 2.2 ps of its target.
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

The flow needs Yosys (with its built-in `read_slang`), OpenROAD, Verilator, Icarus Verilog, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, as installed on the project's machines. Sign-off is the installed `signoff` command, which the project needs and does not contain. Its configurations are `signoff/djt_tile.toml`, `signoff/murex_djt.toml` for release 1.0's top and `signoff/murex_djt_fake_flag.toml` for release 1.1's, and the misses that are still open are listed in `signoff/pending`. The scan stitch feeds tile 0's four scan inputs from the top's chains, which the RTL ties low; the top's configuration lists those four pins under `[[inserted]]`, held at 0 in `func`, where a tile reads them only under `scan_en`, and the scan shift flush of the assembled top (`make scan-shift-top`) is their test.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-test, the check that the committed cases of both releases equal the generator's, `signoff run --only lock,design,bench,coverage,mutants` on both levels and on release 1.1's patched RTL, release 1.1's synthesis with `signoff run --early` on it, the tile's flow through global placement with its checks, `signoff run --early` on both levels, the floorplan and scan check of the placed tile and the four-state reset simulation. CI routes no tile, so it builds the top's floorplan and power grid on an abstract and timing models written from the placed tile (`TILE_VIEWS_FROM=global_place`, in `handoff_global_place` and `murex_djt_tile_global_place` under the build folder). `make top-check-floorplan` then holds that floorplan to its targets: the buffers' places and orientations, the tiles on the track period in one row, the notch blocked on every routing layer, the pin sides, the channel widths and the routing layers. `make top-check-floorplan-fault` shows the check failing on a floorplan with a tile moved off the track period, a buffer turned upright or the notch open on M5. Other targets:

| Target | Builds |
|---|---|
| `make tile-eco`, `make top-eco` | each level from its RTL through routing, fill, GDS and the ECO stage, under `build/` |
| `make -k -j2 signoff` | both levels to GDS, `signoff run` on each (the tile's beside the top's build), the hand-off views and every own check |
| `make eco-sources` | the copy of the RTL and testbench with release 1.1's patches (`eco/`), in `build/fake_flag` |
| `make eco-synth`, `make eco-route` | release 1.1's synthesis, and its ECO on release 1.0's routed top (`flow/functional_eco.tcl`), in `build/murex_djt_fake_flag` |
| `make eco-handoff`, `make own-checks-fake-flag` | release 1.1's hand-off views of both levels in `build/handoff_fake_flag`, and the own checks on its top |
| `make signoff-fake-flag`, `make ir-split-fake-flag` | `signoff run` on release 1.1's top, and its IR split |
| `make eco-picture` | the ECO's cells over release 1.0's layout, into `doc/images/murex_djt_fake_flag_eco.png` |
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
