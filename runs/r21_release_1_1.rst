r21: release 1.1, the fake flag as an ECO on release 1.0's top
==============================================================

Release 1.1 reads bit 53 of the track word as the fake flag (run r20 for its tests). The frozen RTL, testbench and flow scripts are those of release 1.0. ``make eco-sources`` applies ``eco/fake_flag_rtl.patch`` and ``eco/fake_flag_tb.patch`` to a copy, release 1.0's synthesis script reads that copy, and ``flow/functional_eco.tcl`` carries the difference into release 1.0's routed top. The tile is not touched.

Build
-----

The build folder was empty on a machine new to the project. ``make -k -j2 signoff THREADS=8 SIGNOFF_CORES=4 SIGNOFF_FLAGS=--release`` on commit dbe7ad3 rebuilt release 1.0 from 14:35 to 17:30 UTC. Both levels gave SIGNOFF PASS under the release bars (tile 28 checks, top 31), with the figures of run r15, and every own check passed but the neighbour skew. The databases equal release 1.0's byte for byte (SHA-256 of ``eco.odb``: tile 75af8f3e..., top 10f0115d...). The ECO stage and the checks of release 1.1 then ran in the same folder on commit 74d0e0a, each by its make target, at 8 threads:

::

    make eco-route THREADS=8              # synthesis of the patched RTL, then the ECO, 2,015 s
    signoff run signoff/murex_djt_fake_flag.toml --out build/signoff/murex_djt_fake_flag -j 8
    make eco-handoff, then xcheck-fake-flag eco-handoff-check scan-shift-fake-flag vt-share-fake-flag
         flat-timing-fake-flag clock-skew-fake-flag (THREADS=4), and ir-split-fake-flag

The first ECO run of this commit's script had routed clean too, but its database was lost to a script edited while it ran.

The ECO
-------

Yosys writes the patched RTL's netlist as JSON with pin directions. ``flow/eco_cones.py`` finds the registers that release 1.0's database lacks, the eight ``u_writer.pin_fake`` flops, and every cone that they reach up to the next register or macro pin: the inputs at bit 63 of the eight track buffers. It writes those cones as edits whose leaves are the database's own registers, ports and macros, found by name. The stage makes each new flop the scan twin ``SDFHx1``, puts it on the leaf clock net and scan enable of its lane's valid register, which shares its cone, and links it into the chain right after that register. The port gets a buffer as every other input has. Each new cell starts at the centre of the cells that it joins and is legalised with every cell of the start locked.

The new paths were timed on placement estimates before any delay cell went in. Only the rewired pins were mended, each with hold cells in front of it up to a 15 ps margin, so that no path of the start changed:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Hold before (ps)
     - Setup before (ps)
   * - ``D`` of the 8 pin registers, from ``trk_data[64k+53]``
     - -77.5 to -63.6
     - +401.0 to +418.7
   * - bit 63 of the 8 track buffers
     - -27.2 to -12.8
     - +633.2 to +694.9
   * - ``SI`` of the new flops and of their chain successors
     - -5.0 (one successor) to +63.7
     - +670.7 or more

Release 1.0's own track pin registers have two ``HB4xp67`` cells each on the same path, so the pin registers' deficit is that of their neighbours. 47 delay cells went in. Detailed routing of the 111 nets whose wires were cleared ended with no violation (421, 156, 138, 1 and 0 over its iterations).

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
   * - added: pin registers, port buffers, ``INVx1`` and ``NOR2`` of the lane valid gates, delay cells
     - 79 (8, 8, 16, 47)
   * - removed: the former drivers of bit 63 (8 gates of release 1.0's synthesis, a repair buffer, 10 hold cells)
     - 19
   * - resized, moved
     - 0, 0
   * - nets rerouted: cleared by the ECO, and counted by sign-off against the start
     - 111, 212

Sign-off
--------

::

    PASS  equiv        6 of 6 items passed, 77 s
    PASS  frozen       6 of 6 items passed, 157 s
            note: placement: frozen.except allows 19 changes
            note: clock_tree: frozen.except allows 8 changes
    PASS  drc          3 of 3 items passed, 3042 s
    FAIL  goals        5 of 6 items passed, 0 s
            fail nets_rerouted: 212 (at most 160)
    PASS  faults       1 of 1 items passed, 5 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for murex_djt_fake_flag: run once with --record, and commit it
    figures: ... setup_slack_ns=0.032958 hold_slack_ns=0.002591 timed_endpoints=30670 ...
    SIGNOFF FAIL murex_djt_fake_flag (not signed off): 30 passed; failed: goals, record; not applicable: antenna, rebuilt

Every other check passed, among them bench (11 runs), gatesim, rtl, mutants, crossings, clocks (920 port registers of ``clk``, port skew 38.0 ps at SS against 44.65), slack, electrical, ir, routing and lvs. The record check failed because that run was the configuration's first, without ``--record``. A second run on the same database with ``--record`` (into ``build/signoff/murex_djt_fake_flag_record``) wrote the configuration's figures to ``runs/signoff.csv`` and ended the same way but for that check:

::

    PASS  drc          3 of 3 items passed, 3642 s
    FAIL  goals        5 of 6 items passed, 0 s
            fail nets_rerouted: 212 (at most 160)
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL murex_djt_fake_flag (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, record

It started before the pending row of the goal was written, so its verdict is FAIL and not OPEN.

The size goals were set from a trial of the stage on the clocked top before routing, which cleared 112 nets, with margin. Sign-off's count also takes the nets that the detailed router moved to make room for the new wires, which the ECO does not touch itself. The miss stands in ``signoff/pending``. The delay cells drive most of the count: every one of them adds two nets and shifts wires around it. A smaller hold margin than 15 ps, or one delay cell of the kit's largest size where two smaller ones went in, would cut it, but was not tried.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Sign-off, setup (SS) and hold (FF)
     - +31.4 ps, +3.1 ps
     - +33.0 ps, +2.6 ps
   * - Flat timing, ``func`` SS setup and FF hold
     - +31.4 ps, +3.1 ps
     - +33.0 ps, +2.6 ps
   * - Flat timing, ``shift`` SS setup and FF hold
     - +718.6 ps, +3.1 ps
     - +718.6 ps, +2.6 ps
   * - Tile 7 to the output registers, setup (SS) and hold (FF)
     - +108.9 ps, +23.8 ps
     - +108.9 ps, +23.8 ps
   * - Port skew of ``clk`` at SS, mean insertion
     - 37.8 ps, 561.6 ps
     - 38.0 ps, 561.8 ps
   * - Clock spread, SS and FF
     - 97.8 ps, 66.9 ps
     - 97.8 ps, 66.9 ps
   * - Neighbour skew at FF, worst pair on the four crossings over 30 ps
     - 43.8, 51.7, 47.3, 47.4 ps
     - 43.8, 51.7, 47.3, 47.4 ps
   * - Scan chains 0 to 4 (flops)
     - 7,959, 7,959, 7,959, 7,940, 559
     - 7,959, 7,959, 7,962, 7,945, 559
   * - IR split, VDD and VSS
     - 2.142%, 2.198%
     - 2.141%, 2.198%
   * - SLVT share of the top
     - 18.9% (3,511 of 18,587)
     - 18.8% (3,511 of 18,647)
   * - Power at SS
     - 229.25 mW
     - 229.33 mW
   * - Throughput, latency (``workload``; ``fake`` as well in 1.1)
     - 28, 47 cycles
     - 28, 47 cycles

The worst hold in flat timing, at FF in both modes, is the path from ``u_writer.pin_track[244]`` to the buffer of lane 4, which lost 0.5 ps. The new flops add load to the leaf clock nets of the lane valid registers, which is the likely cause. The hand-off views of release 1.1 passed ``handoff-check``, and the top's abstract equals release 1.0's. The four-state reset simulation of the patched RTL passed, and so did the scan shift flush of the assembled top with the ECO's chain report (``scan_chains.txt``, written by walking each segment in the database).

Not checked or still open: release 1.1 has not been signed off under the release bars; the neighbour skew is release 1.0's miss, unchanged; the stage's timing summary (``eco_summary.txt``) is overwritten by its size summary, so sign-off's figures are the timing record of the ECO.
