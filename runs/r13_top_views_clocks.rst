r13: the top on corrected tile models, with its output and lockup clocks balanced
=================================================================================

Run r12 left ``clocks`` failing on the output stage's free-running register and one long clock leaf in the east margin, and the tile's timing models were found to count each output's wire twice. This run wrote the tile's models again and rebuilt the top from its floorplan on them (``make -j4 top-eco THREADS=8``, in a build folder of its own beside run r12, with the tile of run r11):

- The models carry no capacitance on output pins. The model writer gives each output pin the load of the tile's own wire to the pin, which the clock-to-output arcs already hold, and the top added it to the net again. Against flat timing of the assembled top on 24 pins of tiles 3 and 7, that wire was worth up to 43.6 ps of setup slack and 33.0 ps of hold slack at SS on pins with long output wires (``load_west_first``, 12.9 fF), and the models read 1.8 to 23.8 ps more hold slack than flat timing.
- Tile 0's lockup latches take weak buffers ahead of their own until they meet the west arm's mean at FF on the placement estimate: three buffers for 61.2 ps.
- The output stage's free-running branch takes weak buffers until its registers meet the gated output registers' mean at FF, one buffer here. The scan outputs' lockup latches on the same branch are not counted.
- Each band of output registers is cut into clock leaves of at most 20 along its longer side, so the column beside tile 7 is cut along y.

Two earlier attempts were stopped. The first, with the corrected models and the lockup padding only, was stopped in its ECO once run r12 had shown the output stage's misses. The second counted the scan outputs' lockup latches with the free-running registers, so the branch got no padding, and was stopped at the start of routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time (8 threads)
   * - placement
     - 14,784 cells, utilization 50.7%, SLVT share 23.1%
     - 6.8 min from the floorplan
   * - clock tree
     - one padding buffer on each pair, none on the east feed, one on the free branch, three for the lockup latches; setup +14.5 ps, hold +3.9 ps
     - 2.3 min
   * - global route
     - no overflow (7.45% usage); setup -67.5 ps before repair, +12.6 ps after the second setup pass; hold +2.6 ps
     -
   * - detailed route
     - 0 violations after five passes (4,047, 438, 199, 4, 0)
     - 41 min, 18 GB
   * - fill and GDS
     - setup +99.4 ps, hold -39.9 ps by the flow's extraction
     - 1.6 min
   * - ECO
     - 71 hold buffers, 117 cells moved, 189 nets routed again, 0 router violations; setup +33.3 ps, hold +3.1 ps
     - 37 min, 18 GB

Sign-off
--------

The run (``signoff run signoff/murex_djt.toml -j 10 --record``, about an hour, 46 minutes of it in DRC) ends in ``SIGNOFF PASS murex_djt: 30 passed``, and its figures are the top's row of ``runs/signoff.csv``. ``levels`` accepts the tile's passing run of run r11 on the same GDS. The drop is 1.84% on VDD and 1.93% on VSS, worst at the clock buffer of ``u_ram5`` (2.14% and 2.20% with the tile's, against 3%). ``clocks`` passes all 16 items. On the extracted tree at SS the output registers' mean is 556.5 ps against 562.1 ps for the top's other registers, the earliest output register is at 523.8 ps, and tile 0's lockup latches are at 528 to 533 ps (408 ps in run r11). Setup is +31.4 ps (``func``, SS) and hold +3.1 ps (FF, both modes).

Own checks
----------

Flat timing meets setup and hold in both modes at SS and FF. Its worst hold at FF, +3.1 ps, now equals sign-off's, which reads the tile through its models.

.. list-table::
   :header-rows: 1

   * - Session
     - all endpoints (setup, hold)
     - top to tile 0
     - tile 7 to the top
   * - ``func``, SS
     - 31.4, 20.7
     - 311.2, 83.9
     - 108.9, 101.7
   * - ``func``, FF
     - 212.2, 3.1
     - 366.3, 29.7
     - 299.5, 23.8
   * - ``shift``, SS
     - 718.6, 20.7
     - 4,864.7, 83.9
     - 4,749.4, 101.7
   * - ``shift``, FF
     - 806.7, 3.1
     - 4,919.8, 29.7
     - 4,853.0, 23.8

The spread of the clock over all registers of the tiles and the top meets its 100 ps: 97.8 ps at SS, from a feeder register at 521.4 ps to a tile's scan output latch at 619.2 ps, and 66.9 ps at FF (146.0 and 211.6 ps at SS in runs r12 and r11). Between neighbours at FF with OCV the crossings whose tiles share a pair buffer stay at 21.5 ps mean and 27.6 ps for the worst pair, but tile1_tile2 (37.7, 43.8), tile3_tile4 (45.7, 51.7), tile5_tile6 (40.8, 47.3) and top_tile0 (37.9, 47.4) are over 30 ps. Their clock paths part at a quad buffer or at the centre of the trunk, so each side carries 5% of a longer separate path, and the pairs differ by up to 14 ps nominal. ``clock_skew`` stays on the pending list.

The scan shift of the assembled top passes on all five chains (7,959, 7,959, 7,959, 7,940 and 559 flops), the floorplan check of the placed top passes 16 of 16, both levels' views agree with their netlists, and the SLVT share of the top is 18.9% (3,511 of 18,587 logic cells).
