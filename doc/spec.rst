Specification of murex-djt
==========================

murex-djt counts prompt and displaced tracks inside calorimeter jets for one phi sector of a Level-1 correlator. The tracks of a bunch crossing are written into eight track buffers as they arrive. When the crossing's jets arrive, up to three crossings later, feeders read the crossing back, classify every track against |d0| thresholds and stream the tracks through a row of eight identical tiles. Each tile holds ``J`` jets, tests every track against each of them with an integer cone cut, and accumulates counts and pT sums. At the end of the crossing each tile applies the jet cuts, ranks its passing jets and merges them with the four best jets handed on by its western neighbour. Tile 7 hands the four ranked jets to the block output.

The block is built in ASAP7 at 1.12 GHz (893 ps), 28 times the 40.08 MHz crossing rate. It has two levels: the tile ``djt_tile``, hardened once and placed eight times, and the top ``murex_djt``, which holds the track buffers, the feeders, the control and the configuration ring. The ports, words, ring registers, reset behaviour and exact cycle counts are given in the interface manual (Interface of murex_djt). This document gives the structure, the budgets and the physical plan.

Crossing rhythm
---------------

A crossing lasts 28 cycles of ``clk``. Tracks arrive as 28 consecutive beats of eight lanes, so 224 tracks per crossing. The jets of a crossing arrive as one burst of ``2J`` beats of four jets, up to 84 cycles (three crossings) after the crossing's first track beat, and at most one burst starts in any 28 cycles. The engine therefore processes 224 tracks against ``8J`` jets every 28 cycles, and every stage of the pipeline is built to accept one beat per cycle without stalls.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Unit
     - Level
     - Function
   * - ``djt_track_writer``
     - top
     - Registers the eight lanes at the pins and writes each lane into its own buffer at one write pointer, modulo 128. Keeps a table of the last four crossings (tag, base address, state) and closes a crossing as bad on an early ``trk_first``. From release 1.1 it writes a track whose fake flag is set as not valid, so that no feeder uses it.
   * - ``djt_track_ram``
     - top, 8
     - Wrapper of the two-port 128 x 64 register file ``fakeregfile_128x64``. Bit 63 of the stored word holds the lane's valid bit, since bits 63 to 53 of the track word are not stored. Bits 63 to 54 are reserved, and so is bit 53 in release 1.0.
   * - ``djt_jet_input``
     - top
     - Registers jet beats at the pins, checks the burst's tag and spacing, and forwards accepted bursts to the tile row on the jet load bus.
   * - ``djt_sequencer``
     - top
     - Starts the read of an accepted crossing three cycles after its burst ends, marks the first and last beat, suppresses the last marker of a crossing that turned bad, and latches the crossing's configuration.
   * - ``djt_feeder``
     - top, 8
     - Classifies the tracks of one lane as prompt or displaced by the thresholds of their |eta| bin, applies the quality cut and drives the 40-bit tile track word.
   * - ``djt_config_ring``
     - top
     - Ring of shift registers on ``cfg_clk``, holding register, handshake to the core, shadow registers and status snapshot.
   * - ``djt_output``
     - top
     - Registers the ranked jets from tile 7 in the south strip, directly above the output pins.
   * - ``djt_cone``
     - tile, 8 x ``J``
     - One lane against one jet: both differences, both squares, their sum and the compare with ``cone_r2``, in three stages.
   * - ``djt_jet_accum``
     - tile, ``J``
     - Popcounts and masked pT sums of the eight lanes, then the single-cycle saturating accumulates.
   * - ``djt_jet_cuts``
     - tile
     - The displaced-fraction, minimum-count and prompt-veto cuts as integer cross-multiplies, in two stages.
   * - ``djt_rank_merge``
     - tile
     - Sorts the tile's passing jets by pT and merges them with the four words of the chain.
   * - ``djt_tile``
     - tile
     - The units above, the jet buffers and the registered feedthroughs.

The buffer macros and the synchronisers sit behind the wrappers ``djt_track_ram``, ``djt_sync`` and ``djt_reset_sync``. Registers that load rarely (jet buffers, results, the crossing table, the ring, holding and shadow registers) are written with a load enable, and synthesis turns each enable into an ``ICGx1`` clock gate whose SE pin is joined to ``scan_en`` at scan insertion. A clock gate instantiated in the RTL would clock its registers one simulation step after the free-running ones that feed them, so a zero-delay simulation of the flattened design would let them capture the new value of their data. Gates inserted by synthesis keep the RTL free of that race.

Pipeline and latency
--------------------

The read of a crossing starts at edge ``R``, when the track buffers sample the first read address. Every step has a fixed length, so the latency does not depend on the traffic.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Edge of the step for the crossing's last beat
   * - buffer read, feeder classify, feeder output register
     - 3
     - ``R + 30``
   * - tile 0 input register
     - 1
     - ``R + 31``
   * - remaining 27 beats
     - 27
     - (included above)
   * - wave to tile 7, one register per tile
     - 7
     - ``R + 38``
   * - cone test
     - 3
     - ``R + 41``
   * - popcount and pT tree, accumulate and close
     - 2
     - ``R + 43``
   * - cuts (2), rank (1), merge into the chain
     - 3
     - ``R + 46``
   * - output register
     - 1
     - ``R + 47``

The total is 47 cycles from the first read to the result, against a limit of 64. The merge chain moves one tile per cycle in step with the track wave, so it adds no cycles. A crossing closes on its own last beat, so its latency does not depend on when the next crossing is read, and the last crossing before a pause still leaves.

Overlapping crossings in the tile
---------------------------------

Back-to-back crossings overlap in every tile: the first beat of crossing N+1 enters the cone stage one cycle after the last beat of N, while N's last beats are still in the cone and accumulate stages. Each tile therefore keeps four sets of jet buffers:

.. list-table::
   :header-rows: 1

   * - Buffer
     - Loaded from
     - When
   * - next
     - jet load bus
     - as the tile's jets pass on an accepted burst
   * - active
     - next
     - when the first beat of a crossing enters the cone stage
   * - closing
     - active, with the tag and the cut settings beside that beat
     - when the last beat of a crossing enters the cone stage
   * - result
     - closing and the accumulators
     - when the delayed last marker leaves the accumulate stage

Each beat is thus tested against its own crossing's jets, and a crossing followed by a pause is closed with its own jets, tag and settings. The first and last markers travel with the beats through the cone and accumulate stages. The first marker clears each accumulator by loading the new beat's partial sums, and the last marker moves the accumulators into the result registers. The cone radius travels with the beat and the cut settings with the result, so a configuration change never splits a crossing.

A tile marks a result valid only for a crossing whose first beat it saw after its own reset. When the sequencer finds that a crossing was closed as bad after its read started, it suppresses the last marker. No result is then closed, and the next first marker overwrites the active buffer.

Sizing
------

``JETS_PER_TILE`` (``J``) sets the jets per tile, within 2 to 4, so 16 to 32 jets per crossing. It is defined once in ``rtl/djt_params.vh``, which both levels read, and the top never overrides it. It is chosen as the value whose synthesized tile comes nearest 24,000 cells. A tile synthesizes to 45,656 cells at ``J = 2``, 66,337 at 3 and 86,259 at 4 (runs record r01), so ``J`` is 2 and the engine handles 16 jets per crossing in bursts of four beats. The cones take about two thirds of a tile's cells.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk``
     - ``clk``
     - 893 ps (func), 10 ns (shift)
     - everything but the ring
   * - ``cfg_clk``
     - ``cfg_clk``
     - 10 ns
     - configuration ring, asynchronous to ``clk``

The modes are ``func`` and ``shift``. Uncertainty is 27 ps for setup and 8 ps for hold in both. All targets hold at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF.

Each domain has its own reset, asserted asynchronously and released through a two-stage synchroniser. Datapath registers have no reset. Control registers use the synchronised reset as a synchronous reset, so that every flip-flop but the synchroniser's has a scan twin. The tile row receives the core reset as a registered feedthrough that travels with the wave, and the top holds the core in reset for 32 cycles after the synchroniser releases, which covers the eight tiles and the output stage before the first beat is accepted.

Only the configuration crosses from the ring to the core, and only the status counters cross back. Both travel in a four-phase handshake: the ring raises a request, the core copies the holding register into its shadow registers and the counters into a snapshot register and raises an acknowledge, and the ring takes the snapshot once it has seen the acknowledge. Each side holds the data that the other samples stable until the handshake has moved on, so no multi-bit value is ever sampled while it changes. A core reset leaves the acknowledge and the snapshot alone, and keeps a copy that it has acknowledged while the request is high, so that the ring never completes a handshake whose copy the core then drops. The holding register has no reset, so that a ring reset during a handshake cannot change what the core copies.

Full scan uses ``SDFH`` cells in five chains: four on ``clk`` that run through the top and then tile 0 to tile 7, and one on ``cfg_clk`` in the top. Each ``clk`` chain has two top segments. The first runs through the west arm into tile 0. The second takes the output registers under tile 7 between tile 7's scan output and the chain's ``scan_out`` pin, which lie beside each other. A chain that returned from the output registers to tile 0 would cross the die on a 600 um wire, which missed the period in ``func``, where the scan inputs are timed. Each tile's chains leave it through a lockup latch (``DLLx1``), which protects shift hold across the abutment. ``scan_en`` and ``test_mode`` cross each tile as buffered wires with no register. Both are held at 0 by case analysis in ``func``. In ``shift`` ``test_mode`` is held at 1 and ``scan_en`` is timed from its port to every SE pin of the top and the tiles. In test mode the reset pins bypass the reset synchronisers, whose flip-flops are the only ones without scan. Clock gates are ``ICGx1`` cells with SE on ``scan_en``, so that every gated register shifts.

Floorplan
---------

The block outline is an L, because the track-link receiver occupies the northeast corner. The tiles sit in one row across the south arm, tile 0 at the west end. The track buffers and the feeders sit in the west arm. Tracks enter on the west arm's east face beside the notch, jets on the west arm's north edge, the ranked jets leave on the south edge below tile 7, and the ring and the clock use the west edge.

Tile. The plan's first estimate was 3,750 flip-flops (0.36 um\ :sup:`2` each as ``SDFHx1``) and 20,000 other cells, about 3,200 um\ :sup:`2`. Synthesis gives 3,524 flip-flops and 5,560 um\ :sup:`2` of cells once the flip-flops are scan cells (runs record r01), so at 54% utilization and twice as tall as wide the tile is 73.8 x 145.5 um. Its long east and west edges carry the bus pins, 876 on each edge:

.. list-table::
   :header-rows: 1

   * - Bus
     - Bits per edge
   * - tracks (8 x 40, first, last, bx)
     - 325
   * - jet load (4 x 40, first, bx)
     - 164
   * - merge chain (4 x 77, valid, bx)
     - 312
   * - crossing settings
     - 65
   * - tile index
     - 3
   * - reset, ``scan_en``, ``test_mode``, scan chains
     - 7
   * - total
     - 876

On a 145.5 um edge, one pin on every second M4 track (96 nm) gives 1,515 places and one on every second M6 track (128 nm) adds 1,137, so the pins use a third of the places and leave room for the M6 power straps. Every east pin lies at the same offset as its west partner, so each pair faces directly across the channel. The clock pin is on the north edge at the centre. Inside the tile the eight track lanes run as horizontal bands and the ``J`` jets as vertical columns, and the cone test of lane ``k`` and jet ``j`` sits where band ``k`` crosses column ``j``.

South arm. The placed tile is 73.8 x 145.5 um. Eight tiles with seven channels of 8.03 um and a 12.0 um east margin, after 84.0 um of west-arm rows and a channel of 8.02 um to tile 0, give a die 752.5 um wide. Each channel is the smallest width of at least 8 um that keeps the tiles on the 0.192 um period shared by the M4 to M7 tracks, so that the tile pins land on the top's tracks. The arm is 165.8 um tall: a 10.06 um strip along the south side, the tile row, an 8.03 um clock strip along its north side and the 1.08 um core margin. The output registers stand in the rows of the 12.0 um east margin beside tile 7's east pins, with the repeaters that take their outputs down to the ranked-jet pins. The south strip carries those 316 nets under tile 7 to the pins, which needs about 175 tracks more than a 4 um strip offers. In an earlier floorplan the margin had no rows and the output registers stood in the south strip, at the end of 150 um of wire that no repeater could break, and those paths missed setup by 35.8 ps.

West arm. The arm is 86.2 x 240.0 um, of which 84.0 um carry rows. Its upper part, above the south arm, is 74.3 um tall and holds the eight buffers (8.36 x 33.6 um each) in two rows of four, with 2.16 um between the rows and at either end. In each row the buffers form two pairs. The west buffer of a pair is mirrored, so that the pins of both face the 12.05 um logic column between them, and the two middle buffers stand back to back. An 8.05 um column lies between the buffers and the west edge, and an 18.4 um column east of them holds the writer beside the track pins. The 524 track pins take every second M4 and M6 track on the 74 um face beside the notch. The feeders, sequencer and jet path are placed in the lower part next to tile 0. The notch is 666.4 x 74.3 um.

Channels hold wires only, no rows. The tools work on a rectangular die, so the notch is blocked for placement and on every routing layer, and the power grid leaves it empty.

Layers and power
----------------

Tiles route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry power only. The tile grid has M1 and M2 rails, M5 and M6 straps, and its supply pins on M6. The top adds M7, M8 and M9 straps and joins the tiles from M7. Since M8 and M9 hold no signals, their straps are 1.6 um wide with 1.1 um between them, a pair every 5.4 um, close to the densest grid that the 1.0 um spacing of wide metal allows. Each rail then has about 1.35 ohm per square on each of the two layers.

The static IR-drop limit of 3% of the supply is shared out between the levels, because their drops add: 1% inside a tile and 2% in the top. IR drop is analysed at SS and the block is fed from its bumps on M9. The analysis adds 2.5 mW to the Liberty power of each buffer macro, so each buffer draws about 8.7 mW. The eight buffers together take about 110 mA per rail in the 86 x 74 um upper part of the west arm, which therefore sets the bump pitch and the grid over the buffers.

Each buffer has its supplies on 45 M4 stripes per rail. Over every buffer the top draws five pairs of 0.312 um M5 straps at a 1.5 um pitch and two pairs of M7 straps of its own, so that the current of a buffer reaches M7 through 150 V5 cuts per rail instead of running along the 0.288 um M6 straps to the core's M7. The straps keep about 0.8 um from the buffer's edges, because the halos of two buffers that stand back to back overlap. The buffer grid's halo reaches 2.5 um north, across the gap between the buffer rows and the strip above the upper row, because the grid generator cannot repair the M7 channels that a smaller halo leaves there.

The bumps stand on a 21.6 um grid, four pitches of the M8 and M9 straps, with the first row 10.8 um above the south edge and the first column 21.6 um from the west edge. The rails alternate along every row and between the rows, so every bump has bumps of the other rail on its four sides. Each 16 um pad feeds the three M9 straps of its rail that run under it, at the pad's centre and 7 um above and below it. 125 VDD and 125 VSS bumps land on the L outline, none over the notch, and nine of them (five VDD and four VSS) lie over the upper part of the west arm. A pad that feeds a current I into a mesh of sheet resistance R drops about R x I / 2 pi for each e-fold of distance from it, so a coarser array does not hold the upper arm within 2%. On a 43.2 um grid the arm has room for two pads of each rail, which carry about 55 mA each, and the M8 and M9 mesh alone then takes about 12 mV of the budget of 12.6 mV. Rows of a single rail on that grid, starting 21.6 um above the south edge, leave the arm with no VSS bump at all, because the next VSS row would lie at 237.6 um on a die 240.0 um tall. ``scripts/bumps.py`` writes the feed points from the routed database into the sign-off configuration (``make bumps``).

Clock tree
----------

``clk`` enters on the west edge. A top-level trunk in the clock strip drives the eight tile clock pins through a balanced binary tree with equal wire length to every tile. The west arm's register tree hangs on the west quad of the trunk beside tile 0, and the output registers' tree on the east quad beside tile 7, so that both see the trunk's mix of wire and cell delay and keep their place against the tiles at SS and at FF alike. A padding of weak buffers, which are 1.9 times slower at SS than at FF against the trunk's 1.45, cannot do that over a long stretch. The west arm's own tree is longer than a tile's internal tree, so the pairs of the trunk take a padding of whole buffer stages instead, chosen so that the tile registers and the west arm's registers meet within 30 ps at FF and 100 ps at SS. Each track buffer has a leaf buffer of its own, and the lockup latches into tile 0 a buffer on the west tap.

The 100 ps bound is too loose for the abutments. A feedthrough register drives about 60 um to the next tile, about 70 ps at FF. After the hold time, 8 ps of uncertainty and the OCV share, about 30 ps remain for skew. Neighbouring tiles, and the feeders and tile 0, are therefore held to 30 ps of skew at FF including OCV, by trunk taps that share as much of the path as they can. Any hold still missing is fixed inside the tile on the east-going branch of the feedthrough, where setup has most of a cycle to spare.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Boundary
     - Budget
   * - track pins to writer register
     - 313 ps outside, the rest of the cycle inside
   * - jet pins to jet input register
     - 446 ps outside
   * - tile 7 to output register to pins
     - 402 ps outside, counted from the mean clock arrival at the output registers
   * - tile to tile, top to tile 0
     - one register to the next across a tile and a channel, about 150 ps of wire and buffers, with hold margin from the tile width
   * - ring to core
     - shadow copy in the handshake, with the holding register stable while the request is high

Port budgets count from the mean clock arrival at the port registers, so only the OCV share of the insertion delay enters them.
