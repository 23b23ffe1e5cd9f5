r22: release 1.0 from an empty folder by one command, and release 1.1's ECO within its size goals
===============================================================================================

Release 1.0 was rebuilt by ``make signoff`` from an empty build folder on a machine new to the project. The ECO of release 1.1 (run r21) missed its own goal on the nets rerouted, 212 against 160. The stage was changed three times, each change from a cause read in the layout, and the third meets the goal. Release 1.1's sign-off and own checks then ran in the same folder on the database of that stage.

Release 1.0
-----------

``make -k -j2 signoff THREADS=8 SIGNOFF_CORES=4`` on commit 7f6c14e, in a clean checkout with the build folder empty, ran from 20:58 to 23:33 UTC for release 1.0: the tile's flow, its sign-off and hand-off views, the top's flow and ECO, the top's sign-off and the own checks of both levels.

::

    SIGNOFF PASS djt_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS murex_djt: 30 passed; not applicable: frozen, antenna, rebuilt, record

Without ``SIGNOFF_FLAGS=--release`` the runs wrote their figures with ``--record``, and ``runs/signoff.csv`` came out unchanged. The top's ``drc`` took 2,771 s. The databases equal release 1.0's byte for byte (SHA-256 of ``eco.odb``: tile 75af8f3e..., top 10f0115d...). Every own check passed but ``clock-skew``, whose neighbour skew at FF (``skew_func_FF``) is the miss that ``signoff/pending`` lists, and each check's fault run failed as it must. The make then went on to the ECO of release 1.1 with the stage of run r21, and was stopped there, since that design is run r21's and its stage was being changed.

The ECO's size
--------------

Each change was judged by ``signoff run signoff/murex_djt_fake_flag.toml --only frozen,goals``, which takes about three minutes on the ECO's database. The causes were read from the DEF files of the start and of the ECO that the ``frozen`` check writes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells added, removed
     - Delay cells
     - Nets cleared by the ECO
     - Nets rerouted (sign-off)
   * - run r21: 15 ps margin, delays from a table
     - 79, 19
     - 47
     - 111
     - 212
   * - 1: delays timed, 8 ps margin, sinks keep their own delay cells (6 threads)
     - 54, 15
     - 22
     - 87
     - 184
   * - 2: and the clock tree's ruled nets without their rule in detailed routing (8 threads)
     - 54, 15
     - 22
     - 87
     - 171
   * - 3: and those nets' own wires put back after it (8 threads)
     - 54, 15
     - 22
     - 87
     - 121

Change 1. The stage of run r21 counted each delay cell with a fixed figure (28 ps for ``HB4xp67``), while a delay cell in place gave 40 ps or more with its wires, and a 15 ps margin that had no measurement behind it. The stage now times each endpoint again after each cell, and inserts the next only while the hold slack is below the margin. The margin of 8 ps comes from release 1.0's routed top: on 458 inputs of the track pin registers and track buffers, hold slack after extraction was 5.9 ps worse to 31.5 ps better than with the placement estimate (mean 3.7 ps better). A rewired sink now also keeps the buffer and hold cells that served it alone: on four lanes a buffer or hold cell stood between the lane valid inverter and bit 63 of the buffer, and the new gate now drives that cell. The pin registers took 2 delay cells each where the stage of run r21 put 4, the buffers' bit 63 pins 1 each on lanes 0, 1, 2, 5 and 6 and none on lanes 3, 4 and 7, which kept a hold cell, and one chain successor 1.

Of the 184 nets that sign-off counted, 54 are new, 15 are gone with their drivers and 116 have other wires. 43 of those 116 are nets of the clock tree that carry a non-default rule, spread over the whole die, of which the ECO touches none: the detailed router had reworked 32 of them and written the other 11 again without a change of shape.

Change 2. The nets of the clock tree with a non-default rule that the ECO does not touch lose their rule while the detailed router runs, and get it back after it. No shape of those 50 nets then moved, but all 50 came back written without their rule on each segment (``TAPER`` in the DEF), which sign-off counts as a change: 171.

Change 3. Before the detailed router runs, the stage keeps a copy of each of those nets' wires. After it, where the router left the net's shapes as they were, the net gets its own wire back, and a net whose shapes the router moved would keep its new wire with a warning. All 50 got their own wire back. Sign-off then counts 121: 54 new nets, 15 gone and 52 with other wires, of which 15 gained or lost a pin (the 8 leaf clock nets that the new registers join, and 7 outputs of lane valid registers whose hold cell went with the inverter) and 8 are the track inputs of bit 53, which now reach a port buffer.

Detailed routing of the third stage ended with no violation (276, 64, 55, 9, 4 and 0 over its iterations). The stage took 1,418 s at 8 threads in ``make``, and its database equals that of the trial at the same thread count byte for byte (SHA-256 7a955427...). The stage's own timing summary, from its own extraction, gives setup +33.2 ps at SS and hold +3.1 ps at FF.

Release 1.1
-----------

On commit b4ac80a, in the same folder, ``make -k -j2 signoff-fake-flag own-checks-fake-flag own-checks-fake-flag-signoff THREADS=8 SIGNOFF_CORES=4 SIGNOFF_FLAGS=--release`` ran the ECO, the hand-off views of release 1.1, the tile's sign-off and release 1.1's under the release bars, and the own checks of release 1.1.

::

    SIGNOFF PASS djt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS murex_djt_fake_flag: 32 passed; not applicable: antenna, rebuilt

Among the 32: ``frozen`` (placement: 15 excepted changes, clock tree: 8), ``goals`` 6 of 6 (54 cells added, 0 moved, 121 nets rerouted), ``record`` 17 of 17 against run r21's row of the configuration, ``drc`` in 2,645 s, and ``clocks`` (port skew 37.9 ps). Figures: setup +33.2 ps at SS, hold +3.1 ps at FF, power 229.33 mW.

Own checks of release 1.1, on the ECO's database and views: the four-state reset simulation (``XCHECK PASS``), the hand-off views (``views of djt_tile: ok``, ``views of murex_djt: ok``; the top's abstract and the tile's models equal release 1.0's byte for byte), the scan shift flush of chains of 7,959, 7,959, 7,962, 7,945 and 559 flops with no mismatch, the SLVT share (18.8%, 3,511 of 18,626 logic cells), flat timing (``func``: setup +33.2 ps at SS, hold +3.1 ps at FF; ``shift``: +718.6 ps and +3.1 ps) and the IR split (2.141% VDD, 2.198% VSS, limit 3%) passed. ``clock-skew`` failed on the neighbour skew at FF only, with release 1.0's figures (worst pairs 43.8, 51.7, 47.3 and 47.4 ps on the four crossings over 30 ps); the spread over all registers is 97.8 ps at SS and 66.9 ps at FF against 100 ps. That miss stays in ``signoff/pending``. The make ended with exit status 2 for that check alone.

Not done: an uninterrupted ``make signoff`` on commit b4ac80a from an empty folder. The two steps above ran in one folder, and the commits differ only in the ECO's stage, configuration and pending list, so make at b4ac80a found release 1.0's stages up to date, and the ECO's database came out equal to the trial's; but a single run of the one command on the final commit is not recorded.
