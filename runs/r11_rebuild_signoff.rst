r11: both levels rebuilt from an empty build folder and signed off
==================================================================

The build folder of runs r08 to r10 was lost with its machine, so both levels were built again from the committed files on a new machine, with ``build/`` empty: the tile through its ECO (``make tile-eco THREADS=8``), then the tile's sign-off beside the top's build, the top's sign-off and the own checks, as ``make -k -j2 signoff THREADS=8 SIGNOFF_CORES=4`` orders them. The top carries every change since run r09: the output stage beside tile 7 and the west arm's tree on the trunk's west quad (run r10), the scan enable repaired without its case analysis, the clock gates timed in ``shift`` by the flow, the power grid and bump array of the specification, section Layers and power, and the tile's timing models with early and late arcs.

An earlier start of the top's detailed route on the old machine was ended by the machine's shutdown. Its placement, clock tree and global route gave the same figures as this run (21.1 ps of setup and -1.1 ps of hold after the tree), which shows that the stages repeat at a fixed thread count.

Tile
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time (8 threads)
   * - synthesis
     - 45,144 cells
     - 41 s
   * - placement
     - 47,581 cells, WNS 0, hold -1.0 ps, utilization 56.4%, SLVT share 33.0%
     - 3.5 min from the floorplan
   * - clock tree
     - WNS 0 (+26.7 ps), hold +3.8 ps; registers at 203.2 to 233.7 ps at SS, 124.2 to 143.1 ps at FF
     - 2.1 min
   * - global route
     - no overflow (30.3% usage), -8.5 ps before repair, +2.5 ps after it, no antenna violation
     -
   * - detailed route
     - 0 violations after seven passes (6,280, 539, 235, 6, 3, 3, 0)
     - 21 min for the stage, 15 GB
   * - fill and GDS
     - setup +76.3 ps, hold -15.0 ps by the flow's extraction
     - 49 s
   * - ECO
     - 63 hold buffers, 117 cells moved, 197 nets routed again, 0 router violations; setup +5.0 ps, hold +4.7 ps
     - 19 min, 15 GB

The ECO's database is the same file, byte for byte, as the one that the previous build folder held after run r08's changes (SHA-256 ``75af8f3e...``), although every stage now read the kit's Liberty with the clock gates' arcs made unconditional, where only the ECO had before. The change of those arcs altered no decision of the tile's earlier stages.

The tile's sign-off run (``signoff run signoff/djt_tile.toml -j 4 --record``, 22 minutes) ends in ``SIGNOFF PASS djt_tile: 27 passed``, with the figures of run r08: setup +4.771 ps, hold +2.576 ps, 18.482 mW, 10,735 um2 of die, a latency of 47 cycles and a crossing every 28 cycles. The drop is 1.89 mV (0.30%) on VDD and 1.70 mV (0.27%) on VSS.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time (8 threads)
   * - placement
     - 14,226 cells, WNS 0, utilization 50.7%, SLVT share 24.0%
     - 7 min from the floorplan
   * - clock tree
     - 1 padding buffer on each pair of tiles, 1 on the east feed; setup +21.1 ps, hold -1.1 ps
     - 2.3 min
   * - global route
     - no overflow (7.4% usage), setup -36.9 ps before repair and +15.9 ps after it, hold -3.5 ps
     -
   * - detailed route
     - 0 violations after five passes (4,141, 510, 232, 3, 0)
     - 38 min for the stage, 18 GB
   * - fill and GDS
     - setup +97.2 ps, hold -19.5 ps by the flow's extraction
     - 1.5 min
   * - ECO
     - 194 hold buffers, 367 cells moved, 674 nets routed again, 0 router violations; setup +23.4 ps, hold +5.2 ps
     - 36 min, 19 GB

The output stage beside tile 7 took the paths from tile 7 to the output registers from -35.8 ps (run r09) to +139.4 ps of setup at SS in sign-off, and the worst setup of the top is now at the jet input registers (+20.7 ps, ``jet_data[73]``). Hold is met in both modes at every corner, at +4.9 ps at least (``shift``, FF). The scan enable's slew misses and the shift hold miss at ``scan_in[1]`` of run r09 are gone, and the drop of the top is within its 2%.

The top's sign-off run on this database (``signoff run signoff/murex_djt.toml -j 8 --record``, 61 minutes, 54 of them in DRC) passed every check but two. ``equiv`` and ``rtl`` pass with tile 0's four scan inputs listed under ``[[inserted]]``, ``drc`` finds no violation outside the rules that stock blocks break too, ``levels`` accepts the tile's passing run of the same GDS, the ``[[fault]]`` fails as it must, and the drop is 1.92% on VDD and 1.84% on VSS, worst at the clock buffer of ``u_ram5``. The misses:

::

    FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 6 pins over; worst u_core_reset_sync.capture_n$_DFF_PN0_/D 4.95 ns (at most 0.32)
    FAIL  clocks       13 of 16 items passed
          fail port_skew/func/SS/clk: 0.050862 ns (at most 0.04465), u_output.result_bx[2]$_DFFE_PP_/CLK at 0.6199,
               mean 0.569; 89 of 912 port registers over
          fail slew/func/TT: 98.839 ps (at most 60), scan_lockup_u_tile0_scan_in_0/CLK; 3 of 3893 pins over

Causes:

- Synthesis maps every constant one of the top to a single tie cell (``hilomap -singleton``). Its net runs from the two reset synchronisers to the write masks of all eight track buffers, 518 loads, and the flow's repairs leave a tie cell's net alone. The synchronisers' ``D`` and ``SETN`` see 4.95 ns of slew. The fix gives every load a tie cell of its own (``repair_tie_fanout`` in the top's floorplan).
- The output registers arrive 43 ps after the rest of the top's registers at SS (608 against 565 ps, means) and 14 ps after them at FF, where the clock tree's placement estimate gave 16 ps and -2 ps. The east feed's padding search, which chose one weak buffer on that estimate, now adds the lag that extraction showed (27 ps at SS, 16 ps at FF) before it compares the groups.
- The four lockup latches into tile 0 stand beside its scan inputs, 30 to 138 um up its west edge, and their buffer in the clock strip drives them over 130 um of wire. A second buffer now drives them from their middle.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make xcheck``
     - XCHECK PASS
   * - ``make tile-check``, ``make top-check``
     - 16 of 16 and 16 of 16 pass: tile utilization 53.9% at floorplan, channels 8.03 um and 8.02 um, 876 pin pairs on each abutment, chains of 891, 891, 891 and 889 flops in the tile and 752, 752, 752, 752, 79, 79, 79, 76 and 559 in the top
   * - ``make handoff-check``
     - both levels' views agree with their netlists; the faults fail as they must
   * - ``make scan-shift-tile``, ``make scan-shift-top``
     - all 4 chains of the tile and all 5 of the assembled top pass (7,959, 7,959, 7,959, 7,940 and 559 flops, 8,023 to 15,423 bits compared, Verilator build 8.4 min); the broken tile fails on chains 1 and 2
   * - ``make vt-share-tile``, ``make vt-share-top``
     - tile 31.7% (15,782 of 49,778 logic cells), top 19.2% (3,500 of 18,249)
   * - ``make ir-split``
     - VDD 0.300% + 1.921% = 2.221%, VSS 0.269% + 1.843% = 2.112%, limit 3%
   * - ``make flat-timing``
     - passes in both modes at SS and FF (below)
   * - ``make clock-skew``
     - fails at both corners (below)

Flat timing, worst slack in ps (setup, hold):

.. list-table::
   :header-rows: 1

   * - Session
     - all endpoints
     - top to tile 0
     - tile 7 to the top
     - worst tile to tile
   * - ``func``, SS
     - 20.7, 12.3
     - 369.6, 86.4
     - 157.0, 43.8
     - 71.9 (tile 3 to 4), 139.6 (tile 5 to 6)
   * - ``func``, FF
     - 211.9, 4.1
     - 408.6, 33.3
     - 307.2, 16.0
     - 301.3, 65.0
   * - ``shift``, SS
     - 715.4, 12.3
     - 4,967.4, 86.4
     - 4,795.4, 43.8
     -
   * - ``shift``, FF
     - 805.8, 4.1
     - 4,962.1, 33.3
     - 4,860.7, 16.0
     -

The flat session now counts the top's port budgets from sign-off's reference register (``u_shadow.shadow[93]`` at SS), and the 357 hold misses at the top's input registers that the mean over all registers gave in run r09 are gone. Hold is 0.8 ps tighter flat than in sign-off at FF (+4.1 against +4.9 ps).

Clock skew on the extracted top, nominal latencies:

::

    SS  u_tile0 565.1 to 619.6 ps ... u_tile5 534.4 to 586.5 ps; top 408.2 to 619.9 ps
        FAIL spread 211.6 ps, target 100.0 ps
    FF  crossing     nominal_ps mean_ocv_ps pair_ocv_ps
        tile0_tile1        0.5        21.5        27.6
        tile1_tile2       10.7        37.7        43.8
        tile3_tile4       14.0        47.3        53.3
        tile5_tile6      -13.3        40.5        47.0
        top_tile0         -8.7        35.5        43.1

The spread comes from tile 0's lockup latches, which take the trunk's tap and arrive about 150 ps before the west arm's registers. Without them it is 93 ps, from a feeder register at 527 ps. Tiles that share a pair buffer stay within 27.6 ps with OCV, but those whose clock paths part at a quad or at the centre carry 5% of their separate latency on each side and the trunk's nominal offsets between pairs (up to 14 ps), and exceed 30 ps. Flat timing shows those crossings met with 65.0 ps of hold at FF or more. Meeting the 30 ps target needs a trunk whose neighbouring taps part lower down, which this run does not change, so ``clock_skew`` stays on the pending list.
