r14: a trunk with clean quad nets, for the skew between neighbouring tiles
========================================================================

Run r13 left four of the eight neighbour crossings over the 30 ps target at FF with OCV (``make clock-skew``). The clock arrivals of run r13's extracted top at FF, read at the trunk buffers in a flat session, showed the tile pairs apart by up to 25 ps at the pair buffers' outputs:

.. list-table::
   :header-rows: 1

   * - Point (FF, late arrival)
     - West
     - East
   * - half buffer input
     - 175.3 ps (slew 56 ps)
     - 165.4 ps (slew 30 ps)
   * - pair padding inputs, pairs 0 and 1 / 2 and 3
     - 228.2, 219.8 ps
     - 206.8, 211.9 ps
   * - pair buffer outputs
     - 270.3, 258.4 ps
     - 245.3, 259.1 ps

Three causes could be read from the layout. The west arm's tap hung on quad 0's net at the end of a wire of about 150 um to the west, which loads pair 0's branch (2,315 ohm to the tap against 873 ohm to pair 0's padding). The east feed stood beside pair 3's buffer on quad 1's net. Each pair's padding buffer stood midway between its quad and its pair buffer, so that a weak buffer drove 41 um of wire. The fourth difference, 9.9 ps between the two half buffers' inputs on the centre's net, is not explained: the extracted resistance from the centre buffer to both is the same (1,579 and 1,592 ohm), and so is the Elmore delay (4.3 and 5.1 ps).

This run put the west tap and the east feed on buffers of their own beside the quads, on the halves' nets, and each pair's padding at its pair buffer (``flow/murex_djt/cts.tcl``), and rebuilt the top from its clock tree on the tile of run r11, in a build folder of its own at 4 threads. The clock tree's estimate then had the eight tile pins within 1.9 ps at FF (306.4 to 304.5 ps, against 315.3 to 295.6 ps in run r13), with two padding buffers of 9.8 ps on each pair.

The routing was clean (no overflow, 0 violations after detailed routing), but the ECO stopped in its detailed routing on a pin without an access point, on a net that it had not touched (``DRT-1231``, ``u_writer.table_base[1]$_DFFE_PP_/SE``). The clock skew was therefore measured on the routed and filled database before the ECO (``final.odb``), whose clock nets the ECO leaves alone. The top's netlist and FF parasitics were written from it with ``make`` and ``HANDOFF_TOP_DB``, and ``make skew_func_FF`` read them with the tile of run r11.

.. list-table::
   :header-rows: 1

   * - Crossing (FF, OCV)
     - r13 mean, worst pair (ps)
     - r14 mean, worst pair (ps)
     - Clock paths part at
   * - tile0_tile1
     - 21.5, 27.6
     - 21.6, 27.6
     - pair buffer
   * - tile1_tile2
     - 37.7, 43.8
     - 27.6, 34.1
     - quad buffer
   * - tile2_tile3
     - 21.0, 27.5
     - 21.0, 27.5
     - pair buffer
   * - tile3_tile4
     - 45.7, 51.7
     - 47.0, 53.0
     - centre buffer
   * - tile4_tile5
     - 21.5, 27.6
     - 21.6, 27.6
     - pair buffer
   * - tile5_tile6
     - 40.8, 47.3
     - 31.0, 37.5
     - quad buffer
   * - tile6_tile7
     - 21.1, 27.6
     - 24.4, 30.4
     - pair buffer
   * - top_tile0
     - 37.9, 47.4
     - 41.1, 50.6
     - half buffer
   * - spread over all registers
     - 66.9
     - 93.1
     -

The pairs of each half now arrive together (tiles 0 to 3 at 393.4 to 392.9 ps, tiles 4 and 5 at 381.8 and 381.2 ps), and the crossings at the quads lost 10 ps. The halves are still 11.4 ps apart after extraction, although the estimate had them within 1 ps, so the crossing at the centre did not improve. The east feed, which no longer reaches the east group through the last pair's branch, could not be padded to less than none, and the east group arrived 24 ps after the tiles at FF on the estimate. The lockup latches took six padding buffers. This trunk was therefore not taken into the design.

The run also bounds what balance alone can give. With 5% OCV on every cell and wire, a register's late and early clock arrivals at FF lie about 14% of its latency apart (417.4 and 362.7 ps on a register of tile 0), and only the shared part of two registers' paths is credited back. A crossing's figure is therefore its nominal skew plus half the late-to-early spread of the two unshared paths. With the nominal skew at zero, the crossings that part at a pair buffer come to 21 ps mean and 27.5 ps for the worst pair, those that part at a quad to 27.6 and 34.1 ps, and the one at the centre, from the difference in shared path, to about 35 and 41 ps. Each tile's own tree (about 110 ps at FF) and the pair buffer's wire are below every split, so the quads' and the centre's crossings meet 30 ps for the worst pair only if the trunk below them is about 25 to 45 ps shorter on each side. That needs fewer and faster stages from the centre to the pairs, or a faster tree inside the tile, and was not tried.
