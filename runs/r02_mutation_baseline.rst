r02: the mutation check could not start
=======================================

The sign-off mutation check simulates the RTL as Yosys reads and flattens it. Its run without any mutant failed, although every testbench run passed on the RTL itself:

::

    with no mutant on, run test=workload of murex_djt_tb does not pass on the RTL as Yosys reads it:
    BENCH FAIL, after: mismatch: edge 125 rjet expected valid 1 bx 1 ... seen valid 0 bx 000 data 000...

Only 25 of 100 results left the block, and the status read-back showed extra drops, so bursts were being dropped at the tag check.

The first suspect was the clock gate cells that the RTL then instantiated, because a register on a gated clock is clocked one simulation step after the registers that feed it. The gates were moved into synthesis (review finding L1), but the failure stayed.

The flattened design was then written out with Yosys and simulated in both Verilator and Icarus. Icarus gave every result, Verilator none, and the signals of the jet input and the sequencer matched the RTL in Icarus. Verilator's warnings pointed at the cause:

::

    %Warning-SELRANGE: flat.v:26803:27: Extracting 12 bits from only 3 bit number
    %Warning-SELRANGE: flat.v:27089:27: Extracting 28 bits from only 7 bit number

The crossing table in ``djt_track_writer`` was written through variable part-selects (``table_tag[3*table_next +: 3] <= pin_bx``). Yosys turns such a write into a shift, and writes the shift back out as a part-select that reaches beyond its source. Icarus reads the bits outside the source as unknown and the netlist still works, Verilator reads them as arbitrary values, and the table entries were corrupted. The table is now written one entry at a time under its own select.

.. list-table::
   :header-rows: 1

   * - 
     - Before
     - After
   * - Baseline of the mutation check
     - fails, 25 of 100 results
     - passes
   * - Mutants caught, all modules
     - not run
     - 25 of 30 (83.3%, 85% needed), then 29 of 30 with the new tests
   * - Mutants caught, control logic
     - not run
     - 17 of 20 (85%, 70% needed), then 17 of 20

The survivors were a redundant reset of a feeder's valid register, the ring's held status after a ring reset during a handshake, the ring reset synchroniser's second stage, and two single bits of cone arithmetic that random tracks rarely reach near the cone boundary. The first cannot change an output, because the tiles ignore track words without a first marker.

The ``ring_reset`` run then gained a ring reset between two edges with an update pending and a ring reset during a handshake after the counters had moved, and the ``mixed`` run a cone-boundary sweep over 16 radii. Each of the four reachable survivors, applied alone to a scratch copy of the RTL, makes one of these runs fail. The next mutation check caught 29 of 30 mutants over all modules (97%) and 17 of 20 in control logic (85%). A second draw (``--seed 2``) caught 26 of 30 and 19 of 20.

Survivors that remain: the feeder's reset value above; the sequencer's settings enable stuck at 1 and the shadow's copy repeated while the request is high, which only a configuration change or a counter step inside the handshake could show, while the interface manual bounds the handshake only as a whole; a tile's result load enable stuck at 1, which no input reaches because the closing buffer changes only 28 cycles later. In the second draw: a marginal prompt veto in one jet, one bit of a tile's closing tag, the reset synchronisers' test-mode bypass (no run drives ``test_mode``), and the snapshot enable.

Current draw
------------

The draw follows the text of each expression, so the RTL changes since the first check moved it. With the runs of the time it caught 27 of 30 and 17 of 20 at the tile level and 29 of 30 and 17 of 20 at the top (``signoff run ... --only bench,coverage,mutants``). The survivors were:

::

    djt_tile  survivor 3 (all): rtl/djt_rank_merge.v:102: rank_merge.result_valid stuck at 1 in 'merge_west_valid & result_valid'
    djt_tile  survivor 21 (all): rtl/djt_jet_accum.v:69: jet[1].accum.running_prompt_pt[4] stuck at 0
    djt_tile  survivor 30 (all): rtl/djt_jet_cuts.v:33: bit 4 of '{8'd0, fraction_num} * {8'd0, displaced_count}' stuck at 0
    djt_tile  survivor 95 (control): rtl/djt_tile.v:170: track_last inverted ..., in the logic of closing_cuts
    djt_tile  survivor 99 (control): rtl/djt_tile.v:178: close_marker[3] stuck at 1 ..., in the logic of result_bx
    djt_tile  survivor 102 (control): rtl/djt_tile.v:106: reset_n stuck at 1 ..., in the logic of close_marker
    murex_djt survivor 2 (all): rtl/djt_feeder.v:23: the value after 'live <= 1'b0;' stuck at 1, in u_feeder3.live
    murex_djt survivor 90 (control): rtl/djt_sequencer.v:178: u_sequencer.settings_enable stuck at 1, in u_sequencer.tile_cuts
    murex_djt survivor 94 (control): rtl/djt_tile.v:178: u_tile2.close_marker[3] stuck at 1, in u_tile2.result_jets
    murex_djt survivor 96 (control): rtl/djt_config_shadow.v:30: u_shadow.acknowledge stuck at 0 in '~acknowledge'

Survivors 21 and 30 need a jet in slot 1 that misses a cut by less than 16. The ``minor`` run gained a crossing with two such jets and no other valid jet. One has a prompt sum of 16, all of it in the first beat, against a jet pT of 31, and fails the veto by one. The other has 16 displaced and 49 prompt tracks and fails the fraction 1/4 by one. Either mutant lets its jet pass.

Survivors 95, 90 and 96 need an update whose copy lands between two back-to-back read starts. The copy may fall anywhere in a window of eight ``cfg_clk`` periods, about 90 ``clk`` cycles, so earlier runs kept every read start out of it. The new ``handover`` run reads seven back-to-back crossings across the window of one update. The bench accepts the result under either setting for a crossing read inside the window, as long as the settings never go back. Every crossing is built so that its tracks classified under one setting and its jets cut under the other give a third result, which survivors 95 and 90 produce for the last crossing before the copy. A burst dropped one edge after the first read start inside the window falls after the copy whenever that crossing shows the new settings, and the held status read out after the next update must then leave the drop out. Survivor 96 takes the snapshot again until the request falls and counts it. Each of the three, applied alone to a scratch copy of the RTL, makes ``handover`` fail, and each of 21 and 30 makes ``minor`` fail, while the unchanged RTL passes all ten runs.

.. list-table::
   :header-rows: 1

   * - Level, draw
     - Before
     - After
   * - ``djt_tile``, all modules
     - 27 of 30
     - 29 of 30
   * - ``djt_tile``, control logic
     - 17 of 20
     - 18 of 20
   * - ``murex_djt``, all modules
     - 29 of 30
     - 29 of 30
   * - ``murex_djt``, control logic
     - 17 of 20
     - 19 of 20

The survivors left cannot change an output of ``murex_djt``, and the tile is verified only in its row:

- Tile survivor 3. Tile 0's chain input is tied idle. In tiles 1 to 7 the chain strobe is the western neighbour's result strobe, registered once, and the tile's own result strobe is the same marker one register further on. The markers and the reset pass from tile to tile through registers of the same kind, so whenever the tile is out of reset the two strobes are equal and the AND with the tile's own strobe changes nothing. At the tile's own ports a chain word without a result of the tile would show it, but no level drives a tile that way.
- Tile survivor 99 and top survivor 94, the result load enable stuck at 1. The closing buffer changes only on a last marker, and last markers are at least 28 edges apart because reads are. The result registers are read in the three cycles after their load, for the cuts and the merge, when the closing buffer still holds the same crossing.
- Tile survivor 102, the close marker without its reset. The core reset reaches each tile for at least 34 edges, two synchroniser stages and the 32-cycle hold, and the last-beat register that feeds the marker is held at 0 meanwhile. The seven-stage marker is therefore empty when the reset ends. Only test mode, in which ``rst_n`` reaches the registers directly, could give a shorter reset, and the interface manual defines no results in test mode.
- Top survivor 2, the feeder's reset value, as in the first draw: the tiles ignore track words before the first marker, which follows ``E + 34``.
