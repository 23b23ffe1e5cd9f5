# murex-djt

murex-djt is a displaced-jet track-counting trigger engine for one phi sector of a Level-1 correlator, hardened in ASAP7 at 1.12 GHz. Every 28 cycles it takes the 224 tracks of a bunch crossing and 16 calorimeter jets, counts the prompt and displaced tracks inside each jet's cone, applies the displaced-jet cuts and sends out the four highest-pT passing jets. It has two levels: eight identical tiles `djt_tile` in a row, and the top `murex_djt` with the eight track buffers, the feeders, the control and the configuration ring, on an L-shaped outline.

![murex_djt routed: the west arm with the eight track buffers, the tile row across the south arm and the notch above it](doc/images/murex_djt_final.png)

The routed and filled top of run r09: the eight track buffers in the upper west arm, the feeders and control below them next to tile 0, the eight tiles in a row with 8 um channels, and the blocked notch in the north-east corner. `doc/images/djt_tile_final.png` shows the routed and filled tile, and `doc/images/murex_djt_place.png` the top after placement (run r04). The pictures are drawn by `flow/image.py` from the databases.

The tile is signed off: its full run ends in SIGNOFF PASS (27 checks, run r08). The top is routed to GDS and has had a full sign-off run, which leaves the misses listed in `signoff/pending` and below, so the design as a whole is **not signed off**. The table gives each target with the figure measured and the run that measured it (records in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, tile | 893 ps at SS and FF with 5% OCV, both modes | met after the ECO: setup +4.8 ps (func SS), hold +2.6 ps (shift FF), +4.7 ps (func FF) at sign-off | r08 |
| Clock, top | as the tile | hold met in both modes after the ECO; setup -35.8 ps on 5 paths from tile 7 to the output registers (long wires with one buffer) | r09 |
| Throughput | one crossing every 28 cycles | 28 cycles between results | testbench `workload` |
| Latency | 64 cycles at most | 47 cycles | testbench `workload` |
| Tile size | about 24,000 cells (ceiling 48,000) | 45,144 cells synthesized at `J = 2` | r01, r08 |
| Top size | about 12,000 cells | 12,763 cells synthesized, 14,185 placed | r09 |
| Starting utilization | 54% per tile | 54.0% at floorplan, 59.1% routed | r03, r08 |
| Channels | 10 um at most | 8.03 um between tiles, 8.02 um to tile 0 | r04 |
| SLVT share | 35% of cells at most | tile 33.0%, top 24.1% after placement | r03, r09 |
| Pin pairing | every east pin at its west partner's offset | 876 of 876 pairs | `make tile-check` |
| Routing layers | tile M1 to M6, top M1 to M7 | as required, by sign-off's routing check at both levels | r08, r09 |
| Static IR drop | 1% in a tile, 2% in the top | tile 0.30% (1.89 mV); top 13.4% on VDD and 27.1% on VSS at the upper track buffers, fed from the stated bumps | r08, r09 |
| Clock skew | 100 ps overall, 30 ps between neighbours | tile 29.3 ps inside, port registers within 16.6 ps of their mean; top port registers up to 142 ps from their mean at SS, and the west arm's registers over 229 ps at SS on the placement estimate | r08, r09 |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 100% and 97.7% | r08, r09 |
| Mutants | 85% of 30, 70% of 20 in control | top 29 of 30 and 17 of 20, tile 27 of 30 and 17 of 20 | r02, r08 |
| Sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS; top: full run, misses in slack, electrical, clocks and IR, and two `tool:` rows | r08, r09 |
| Flat timing, tile to tile and top to tile | met at SS and FF | every tile-to-tile and top-to-tile-0 path met at SS in `func` (setup +82 ps, hold +160 ps at least); tile 7 to the output registers -32.8 ps | r09 |
| Scan shift through every chain | every chain of the assembled top | all 5 chains pass (7,959, 7,959, 7,959, 7,940 and 559 flops) | r09 |

The RTL is frozen at commit cac4aa1, its last change (the output stage's own reset register, from the top's global route). Later RTL changes need a reason from a report, a review or a failing test.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and budgets.
- `doc/interface.rst`: ports, words, ring registers, resets and collision outcomes, to verify from.
- `doc/verification.rst`: the reference model, the testbench runs and the project's own checks.
- `doc/design_review.rst`: findings of the plan's review and what covers each.
- `runs/index.rst`: the table of runs and a record of each run that decided something.

## Tools

The flow needs Yosys (with its built-in `read_slang`), OpenROAD, Verilator, Icarus Verilog, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, as installed on the project's machines. Sign-off is the installed `signoff` command, which the project needs and does not contain. Its configurations are `signoff/djt_tile.toml` and `signoff/murex_djt.toml`, and the misses that are still open are listed in `signoff/pending`. The scan stitch feeds tile 0's four scan inputs from the top's chains, which the RTL ties low; the top's configuration lists those four pins under `[[inserted]]`, held at 0 in `func`, where a tile reads them only under `scan_en`, and the scan shift flush of the assembled top (`make scan-shift-top`) is their test.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-test, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the tile's flow through global placement with its checks, `signoff run --early` on both levels, the floorplan and scan check of the placed tile and the four-state reset simulation. Other targets:

| Target | Builds |
|---|---|
| `make tile-eco`, `make top-eco` | each level from its RTL through routing, fill, GDS and the ECO stage, under `build/` |
| `make signoff` | both levels to GDS, `signoff run` on each, the hand-off views and every own check |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make own-checks` | the project's own checks on the built levels, each with its fault demonstration |
| `make scan-shift-tile`, `make scan-shift-top` | the scan shift flush of the routed tile and of the assembled top |
| `make flat-timing`, `make clock-skew` | flat timing and clock skew of the assembled top at SS and FF |
| `make tile-check`, `make top-check` | the floorplan and scan check of the placed level |
| `make xcheck` | the four-state reset simulation in Icarus |
| `make cases` | the testbench cases from the reference model |
| `make bumps` | the top's bump feed points in its sign-off configuration |

Stages rerun when the content of their inputs changes. `THREADS` sets the thread count of every tool (default 8).
