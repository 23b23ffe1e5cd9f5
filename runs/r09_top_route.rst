r09: the top routed to GDS
==========================

The top was built from its RTL through detailed routing, fill, GDS and the ECO stage on the tile's views from run r08 (``make top-eco``, 8 threads). Three changes since run r07 made the route converge:

- The scan chains on ``clk`` have a second top segment. The west arm's flops still lead into tile 0, and the output registers under tile 7 now sit between tile 7's scan outputs and the ``scan_out`` pins beside them. In run r07 the chains came back from the output strip to tile 0 over about 600 um, and those scan inputs, which are timed in ``func``, missed setup by 17.6 ps at global route.
- The output stage registers the core reset once for itself. The path from the west arm's synchroniser to ``result_valid`` (650 um of buffered wire) missed setup by 28 ps at global route in a trial of the new chains. With the register it has a whole cycle.
- The tile's timing models now carry the tile's wires (run r08), so the top's padding follows a tile insertion delay of 176.1 ps at SS and 115.0 ps at FF instead of 132.5 and 78.5.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis
     - 12,763 cells, 3,884 flops, 14 clock gates
     - 20 s
   * - placement
     - 14,185 cells, WNS 0, utilization 50.7%, SLVT share 24.1%
     - 8.4 min to detailed placement
   * - clock tree
     - 18 padding buffers, 2,674 hold buffers, WNS 0, hold +3.0 ps
     - 3.5 min
   * - global route
     - no overflow (10.6% usage), -123.5 ps before repair, -4.3 ps after it
     -
   * - detailed route
     - 0 violations after four passes (4,411, 400, 200, 0)
     - 59 min for the stage, 17 GB
   * - fill and GDS
     - timing on the extracted wires: setup -76.5 ps on 31 endpoints, hold -11.9 ps (``func``) and -77.4 ps (``shift``)
     - 1.7 min
   * - ECO
     - 87 cells resized, 9 hold buffers, 137 delay cells, 792 nets routed again, 0 router violations
     - 58 min, 18 GB

The placement estimate of the clock tree shows the spread that the skew targets are judged on:

::

    ss  tile flops  580.8 ps (view insertion 176.1)
    ss  west flops  min 509.6 mean 658.0 max 738.2 ps
    ss  east flops  min 572.5 mean 608.1 max 652.7 ps
    ff  tile flops  396.1 ps (view insertion 115.0)
    ff  west flops  min 352.8 mean 370.9 max 413.0 ps
    ff  east flops  min 399.1 mean 417.8 max 456.4 ps

The tree builder makes one tree for the clock gates and one for the free-running registers of the west arm and balances them only coarsely, so the west arm's registers spread over 229 ps at SS on their own.

ECO and sign-off
----------------

The ECO stage (run r08) took the top's hold misses to nothing: after it, the stage's own sessions find the worst hold at +0.57 ps in ``func`` (SS) and +3.70 ps in ``shift`` (FF). Its setup repair could only resize the drivers of the paths from tile 7's east pins to the output registers under it, which run on long wires with one buffer each (0.49 ns of slew at the register), and left five of them short.

The full sign-off run on ``eco.odb`` (``signoff run signoff/murex_djt.toml``) passed ``lock``, ``design``, ``bench``, ``coverage``, ``mutants``, ``size``, ``placement``, ``antenna``, ``gatesim``, ``grid``, ``parasitics``, ``corners``, ``power`` and ``macros``; those with a pending row from before the route failed only on that stale row. ``structure`` and ``crossings`` then passed in runs of their own (``--only structure,crossings``) once the lockup latches, the reserved track bits and the crossings were listed. The misses:

::

    fail setup/func/SS: -0.035766 ns, u_tile7/merge_east_data[240] to u_output.result_data[240]$_DFFE_PP_/D; 5 of 14998 endpoints miss
    fail hold/shift/SS: -0.10028 ns, scan_in[1] to u_sequencer.crossing[92]$_DFFE_PP_/SI; 2 of 14999 endpoints miss
    fail slew/func/SS: 100 pins over; worst _18709_/SE 0.6904 ns (at most 0.32), _10789_/B 0.4902 ns (at most 0.32)
    fail macros: 4 of 8184 macro inputs differ from the synthesised netlist: u_tile0/scan_in[0] ... [3]

When this record was written the run was still in its DRC check, after 45 minutes, and ``levels``, ``goals``, ``faults`` and ``record`` had not been judged, so they stay on the pending list unjudged. The tile's passing run was made beside this one, so ``levels`` waits for the top's next run.

The slew misses are on the scan enable, which the flow's repairs leave alone because it is held by case analysis in ``func``, and on the same long wires into the output registers. The scan inputs of tile 0 differ from the RTL because the stitch puts the west arm's chain segments in front of them, and ``[[inserted]]`` names only ports of the top, so the equivalence and RTL checks cannot be told. The scan shift flush stands in for them.

Own checks
----------

The scan shift flush of the assembled routed top (``make scan-shift-top``, Verilator, 15.5 minutes) passes on all five chains: 7,959, 7,959, 7,959 and 7,940 flops on ``clk`` through the west arm, the eight tiles and the output registers, and 559 on ``cfg_clk``, each compared over more than 8,000 shifted bits. The tile alone passes with 891, 891, 891 and 889 flops.

Flat timing of both netlists with each tile's SPEF on its instance (``make flat-timing``) at SS in ``func``:

::

    group            setup_ps  violators      hold_ps  violators
    all                 -32.8          4        -81.4        357
    tile0_tile1         114.4          0        164.7          0
    tile6_tile7         108.5          0        172.1          0
    top_tile0           114.5          0        184.3          0
    tile7_top           -32.8          4         49.6          0

At FF in ``func``:

::

    group            setup_ps  violators      hold_ps  violators
    all                 144.5          0         -9.2         11
    tile0_tile1         305.8          0         78.5          0
    tile5_tile6         303.6          0         76.2          0
    top_tile0           397.0          0         27.8          0
    tile7_top           171.6          0         -9.2         11

Every path between neighbouring tiles and from the top into tile 0 has more than 80 ps of setup and 160 ps of hold at SS, and 76 ps and 27.8 ps of hold at FF. The 11 hold misses at FF run from tile 7 into the output registers. Sign-off times them through the tile's model and finds them met, so the model gives tile 7's outputs 9 ps or more of extra delay at FF, a difference that only the flat check shows. The setup misses are the paths from tile 7 to the output registers that sign-off also finds. The hold violators are the top's input registers. In the flat session the port budgets count from the mean clock arrival over every register, the tiles' included, which lies later than the mean over the top's own registers that sign-off uses, so those input paths are judged against a later strobe than in sign-off. This is a weakness of the flat check, not a miss that sign-off confirms.

In ``shift`` at SS every crossing group is met as well (tile to tile 161 ps of hold or more, top into tile 0 184 ps), and the 376 hold violators are again the top's input registers. The clock skew script had not run when this record was written.

The top was built on the tile's views from the first ECO pass of run r08. The tile's second pass changed its views (cell area and the scan enable nets), and sign-off of the top reads the new ones. ``make`` therefore rebuilds the top from its floorplan before it can reproduce this run.
