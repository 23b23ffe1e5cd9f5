Runs
====

One row for each run of the flow that decided something. Figures are at SS with 5% OCV and 27 ps of setup uncertainty unless the record says otherwise. Hold is at FF. Each record gives the tool's lines, the diagnosis and the figures before and after.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - djt_tile, J = 2, 3, 4
     - synthesis
     -
     -
     -
     -
     -
     - 5,300, 7,609, 9,871 (cells)
     - r01_jets_per_tile.rst
   * - r03a
     - djt_tile, J = 2
     - detailed placement, trial global route
     - 0 (-22.7 at route)
     - 0 (-290.6 at route)
     - -1.7
     - 0
     -
     - 10,945 (die)
     - r03_tile_placement.rst
   * - r03b
     - djt_tile, J = 3
     - detailed placement, trial global route
     - -2.3 (-48.8 at route)
     - -3.3 (-2,509 at route)
     - -0.5
     - 0
     -
     - 15,537 (die)
     - r03_tile_placement.rst
   * - r04
     - murex_djt
     - detailed placement, trial global route
     - 0 (-24.9 at route)
     - 0
     - -11.9
     -
     -
     - 180,610 (die, L outline inside)
     - r04_top_placement.rst
   * - r05
     - djt_tile, J = 2
     - clock tree, routing, fill, GDS
     - 0 (+76.3 by the flow's extraction)
     - 0
     - -15.0 (flow), -2.4 (sign-off)
     - 0
     - 0
     - 10,735 (die)
     - r05_tile_route.rst
   * - r06
     - djt_tile, J = 2
     - ECO (net rename), full sign-off
     - -2.5 (sign-off, 3 outputs)
     - -2.7
     - -2.4 func, -17.2 shift
     - 0
     - 0
     - 10,735 (die)
     - r06_tile_signoff.rst
   * - r07
     - murex_djt
     - clock tree, global route (detailed route stopped)
     - -17.6
     - -17.6
     - -20.7
     - 0
     -
     - 180,610 (die)
     - r07_top_clock_route.rst

   * - r08
     - djt_tile, J = 2
     - extraction through SPEF, ECO stage, full sign-off
     - +4.8 (sign-off)
     - 0
     - +2.6 (sign-off, both modes)
     - 0
     - 0
     - 10,735 (die)
     - r08_tile_extraction_eco.rst
   * - r09
     - murex_djt
     - clock tree, routing, fill, GDS, ECO, full sign-off
     - -35.8 (sign-off, 5 paths)
     - -68.0
     - +0.6 func, -100 shift (sign-off, 2 scan-input paths)
     - 0
     - 0
     - 180,610 (die)
     - r09_top_route.rst
   * - r10
     - murex_djt
     - clock tree, global route (trial)
     - +4.8 (-27.5 before repair)
     - 0
     - -9.8 (scan shift paths)
     - 0
     -
     - 180,610 (die)
     - r10_top_clock_balance.rst
   * - r11
     - djt_tile and murex_djt
     - rebuilt from an empty build folder, full sign-off of both levels
     - tile +4.8, top +20.7 (sign-off)
     - 0
     - tile +2.6, top +4.9 (sign-off)
     - 0
     - 0 (both levels)
     - 10,735 and 180,630 (die)
     - r11_rebuild_signoff.rst
   * - r12
     - murex_djt
     - floorplan to ECO with own tie cells and the east feed's lag, full sign-off
     - +23.0 (flat, SS)
     - 0
     - +4.1 (flat, FF)
     - 0
     -
     - 180,630 (die)
     - r12_top_ties_clocks.rst
   * - r13
     - murex_djt
     - floorplan to ECO on corrected tile models, balanced output and lockup clocks, SIGNOFF PASS
     - +31.4 (sign-off)
     - 0
     - +3.1 (sign-off, both modes)
     - 0
     - 0
     - 180,630 (die)
     - r13_top_views_clocks.rst
   * - r14
     - murex_djt
     - clock tree to fill with clean quad nets; ECO stopped (DRT-1231); neighbour skew measured before the ECO, not adopted
     - +10.5 (flow, after fill)
     - 0
     - -39.9 (flow, after fill)
     - 0
     - 0
     - 180,630 (die)
     - r14_trunk_balance.rst
   * - r15
     - djt_tile, murex_djt
     - release 1.0 from a clean checkout: both levels to ECO, SIGNOFF PASS under the release bars, own checks
     - +4.8, +31.4 (sign-off)
     - 0
     - +2.6, +3.1 (sign-off)
     - 0
     - 0
     - 10,735, 180,630 (die)
     - r15_release.rst
   * - r16
     - djt_tile, murex_djt
     - one make command from an empty build folder: both levels to ECO, SIGNOFF PASS under the release bars, own checks and IR split
     - +4.8, +31.4 (sign-off)
     - 0
     - +2.6, +3.1 (sign-off)
     - 0
     - 0
     - 10,735, 180,630 (die)
     - r16_empty_build.rst
   * - r17
     - murex_djt
     - trunk with taps of its own and spaced wires: routed; the ECO stopped at a pin without access point (DRT-1231) and a retry in the same session left 133 violations; a fresh session routed it clean
     - +0.8 (flow)
     - 0
     - -4.2 (flow)
     - 0
     - 0
     - 180,630 (die)
     - r17_trunk_spacing.rst
   * - r18
     - murex_djt
     - run r17's trunk with its padding corrected by the measured lags: routed; the ECO stopped at the same pin
     - +15.6 (flow)
     - 0
     - -0.2 (flow)
     - 0
     - 0
     - 180,630 (die)
     - r18_trunk_lags.rst
   * - r19
     - djt_tile, murex_djt
     - run r18's trunk through an ECO that routes again in a fresh session: both levels SIGNOFF PASS without the release bars, own checks but the neighbour skew; not released
     - +4.8, +22.1 (sign-off)
     - 0
     - +2.6, +5.3 (sign-off)
     - 0
     - 0
     - 10,735, 180,630 (die)
     - r19_eco_signoff.rst
   * - r20
     - murex_djt, release 1.1
     - bench, coverage and mutation check of the patched RTL on the fake flag's cases, all 11 runs passing, 29 of 30 and 19 of 20 mutants caught
     -
     -
     -
     -
     -
     -
     - r20_fake_flag_tests.rst
   * - r21
     - murex_djt, release 1.1
     - release 1.0 rebuilt from an empty folder (both levels SIGNOFF PASS under the release bars), then the fake flag's ECO on its routed top: 79 cells added, 19 removed, every sign-off check but the nets rerouted goal, own checks but the neighbour skew
     - +33.0 (sign-off)
     - 0
     - +2.6 (sign-off)
     - 0
     - 0
     - 180,630 (die)
     - r21_release_1_1.rst
   * - r22
     - djt_tile, murex_djt, release 1.1
     - release 1.0 by make signoff from an empty folder (both levels SIGNOFF PASS), three changes to the ECO stage (nets rerouted 184, 171, 121 against 160), then release 1.1 SIGNOFF PASS under the release bars with 54 cells added; own checks but the neighbour skew
     - +33.2 (sign-off)
     - 0
     - +3.1 (sign-off)
     - 0
     - 0
     - 180,630 (die)
     - r22_release_1_1_eco_size.rst
   * - r23
     - djt_tile, murex_djt, release 1.2
     - the fake flag and the kept handshake in the RTL and scan_en timed in shift, the top built again (tile byte for byte as release 1.0), three ECO margins (two SE pins at -3.3 ps, then DRT-1231, then clean) and a clock buffer for the ring chain's lockup latch, both levels SIGNOFF PASS under the release bars; own checks but the clock skew
     - +16.4 (sign-off)
     - 0
     - +4.6 (sign-off)
     - 0
     - 0
     - 180,630 (die)
     - r23_release_1_2.rst
   * - r24
     - djt_tile, murex_djt, release 1.2
     - both levels built again from an empty folder by make signoff (databases byte for byte those of r23), then the top's ECO with a third pad buffer for the lockup latches into tile 0, both levels SIGNOFF PASS under the release bars; own checks but the neighbour skew, spread over all registers 91.1 ps at SS
     - +16.5 (sign-off)
     - 0
     - +4.6 (sign-off)
     - 0
     - 0
     - 180,630 (die)
     - r24_release_1_2_rebuild.rst

Other records:

- r02_mutation_baseline.rst: the mutation check could not start, and the RTL construct that caused it.
