r15: release 1.0 from a clean checkout
======================================

Release 1.0 is commit a5580c3. It was cloned into an empty folder, with ``build`` a link to an empty build folder, and built with one command at a pinned thread count:

::

    make -k -j2 signoff THREADS=8 SIGNOFF_CORES=4 SIGNOFF_FLAGS=--release

The command built the tile from its RTL through its ECO in 64 minutes and the top on the tile's hand-off views in 103 minutes, wrote the hand-off views of both levels and ran every own check on the built levels. Its sign-off step stopped at once on the tile:

::

    signoff run signoff/djt_tile.toml --out build/signoff/djt_tile -j 4 --record --release
    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run compares its figures with ``runs/signoff.csv`` and may not write them, so ``-k`` went on with the builds and own checks, and the top's sign-off, which waits for the tile's, did not start. Both sign-off runs were then made by hand in the same checkout and build folder, the tile's beside the top's build and the top's once its ECO had ended:

::

    signoff run signoff/djt_tile.toml --out build/signoff/djt_tile -j 4 --release
    signoff run signoff/murex_djt.toml --out build/signoff/murex_djt -j 8 --release

The Makefile now leaves ``--record`` out when ``SIGNOFF_FLAGS`` holds ``--release`` (commit 7c46556). The same run showed that make removed the content stamps of the hand-off views' pattern rules as intermediate files, so that each later make wrote the tile's timing models again with the same content. They are kept since commit 2b9bea7.

Reproduction
------------

Every database of the run equals the one it was compared with, byte for byte: the tile's ``eco.odb`` equals run r11's, and the top's ``cts.odb``, ``route.odb``, ``final.odb`` and ``eco.odb`` equal run r13's. The tile's abstract, netlist and three timing models, and the top's abstract, netlist and timing models, have the SHA-256 of run r13's hand-off manifests. The GDS and SPEF files differ only in the dates that the writers put in them.

.. list-table::
   :header-rows: 1

   * - Stage (8 threads)
     - Tile (s)
     - Top (s)
   * - synthesis
     - 54
     - 18
   * - floorplan, power grid
     - 59
     - 261
   * - global placement, placement
     - 273
     - 383
   * - clock tree
     - 154
     - 178
   * - routing
     - 1,779
     - 2,533
   * - fill and GDS
     - 67
     - 100
   * - ECO
     - 1,471
     - 2,301

Sign-off
--------

Both runs end in SIGNOFF PASS under the release bars, which judge every check and compare the figures with ``runs/signoff.csv`` (``record``):

::

    SIGNOFF PASS djt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS murex_djt: 31 passed; not applicable: frozen, antenna, rebuilt

The tile's run took 25 minutes at 4 cores and the top's 50 minutes at 8, nearly all of it in DRC. Their figures equal the recorded ones of runs r11 and r13: setup +4.8 ps and hold +2.6 ps in the tile, setup +31.4 ps (``func``, SS) and hold +3.1 ps (FF) in the top, port registers of ``clk`` within 37.8 ps of their mean at SS against 44.7 ps, and drops of 1.84% (VDD) and 1.93% (VSS) in the top and 0.30% and 0.27% in the tile. The testbench of this commit, with the ``handover`` run and the extended ``minor`` run, catches 29 of 30 mutants over all modules and 18 of 20 in control logic at the tile level, and 29 of 30 and 19 of 20 at the top (27, 17, 29 and 17 in run r13). Coverage is 100% of lines and branches in the tile, and 100% of lines and 97.7% of branches in the top.

Own checks
----------

Every own check on the built levels passed but the clock skew at FF, and each fault demonstration failed as it must:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset (``make xcheck``)
     - XCHECK PASS
   * - floorplan and scan, tile and top
     - 16 of 16 and 17 of 17 passed
   * - hand-off views, and their fault
     - both levels ok, the fault fails
   * - scan shift, tile and assembled top, and the fault
     - both pass (chains of 891, 891, 891 and 889 flops in the tile, 7,959, 7,959, 7,959, 7,940 and 559 in the top), the fault fails on chains 1 and 2
   * - SLVT share
     - tile 31.7% (15,782 of 49,778 logic cells), top 18.9% (3,511 of 18,587), against 35%
   * - flat timing, ``func`` and ``shift`` at SS and FF
     - all four pass; setup +31.4 ps at SS and hold +3.1 ps at FF overall, tile 7 to the output registers +108.9 ps and +23.8 ps
   * - clock skew at SS
     - pass, spread 97.8 ps against 100 ps
   * - clock skew at FF
     - fail: spread 66.9 ps, but tile1_tile2, tile3_tile4, tile5_tile6 and top_tile0 at 37.7, 45.7, 40.8 and 37.9 ps mean (43.8, 51.7, 47.3 and 47.4 ps for the worst pair) against 30 ps
   * - IR split, run by hand after the sign-off
     - VDD 0.300% + 1.842% = 2.142%, VSS 0.269% + 1.929% = 2.198%, against 3%

``make clock-skew`` now also lists the port registers by group, for the integration manual: the track inputs at 565.2 ps (SS) and 380.5 ps (FF) on average, the jet inputs at 564.4 and 380.6 ps and the output registers at 556.5 and 386.3 ps.

The make command ended after 3 hours 56 minutes with exit status 2, from the tile's refused sign-off step and from the clock skew at FF. ``clock_skew`` stays on the pending list, and release 1.0 goes out with it open.
