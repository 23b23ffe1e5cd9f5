r24: release 1.2 built again from an empty folder, and the lockup latches into tile 0 padded
============================================================================================

The machine of run r23 was replaced, and ``/var/cache`` came back empty. ``make -k -j2 signoff SIGNOFF_FLAGS=--release THREADS=8`` ran on commit b26a233, whose design equals release 1.2 of run r23 (commit 298f576). It was stopped once the top's ECO stage was done, since the spread of the clock over all registers, 101.1 ps at SS against 100 ps in run r23, was mended next. ``make -k -j2 signoff SIGNOFF_FLAGS=--release THREADS=8`` then ran again with the mend (commit fdf77ec), in a build folder that held the first make's databases up to the top's finish stage. Only the top's ECO stage and everything after it ran again.

Rebuild
-------

The tile's ``eco.odb`` came out with SHA-256 75af8f3e..., and the top's with 80720d6d..., both byte for byte those of run r23. At 8 threads the tile's routing took 2,289 s and the top's about 49 minutes, with the tile's sign-off running beside it.

The spread
----------

``scripts/clock_skew.tcl`` on the routed top, with every register's nominal latency listed at SS, gave the top's four lockup latches into tile 0 as the earliest registers of the die:

::

    524.46 scan_lockup_u_tile0_scan_in_2/CLK DLLx1_ASAP7_75t_L late 559.11 early 489.81
    524.93 scan_lockup_u_tile0_scan_in_1/CLK DLLx1_ASAP7_75t_L late 559.60 early 490.25
    528.27 scan_lockup_u_tile0_scan_in_3/CLK DLLx1_ASAP7_75t_L late 563.17 early 493.36
    529.77 scan_lockup_u_tile0_scan_in_0/CLK DLLx1_ASAP7_75t_L late 564.75 early 494.78
    534.34 u_output.reset_n$_DFF_P_/CLK SDFHx4_ASAP7_75t_L late 571.55 early 497.14
    537.07 u_feeder5.tile_track[19]$_DFF_P_/CLK SDFHx1_ASAP7_75t_L late 574.54 early 499.59
    ...
    625.58 u_tile0/scan_lockup_scan_out_2/CLK DLLx1_ASAP7_75t_L late 669.75 early 581.41

The clock tree stage pads these latches, with BUFx2 buffers ahead of their own BUFx12f, until their mean rising-edge arrival at FF on the placement estimate comes closest to the west arm's mean. It gave them two. The latches act on the falling edge, and after routing at SS they came 4.6 to 9.9 ps before every other register of the top. Their hold at D in ``shift`` at FF was 51.8, 90.8, 84.7 and 71.3 ps, and their paths into tile 0 launch on the falling edge, half a period before capture. So the ECO stage now gives them a third pad buffer of the same size, ahead of their own buffer (``level_edits`` in ``flow/murex_djt/eco.tcl``).

The ECO stage inserted 88 delay cells and the two clock buffers. It changed 155 cells, new, moved or resized, and routed 264 nets again, with no routing violation. Its own summary gives setup +17.2 ps at SS and hold +4.6 ps at FF. The latches now arrive at 539.6 to 545.0 ps at SS, and the earliest register of the die is ``u_output.reset_n`` at 534.4 ps. The top's ``eco.odb`` has SHA-256 48034fdb....

Sign-off
--------

Both runs were under the release bars, so they compared their figures with ``runs/signoff.csv`` and left it unchanged. The tile's run, beside the top's ECO and hand-off:

::

    SIGNOFF PASS djt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its figures: setup +4.8 ps, hold +2.6 ps and power 18.364 mW. The top's run:

::

    SIGNOFF PASS murex_djt: 31 passed; not applicable: frozen, antenna, rebuilt

Its figures: setup +16.5 ps (``func``, SS), hold +4.6 ps (FF), power 228.29 mW, 12,673 cells synthesized, die 180,630 um2, wire 292,240 um and 18 exceptions. ``drc`` took 4,755 s at 8 threads, beside the own checks, ``clocks`` passed 16 of 16 and ``ir`` 2 of 2. Coverage and the mutation check pass as in run r23: 29 of 30 and 19 of 20 mutants caught in the top, 29 of 30 and 18 of 20 in the tile.

Own checks
----------

On the new ECO's database and views, run by the same make: the four-state reset simulation (``XCHECK PASS``), the floorplan and scan checks of both levels (16 and 17 passed), the hand-off views (``views of djt_tile: ok``, ``views of murex_djt: ok``), the scan shift flush of chains of 7,962, 7,962, 7,962, 7,940 and 559 flops with no mismatch, and the SLVT share (tile 31.7%, top 18.8%, 3,460 of 18,390) passed. The IR split passed with 2.036% on VDD (tile 0.300%, top 1.735%) and 1.955% on VSS (0.269% and 1.686%) against 3%. Flat timing passed at SS and FF in both modes:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, all (ps)
     - Hold, all (ps)
     - ``scan_en`` into the top, setup and hold (ps)
     - ``scan_en`` into tile 7, setup and hold (ps)
   * - ``func``, SS
     - +16.5
     - +20.7
     -
     -
   * - ``func``, FF
     - +183.2
     - +4.1
     -
     -
   * - ``shift``, SS
     - +727.0
     - +20.7
     - +4,296.0, +26.0
     - +2,529.9, +1,418.0
   * - ``shift``, FF
     - +811.2
     - +4.1
     - +4,723.1, +8.8
     - +3,431.8, +1,051.0

``clock-skew`` failed on the neighbour skew alone. The spread over all registers passes with 91.1 ps at SS, from ``u_output.reset_n`` (534.4 ps) to tile 0's lockup latch at its scan output 2 (625.5 ps), and 60.9 ps at FF. The neighbour skew at FF misses on tile1_tile2, tile3_tile4, tile5_tile6 and top_tile0 with 36.2, 43.0, 41.9 and 41.8 ps mean and 42.3, 49.0, 48.3 and 55.6 ps for the worst pair, as in run r23, and flat timing meets hold on each of those crossings with 20.6 ps or more at FF. Every fault run of the own checks failed as it must.

CI
--

``.ci/run`` on a clean clone of commit d6060e5 with an empty ``HOME`` and a bare ``PATH`` passed 10 of 10 steps in 806 s.

Not done
--------

- The neighbour skew at FF misses as in run r23 (``signoff/pending``).
- A ring reset while a core reset keeps an update clears the mark, and the core then returns to its defaults. No rule of the interface manual covers that case, and the model refuses it.
- ``make signoff`` ran as one command from an empty folder up to the top's ECO stage. The second command started from that folder's databases.
