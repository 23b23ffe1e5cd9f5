r12: the top with its own tie cells, a mid-point lockup buffer and the east feed's lag
=====================================================================================

Run r11 left the top's sign-off with two misses (``electrical`` at the reset synchronisers' tie-high net, and ``clocks`` at the output registers and tile 0's lockup latches). This run rebuilt the top from its floorplan with three changes, on the tile and the hand-off views of run r11 (``make top-eco THREADS=8``):

- Every load of the tie-high net gets a tie cell of its own (``repair_tie_fanout`` in the top's floorplan), 518 in all. The new cells stand on their loads' pins, off the rows, and the power grid's connectivity check stopped on them (``PSM-0069``, an unconnected ``u_ram7.u_macro_*`` on VDD) until they were left unplaced for the global placer.
- Tile 0's four lockup latches take a second buffer at their middle, fed from the buffer in the clock strip. In the first attempt the middle was taken over all eight lockup latches of the top, four of which stand beside tile 7, and the buffer landed 320 um east in the south strip: the west arm's registers then reached 1,290 ps at SS on the placement estimate, with -564 ps of setup after the tree, and the run was stopped before detailed routing.
- The east feed's padding search adds the lag that extraction showed in run r11 (27 ps at SS, 16 ps at FF). It chose no padding buffer where run r11 had one.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time (8 threads)
   * - placement
     - 14,786 cells (518 tie cells more), utilization 50.7%, SLVT share 23.1%
     - 7.5 min from the floorplan
   * - clock tree
     - no padding on the pairs, the east feed or the free registers; setup +6.8 ps, hold +0.8 ps
     - 2.3 min
   * - global route
     - no overflow (7.45% usage); setup -29.5 ps, -55.2 ps after the hold repair, +7.0 ps after the second setup pass; hold -1.6 ps
     -
   * - detailed route
     - 0 violations after six passes (4,169, 414, 246, 1, 1, 0)
     - 43 min, 18 GB
   * - fill and GDS
     - setup +81.8 ps, hold -24.9 ps by the flow's extraction
     - 1.9 min
   * - ECO
     - 80 hold buffers, 134 cells moved, 211 nets routed again, 0 router violations; setup +25.9 ps, hold +5.3 ps
     - 34 min, 19 GB

Sign-off
--------

``electrical`` passes, and the lockup latches' clock slew is gone from ``clocks``. The output registers now arrive with the rest of the top's registers: their mean is 554.9 ps at SS against 557.6 ps, and 381.5 against 378.3 ps at FF. Two items of ``clocks`` still fail:

::

    FAIL  clocks       13 of 16 items passed
          fail port_skew/func/SS/clk: 0.059219 ns (at most 0.04465), u_output.result_valid$_SDFF_PN0_/CLK at 0.498,
               mean 0.5572; 1 of 912 port registers over
          fail slew/func/TT: 69.514 ps (at most 60), u_output.result_data[199]$_DFFE_PP_/CLK; 3 of 3893 pins over

- ``result_valid`` is one of the output stage's free-running registers, which pass three buffers in place of the clock gate, its driver and a leaf. That branch arrives 57 ps (SS) and 36 ps (FF) before the gated output registers, a gap that one padding buffer on the east feed hid in run r11.
- One leaf buffer drives 38 output registers along 94 um of the east margin beside tile 7. The leaves were cut at 40 registers along x, which suits the south strip but not a column.

Every other check passed, 29 in all (``SIGNOFF FAIL murex_djt: 29 passed; failed: clocks``), ``drc``, ``levels`` and ``faults`` among them. Flat timing meets setup and hold in both modes at SS and FF: +23.0 ps and +20.7 ps at SS and +212.1 ps and +4.1 ps at FF overall, and tile 7 to the output registers +146.8 ps of setup at SS and +20.1 ps of hold at FF. The scan shift of the assembled top passes on all five chains, the SLVT share of the top is 18.7%, and the drop is 1.75% on VDD and 1.72% on VSS (2.05% and 1.99% with the tile's). Clock skew still misses: 146.0 ps over all registers at SS, from tile 0's lockup latches at 452 ps to 598 ps, and at FF with OCV tile1_tile2 (36.4 ps mean, 42.4 ps worst pair), tile3_tile4 (43.6, 49.7), tile5_tile6 (29.5, 36.0) and top_tile0 (33.4, 43.7) are over 30 ps, while the tiles that share a pair buffer stay at 21.5 ps and 27.6 ps.

The next run pads the free branch to the gated registers' mean, cuts each band's leaves along its longer side at 20 registers, and pads tile 0's lockup latches to the west arm's mean.
