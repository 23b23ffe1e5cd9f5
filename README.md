# murex-djt

murex-djt is a displaced-jet track-counting trigger engine for one phi sector of a Level-1 correlator, hardened in ASAP7 at 1.12 GHz. Every 28 cycles it takes the 224 tracks of a bunch crossing and 16 calorimeter jets, counts the prompt and displaced tracks inside each jet's cone, applies the displaced-jet cuts and sends out the four highest-pT passing jets. It has two levels: eight identical tiles `djt_tile` in a row, and the top `murex_djt` with the eight track buffers, the feeders, the control and the configuration ring, on an L-shaped outline.

![murex_djt placed: the west arm with the eight track buffers, the tile row across the south arm and the notch above it](doc/images/murex_djt_place.png)

The top after detailed placement (run r04): the eight track buffers in the upper west arm, the feeders and control below them next to tile 0, the eight tiles in a row, and the blocked notch in the north-east corner. `doc/images/djt_tile_final.png` shows the routed and filled tile of run r05. Both pictures are drawn by `flow/image.py` from the databases.

The design is **not signed off**. The table gives each target with the figure measured so far and the run that measured it (records in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, tile | 893 ps at SS and FF with 5% OCV, both modes | routed; sign-off misses setup by 2.5 ps on 3 east outputs, hold by 2.4 ps on 1 input (func) and by up to 17 ps on the test controls (shift) | r06 |
| Clock, top | as the tile | placed WNS 0 ps; after the clock tree and global route -17.6 ps on scan paths, detailed route not converged | r04, r07 |
| Throughput | one crossing every 28 cycles | 28 cycles between results | testbench `workload` |
| Latency | 64 cycles at most | 47 cycles | testbench `workload` |
| Tile size | about 24,000 cells (ceiling 48,000) | 45,144 cells synthesized at `J = 2`, 49,663 placed | r01, r06 |
| Top size | about 12,000 cells | 12,439 cells | r04 |
| Starting utilization | 54% per tile | 54.0% at floorplan, 59.0% routed | r03, r06 |
| Channels | 10 um at most | 8.03 um between tiles, 8.02 um to tile 0 | r04 |
| SLVT share | 35% of cells at most | tile 33.0%, top 25.6% after placement | r03, r04 |
| Pin pairing | every east pin at its west partner's offset | 876 of 876 pairs | `make tile-check` |
| Routing layers | tile M1 to M6, top M1 to M7 | tile wires on M1 to M6 only | r06 |
| Static IR drop | 1% in a tile, 2% in the top | tile 0.30%; top not analysed | r06 |
| Clock skew | 100 ps overall, 30 ps between neighbours | tile 29.8 ps inside (sign-off); neighbouring tiles 3.6 ps and tile 0 against its feeders 18.5 ps at FF on the placement estimate; single west-arm registers up to 167 ps from the tiles at SS | r06, r07 |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 100% and 97.7% | r06, `make ci` |
| Mutants | 85% of 30, 70% of 20 in control | top 29 of 30 and 17 of 20, tile 27 of 30 and 17 of 20 | r02, r06 |
| Sign-off | SIGNOFF PASS at both levels | tile: 25 checks pass, slack and record open; top: not run | r06 |
| Flat timing, tile to tile and top to tile | met at SS and FF | not run | |

Closed: the specification and interface manual, the RTL of both levels at full size, the reference model and testbench, coverage and the mutation bars, constraints of both levels and modes, the flow of both levels through placement at 893 ps, and the tile routed to a DRC- and LVS-clean GDS. Open: the tile's last slack misses, the top's detailed route and GDS, the hand-off views, the top's sign-off run, and the project's own scripts for flat timing, skew across tiles and the scan shift simulation (`signoff/pending`). The figures come from the commit that adds this table.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and budgets.
- `doc/interface.rst`: ports, words, ring registers, resets and collision outcomes, to verify from.
- `doc/verification.rst`: the reference model, the testbench runs and the project's own checks.
- `doc/design_review.rst`: findings of the plan's review and what covers each.
- `runs/index.rst`: the table of runs and a record of each run that decided something.

## Tools

The flow needs Yosys (with its built-in `read_slang`), OpenROAD, Verilator, Icarus Verilog, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, as installed on the project's machines. Sign-off is the installed `signoff` command, which the project needs and does not contain. Its configurations are `signoff/djt_tile.toml` and `signoff/murex_djt.toml`, and the misses that are still open are listed in `signoff/pending`.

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
