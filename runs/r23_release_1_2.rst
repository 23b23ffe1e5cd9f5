r23: release 1.2, the fake flag and the kept handshake in the RTL, scan_en timed in shift
======================================================================================

Release 1.1 carried the fake flag into release 1.0's routed top by an ECO. A core reset asserted after the core's copy and before the ring lowered its request lost the update, and the shift constraints held ``scan_en`` at 1, so no run timed it. Both change the top, so the fake flag moved into the RTL with the mend of the handshake (commit e6b38d9), the constraints time ``scan_en`` (commit b1e6887), and the top was built again from its RTL. The tile is unchanged. Everything ran on a machine new to the project, with an empty ``/var/cache``.

The handshake
-------------

The core cleared its acknowledge and reloaded its snapshot and shadow registers on every edge of a core reset, and the ring lowered its request as soon as its synchronised acknowledge was high, so it completed the handshake on an acknowledge that the core had withdrawn. Now the acknowledge follows the request alone, the snapshot changes only with a copy, and a copy that is acknowledged while the request is still seen high when the reset begins is kept through the reset (``keep`` in ``djt_config_shadow``). The mark is cleared by the ring's reset, synchronised into ``clk`` by a third ``djt_reset_sync``, so that nothing from before power-up is kept. The sign-off configuration lists that synchroniser as a reset crossing.

The testbench run ``handshake_reset`` has a 60-cycle core reset asserted between the first and second ``cfg_clk`` edges after the accepting edge, and a 4-cycle one four ``clk`` edges after the copy, each followed by a crossing and a status read. On the RTL before the mend it fails: the first crossing gives two valid ranks where its update gives four, and both status reads give zero where the counters at the copy were 3 and 1, then 5 and 2. On the mended RTL every run of the testbench passes.

Constraints
-----------

With ``scan_en`` free in ``shift`` and its input delay against ``clk`` and ``cfg_clk``, a trial on the placed top timed the enable into the registers of the other clock under the handshake's bound of one core period (-4,631 ps). A false path for those pairings made sign-off's ``constrained`` check fail (``clk to cfg_clk: no bound on the paths to _18546_/ENA, _18546_/SE and 845 more``), so they are bounded to the 10 ns shift period, and ``cfg_rst_n``, which now also reaches a register on ``clk``, is treated alike. An early sign-off run on the placed top then passed ``constrained``, ``exceptions`` and ``sdc``.

Build and ECO
-------------

The tile's flow at 8 threads gave ``eco.odb`` with SHA-256 75af8f3e..., release 1.0's, and its sign-off passed under the release bars. The top's stages took 8 s (synthesis), 90 s (floorplan and grid), 176 s (placement), 89 s (clock tree), 1,278 s (routing, no overflow, no violation), 55 s (fill and GDS) and 1,339 s (the third ECO) at 8 threads. The ECO stage was run three times:

.. list-table::
   :header-rows: 1

   * - ECO
     - Delay cells
     - Nets routed again
     - Result
   * - 6 ps for every endpoint
     - 87
     - 259
     - no routing violation, but two SE pins of feeder 4 at -3.3 ps in ``shift`` at FF (sign-off: -2.1, -5.2 and -3.3 ps at SS, TT and FF)
   * - 16 ps for every endpoint of ``shift``
     - 1,502
     - 3,078
     - detailed routing stopped at a pin without access point (``DRT-1231`` on ``u_feeder5.class_pt[6]$_DFF_P_/SE``)
   * - 16 ps for the SE pins, 6 ps for the rest
     - 88
     - 260
     - no routing violation, every endpoint of both modes at +4.41 ps or more

A first sign-off run of the third ECO under the release bars passed every check but ``clocks``: the clock slew at the ring chain's lockup latch ``scan_lockup_scan_out_4``, which stands at ``scan_out[4]`` on the west edge 68 um from its leaf buffer of ``cfg_clk``, read 69.1 ps at TT in both modes against 60 ps. The ECO stage now lets a level add edits of its own, and the top gives that latch a clock buffer halfway along the wire (``level_edits`` in ``flow/murex_djt/eco.tcl``). With it the stage was run a fourth time: 88 delay cells and the clock buffer, 154 cells new, moved or resized, 262 nets routed again, no routing violation, and every hold endpoint of both modes at +4.60 ps or more. This is the release's database.

The two SE pins had +9.95 and +10.44 ps before the first ECO and were not mended. The delay cells on the other SE pins of their branch of the enable tree changed the wire that they see, which took 13.3 ps off each. A wider margin for the whole of ``shift`` took in 1,516 endpoints, mostly SI and D pins, so the wider margin now covers the SE pins alone (``eco_enable_margin`` in ``flow/murex_djt/eco.tcl``). The 22 SE pins under 16 ps then end at +8.83 ps or more. The ECO stage's own summary gives setup +17.2 ps at SS and hold +4.4 ps at FF for the third run, and +17.2 ps and +4.6 ps for the fourth.

Sign-off
--------

The tile's run under the release bars passed, as it did on the same database earlier in the run:

::

    SIGNOFF PASS djt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's first run under the release bars, on the third ECO, failed ``clocks`` alone (the lockup latch above). On the fourth ECO:

::

    SIGNOFF FAIL murex_djt (not signed off): 29 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt
    fail djt_tile: no run of its own has judged this GDS
    fail power_mw: 81.375, recorded as 228.28 (within 4.57)

The tile's ECO had been run again beside the top's fourth ECO. Its database came out byte for byte the same (75af8f3e...), but its GDS was streamed again, and the top's run counts a tile whose GDS no run of its own has judged with its Liberty power alone. Every other check passed: ``drc`` in 1,949 s, ``clocks`` 16 of 16, ``slack`` with setup +16.4 ps and hold +4.6 ps, ``ir`` with 1.74% and 1.69%.

The tile's sign-off was then run again under the release bars on the GDS of its rerun ECO, and passed with 28 checks as before. The top's run under the release bars, on the same fourth ECO's database (SHA-256 80720d6d...), then passed:

::

    SIGNOFF PASS murex_djt: 31 passed; not applicable: frozen, antenna, rebuilt

Its figures: setup +16.4 ps (``func``, SS), hold +4.6 ps (FF), power 228.29 mW, 12,673 cells synthesized, die 180,630 um2, wire 292,240 um and 18 exceptions. Coverage is 100% of lines and 97.7% of branches in the top and 100% and 100% in the tile, and the mutation check catches 29 of 30 and 19 of 20 in the top and 29 of 30 and 18 of 20 in the tile.

Own checks
----------

On the fourth ECO's database and views: the four-state reset simulation (``XCHECK PASS``), the floorplan and scan checks of both levels (the top's after the reset synchroniser into ``clk`` joined its list of flops without scan; it had failed on them), the hand-off views (``views of djt_tile: ok``, ``views of murex_djt: ok``), the scan shift flush of chains of 7,962, 7,962, 7,962, 7,940 and 559 flops with no mismatch, the SLVT share (tile 31.7%, top 18.8%, 3,460 of 18,389), and the IR split (2.036% VDD, 1.955% VSS, limit 3%) passed. Flat timing passed at SS and FF in both modes:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, all (ps)
     - Hold, all (ps)
     - ``scan_en`` into the top, setup and hold (ps)
     - ``scan_en`` into tile 7, setup and hold (ps)
   * - ``func``, SS
     - +16.4
     - +20.7
     -
     -
   * - ``func``, FF
     - +183.1
     - +4.1
     -
     -
   * - ``shift``, SS
     - +727.0
     - +20.7
     - +4,296.5, +25.8
     - +2,529.9, +1,417.9
   * - ``shift``, FF
     - +811.2
     - +4.1
     - +4,723.5, +8.8
     - +3,431.8, +1,051.1

``clock-skew`` failed. The neighbour skew at FF misses on tile1_tile2, tile3_tile4, tile5_tile6 and top_tile0 with 36.2, 43.0, 41.9 and 41.8 ps mean and 42.3, 49.0, 48.3 and 55.6 ps for the worst pair, and the spread over all registers is 101.1 ps at SS (68.3 ps at FF) against 100 ps. Every fault run of the own checks failed as it must, the new one of flat timing included (``no paths from scan_en``).

CI
--

``.ci/run`` on a clean clone of commit bd429d4 with an empty ``HOME`` and a bare ``PATH`` passed 10 of 10 steps in 538 s.

Not done
--------

- The spread of the clock over all registers is 101.1 ps at SS, 1.1 ps over its 100 ps. The earliest register is the top's lockup latch before tile 0's scan input 2 (524.4 ps), the latest tile 0's lockup latch at its scan output 2 (625.5 ps). No mend was tried. It is listed in ``signoff/pending`` with the neighbour skew.
- A ring reset while a core reset keeps an update clears the mark, and the core then returns to its defaults. No rule of the interface manual covers that case, and the model refuses it.
- ``make signoff`` did not run as one command. The stages, the sign-off runs and the own checks ran by their make targets and by ``signoff run`` in one folder, as the ECO was changed between them. The figures were recorded with ``signoff run --record --only`` on the third ECO's database, power after the tile's sign-off, since a tile without a sign-off report of its own counts with its Liberty power alone (81.4 mW for the top).
