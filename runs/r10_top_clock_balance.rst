r10: the top's clock tree balanced at both corners, and the output stage beside tile 7
=====================================================================================

Run r09 left the top's clocks, its port budgets and the paths from tile 7 to the output registers failing. This run took the top from its RTL to global routing with a new clock tree and an open east margin (``build/top_trial2``, 4 threads, on the tile views of run r08) to judge both before a detailed route.

Clock tree
----------

The tree of run r09 was read register by register on its placement estimate. The clock gates were not the cause: the gated registers of the west arm arrived within 35 ps of each other and about 20 ps after the free-running ones. Three faults were found instead.

- The west arm's tree hung on the root through 18 weak buffers of padding, which are 1.9 times slower at SS than at FF (24.7 ps against 13.2 ps a stage). The trunk to the tiles is 1.45 times slower, and a tile's own tree 1.53 times. No padding count could place the west arm beside the tiles at both corners, so the search settled 70 ps late at SS and 25 ps early at FF, and the output registers on the trunk came out early at SS and late at FF against the input registers.
- Each track buffer's clock pins hung on the nearest leaf buffer of the registers. The macro's load made those leaves up to 100 ps late, with 155 to 224 ps of clock slew at the buffers and 125 to 134 ps at the input registers on them at TT (limit 60 ps). These are the late port registers of sign-off's clock check.
- The lockup latches into tile 0 hung on tile 0's pair buffer 80 um away, with 76 to 119 ps of clock slew.

The west arm's tree now hangs on the west quad of the trunk, as the output registers' feed hangs on the east quad, so that it sees the trunk's mix of wire and cell delay. Its own tree is longer than a tile's, so the padding moved to the tiles' pairs: a signed count pads the west tap or each pair, chosen as before against 30 ps at FF and 100 ps at SS. Each track buffer has a leaf buffer of its own from the parent of the nearest leaf. The lockup latches have a buffer on the west tap in the clock strip above tile 0; placed beside them, it was carried 330 um east by the legaliser and gave tile 0's scan inputs -261 ps of setup. Whole-stage padding also lines up the free-running registers with the gated ones and the output registers with the west arm where a stage helps.

Output stage
------------

The east margin beside tile 7 now keeps its rows. The output registers are placed beside tile 7's east pins and their repeaters along the margin, instead of in the south strip at the end of 150 um of unbuffered wire. The south strip holds the rest of the output stage and carries the ranked jets to their pins with no overflow, so review finding R12 stays met.

Results
-------

Clock arrivals on the placement estimate, mean over the registers of each group (ps):

.. list-table::
   :header-rows: 1

   * - Group
     - r09, SS
     - r09, FF
     - r10, SS
     - r10, FF
   * - tile registers (tile pin and view insertion)
     - 580.8
     - 396.1
     - 626.1
     - 417.7
   * - west arm registers
     - 658.0 (509.6 to 738.2)
     - 370.9 (352.8 to 413.0)
     - 618.8 (471.1 to 643.1)
     - 417.3 (338.5 to 433.9)
   * - output registers
     - 608.1
     - 417.8
     - 611.6
     - 420.4
   * - padding
     - 18 at the root
     -
     - 1 on each pair
     -

The west arm's minimum is the lockup latches, which now arrive with tile 0's pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
     - r10
   * - cells after placement, SLVT share, utilization
     - 14,185, 24.1%, 50.7%
     - 14,204, 24.1%, 50.7%
   * - after the tree: setup, hold
     - 0, +3.0 ps
     - +9.9 ps, +3.1 ps
   * - global route: overflow, usage
     - 0, 10.6%
     - 0, 7.5%
   * - setup at global route, before and after repair
     - -123.5 ps, -4.3 ps
     - -27.5 ps, +4.8 ps
   * - hold at global route after repair
     - not recorded
     - -9.8 ps (scan shift paths between the track and jet registers, left to the ECO)

The setup misses before repair were ``u_output.result_valid`` and one clock gate enable, both in the west arm's control. The run was stopped at the start of detailed routing, since the final top run also takes the tile views and power grid of later changes.

Not checked here: the routed timing, the sign-off clock check and the flat timing, which the full top run gives.
