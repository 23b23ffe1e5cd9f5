Integration of murex_djt
========================

``murex_djt`` is delivered as a hard block for the chip's top level: an L-shaped layout in ASAP7 with its own power grid up to M9, its own clock trees and five scan chains. The chip places it, feeds its supply from the bumps above it, drives its clocks and ports and times it through its Liberty views. The function of every port is given in the interface manual (Interface of murex_djt), and the structure and budgets in the specification (Specification of murex-djt). This manual gives what the chip needs to place, supply, time and test the block.

Outline
-------

The block is 752.544 x 240.030 um with its origin at the south-west corner. A notch of 666.360 x 74.250 um is cut out of its north-east corner, from x = 86.184 um and y = 165.780 um to the corner, for the chip's track-link receiver. The block places no cell, pin or supply wire in the notch, and its abstract leaves the notch free of obstructions on every layer.

Outside the notch the block uses every layer from M1 to M9. Signals are routed on M1 to M7, and M8 and M9 carry the supply only. The abstract obstructs M1 to M9 over the whole L, so the chip routes nothing across the block. The eight tiles inside are placed R0 in one row across the south arm, and their clock, supplies and buses are connected inside the block.

Ports
-----

Every signal pin is a 0.24 um deep rectangle on the die edge, on every second routing track.

.. list-table::
   :header-rows: 1
   :widths: 30 18 10 42

   * - Ports
     - Edge
     - Layer
     - Extent (um)
   * - ``clk``
     - west
     - M4
     - y = 160.24
   * - ``rst_n``
     - west
     - M4
     - y = 161.20
   * - ``cfg_clk``, ``cfg_rst_n``, ``cfg_in``, ``cfg_shift``, ``cfg_update``, ``cfg_out``
     - west
     - M4
     - y = 186.83 to 208.24
   * - ``scan_en``, ``test_mode``
     - west
     - M4
     - y = 110.32 and 127.88
   * - ``scan_in[4:0]``, ``scan_out[4]``
     - west
     - M4
     - y = 39.95 to 216.78
   * - ``trk_first``, ``trk_bx``, ``trk_valid``, ``trk_data``
     - east face of the west arm, below the notch's west side
     - M4 and M6
     - x = 86.06, y = 166.29 to 238.86
   * - ``jet_first``, ``jet_bx``, ``jet_data``
     - north edge of the west arm
     - M5
     - x = 1.84 to 84.88
   * - ``rjet_valid``, ``rjet_bx``, ``rjet_data``, ``scan_out[3:0]``
     - south, below tile 7
     - M5
     - x = 666.06 to 739.31

The exact place of every pin is in the abstract. The track pins face the notch, where the track-link receiver sits, and the ranked jets leave below the last tile, where the results are formed.

Power
-----

The supplies are ``VDD`` (0.7 V nominal, 0.63 V at SS) and ``VSS``. Their pins are the M9 straps of the block's grid, 1.6 um wide at a pitch of 5.4 um per pair, running north to south. The grid was designed and signed off for bumps on a 21.6 um grid, with the first row 10.8 um above the south edge and the first column 21.6 um from the west edge, the two rails alternating along every row and between the rows, and 16 um pads each over three straps of its rail. 125 bumps of each rail land on the L, none over the notch. The chip's bump map must give at least this density over the upper part of the west arm, where the eight track buffers draw about 110 mA per rail in 86 x 74 um.

The static IR-drop limit of the block is 3% of the supply, of which 2% belongs to the top's grid and 1% to each tile's. With those bumps as ideal sources the drop was 1.84% on ``VDD`` and 1.93% on ``VSS`` in the top (run r15), at the clock buffers of the upper track buffers, and 2.14% and 2.20% with a tile's own drop added. The package's own drop comes on top and is not part of these figures. The sign-off configuration lists the feed points under the pads (``signoff/murex_djt.bumps.toml``). Power at SS on the sustained workload is 229.2 mW for the block (run r15). The eight tiles take 147.8 mW of it, 18.48 mW each from the tile's own run, and the eight track buffers 68.9 mW, their Liberty figure with 2.5 mW added to each.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Port registers
     - Mean insertion at SS, TT, FF
     - Largest deviation from the mean at SS, TT, FF
   * - ``clk``
     - 893 ps (``func``), 10 ns (``shift``)
     - 912 in ``func``
     - 561.6, 445.3, 378.8 ps
     - 37.8, 23.1, 18.8 ps
   * - ``cfg_clk``
     - 10 ns
     - 36 in ``func``
     - 197.9, 147.6, 119.4 ps
     - 11.9, 11.0, 10.4 ps

The port registers of ``clk`` are the track and jet input registers in the west arm and the output registers beside tile 7. The insertion is the mean of the early and late arrival at their clock pins, from the ``clk`` pin with the chip's driver (``BUFx4_ASAP7_75t_L``), taken from the sign-off run of the top (run r15). By group, in flat timing of the assembled top (``make clock-skew``, run r15):

.. list-table::
   :header-rows: 1

   * - Port registers
     - Count
     - SS, mean and range (ps)
     - FF, mean and range (ps)
   * - track inputs (``trk_*``)
     - 436
     - 565.2, 558.6 to 579.0
     - 380.5, 374.6 to 389.2
   * - jet inputs (``jet_*``)
     - 164
     - 564.4, 557.4 to 574.0
     - 380.6, 374.7 to 388.3
   * - ranked jets (``rjet_*``)
     - 312
     - 556.5, 523.8 to 568.8
     - 386.3, 362.9 to 397.6
 Every port register lies within the deviation given of the mean, against a limit of 5% of the period (44.7 ps). The chip balances its own registers against the mean insertion. ``clk`` and ``cfg_clk`` are asynchronous to each other, and nothing else crosses between them than the configuration handshake inside the block.

Port budgets
------------

Port delays count from the mean clock arrival at the block's port registers, so a budget is what the chip may spend outside the block, from its launching register to the pin or from the pin to its capturing register.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block (``func``)
     - Assumed driver and load
   * - ``trk_*``
     - ``clk``
     - 313 ps
     - ``BUFx4_ASAP7_75t_L``
   * - ``jet_*``
     - ``clk``
     - 446 ps
     - ``BUFx4_ASAP7_75t_L``
   * - ``rjet_*``
     - ``clk``
     - 402 ps
     - 4 fF
   * - ``cfg_in``, ``cfg_shift``, ``cfg_update``, ``cfg_out``
     - ``cfg_clk``
     - 4 ns
     - ``BUFx4_ASAP7_75t_L``, 4 fF
   * - ``scan_in``, ``scan_out``
     - ``clk``, ``cfg_clk`` for chain 4
     - 4 ns in ``shift``
     - ``BUFx4_ASAP7_75t_L``, 4 fF

Hold at the pins is checked with an outside delay of zero. ``rst_n`` and ``cfg_rst_n`` are asynchronous and must settle within one period of their clock after each release. ``scan_en`` and ``test_mode`` are static in ``func``. In ``shift`` ``test_mode`` is held high, and ``scan_en`` is timed against the 10 ns clock from its port, 4 ns after the edge, to the scan enable of every register and clock gate, those in the tiles included.

Reset and configuration
-----------------------

The core and the ring have their own resets and can be programmed in either order. A typical start is:

1. Hold ``rst_n`` and ``cfg_rst_n`` low over at least one edge of each clock, with both clocks running.
2. Release ``cfg_rst_n``. ``cfg_shift`` and ``cfg_update`` are accepted from the third ``cfg_clk`` edge that samples it high.
3. Shift 278 bits in with ``cfg_shift`` high, the value for ``ring[0]`` first and the one for ``ring[277]`` last. Only the settings in ``ring[277:33]`` are used.
4. Release ``rst_n``. The core accepts tracks and jets from the 35th ``clk`` edge that samples it high.
5. Pulse ``cfg_update`` for one ``cfg_clk`` cycle with ``cfg_shift`` low. The core copies the settings within 8 ``cfg_clk`` cycles, and they apply from the next crossing whose read starts after the copy.
6. Shift the ring out. ``update_lost`` (``ring[0]``) is 1 if an update was ignored since the previous accepted one.

Updates must be at least 8 ``cfg_clk`` cycles plus 7 ``clk`` periods apart, and a ``cfg_update`` during a handshake, or together with ``cfg_shift``, is ignored and sets ``update_lost``. The counters read back after an update are those of the previous update, so the ring master issues two updates to read current counters. A core reset returns the core's copy of the settings to their defaults, unless it comes during an update (interface manual, Colliding requests), and the ring master repeats the update after it.

Scan and test
-------------

Test uses full scan with the block's own chains, shifted at 10 ns with ``scan_en`` and ``test_mode`` high. ``test_mode`` makes the reset pins drive the registers directly, past the reset synchronisers, whose flops are the only ones without scan. In functional operation both pins must be held low.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Path
   * - 0 to 2
     - ``clk``
     - 7,962 each
     - ``scan_in[k]``, west arm, tiles 0 to 7, output registers, ``scan_out[k]``
   * - 3
     - ``clk``
     - 7,940
     - as chains 0 to 2
   * - 4
     - ``cfg_clk``
     - 559
     - ``scan_in[4]``, ring, ``scan_out[4]``

The chains are made of ``SDFHx1`` cells, whose only output is ``QN``, so a chain with an odd number of inverting stages returns its data inverted. Each tile's chains leave it through a lockup latch on the falling edge. The chain lengths come from the scan stitch of the top, and every chain was flushed on the routed netlists of both levels (``make scan-shift-top``, run r15).

Views
-----

``make handoff`` writes the views of both levels into ``build/handoff/djt_tile`` and ``build/handoff/murex_djt`` from each level's database after its ECO (``eco.odb``). ``manifest.txt`` in each folder gives the source database and the size and SHA-256 of every view, and ``make handoff-check`` checks that the abstract, the Liberty views and the constraints agree with the netlist's ports, that the abstract keeps out of the notch, and that every output is faster at FF than at SS.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Content
   * - ``LEVEL.gds``
     - Layout of every cell of the level, as the flow streamed it.
   * - ``LEVEL.lef``
     - Abstract with signal and supply pins and obstructions on every layer used. The top's abstract gives its L outline as ``OVERLAP`` shapes and leaves the notch free of obstructions.
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - Timing model of the level as one cell, each at its corner: SS at 0.63 V and 100 C, TT at 0.7 V and 25 C, FF at 0.77 V and 0 C.
   * - ``LEVEL.v``
     - Netlist without fill and tap cells.
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - Parasitics of every routed net, extracted with the kit's rules and via resistances.
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - Constraints of each mode, as used for sign-off.

Each timing model is written in a session that holds only its own corner's Liberty, because a session with several corners gives every model the slow corner's clock-to-output, which would hide hold misses at the level above. The models come from the functional constraints without ``set_driving_cell``, ``set_load`` and the port delays, since the cells of the level above drive and load the pins and a driving cell or a load in the model would be counted into every arc. The routed wires are extracted and read back before the constraints, so the output ports keep their wires. Clock-to-output is measured from the clock pin and contains the level's own clock tree. Each output has a late arc for setup and an early arc for hold, timed without derates at each load of the table with the wire from the output buffer to the pin. The two arcs carry the SDF conditions ``late`` and ``early`` only to keep them apart. The setup and hold checks of the inputs are taken from the derated slacks, because the level above derates delays and never checks. Output pins carry no capacitance, because the arcs already hold the level's own wire to the pin. A model's ``area`` is the cell area of the level, not its footprint. The kit has one set of extraction rules, so the three SPEF files hold the same parasitics.

SIZE in the top's abstract is the bounding rectangle. The kit's technology LEF has its ``OVERLAP`` layer commented out, and a reader without that layer skips the outline with a warning (``ODB-0176`` in OpenROAD) and keeps the rectangle for overlap checks. A chip that places cells in the notch must therefore define ``LAYER OVERLAP TYPE OVERLAP ; END OVERLAP`` in its technology LEF.

The constraint files source the sign-off installation's ``sdc.tcl`` for ``at_mean_arrival``, which counts the port budgets from a register clock pin inside the level. They can be read only where that file is installed, together with the level's netlist. At the chip level the block is timed through its timing models.

``make view-agreement`` shows how closely the tile's timing models follow flat timing. At SS and FF in ``func`` it times the assembled top twice, once with every tile by its model (the top's netlist and SPEF, the functional constraints and the flat session's reference pin for the port budgets) and once flat (``scripts/flat_setup.tcl``). It writes the worst setup and hold slack through 28 tile pins in both sessions and their difference to ``table.txt`` in ``build/flat/agreement_SS`` and ``agreement_FF``. The pins are seven outputs of tile 7 into the output registers, nine outputs of tile 3 into tile 4, among them the five timed ones with the longest wires from the output buffer to the pin, and twelve inputs of tiles 7 and 3 from their west neighbours on the track, jet load, merge and cone buses. A tile pin is no timing point in the flat session, so each pin is compared by the slack of the worst path through it. The report holds the differences to no bound, since none is specified, and fails only when a session stops or a pin has no path. In run r13 it gives, as the model's slack less the flat slack, where a positive figure makes the model optimistic:

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Corner
     - Setup (ps)
     - Hold (ps)
     - Sessions, flat and model
   * - SS
     - -3.47 to +19.84
     - -10.48 to +7.93
     - 293 s and 18 s
   * - FF
     - -0.98 to +11.94
     - -7.62 to +3.95
     - 297 s and 19 s

The models are optimistic for setup and pessimistic for hold on the outputs with the longest wires, most on ``load_east_data[2]``, and on ``load_west_first`` (up to +12.65 and -9.23 ps at SS). They are optimistic for hold by up to 7.93 ps at SS and 3.95 ps at FF, most on ``load_west_data[159]``. The smallest flat hold slack of the sample, 27.42 ps at FF on tile 7's ``merge_east_data[154]``, is 1.52 ps below the model's. Flat timing therefore stays the reference between the levels.

Releases
--------

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Release
     - Commit
     - Change
   * - 1.0
     - a5580c3
     - First release.
   * - 1.1
     - b4ac80a
     - Bit 53 of each track word is the fake flag, and a track with the flag set is not used (interface manual, sections Words and Result of a crossing). An ECO on release 1.0's routed top.
   * - 1.2
     - fdf77ec
     - The fake flag of release 1.1, built from the RTL. A core reset during an update keeps the update (interface manual, Colliding requests), and ``scan_en`` is timed in ``shift``.

Release 1.2 keeps the ports, pins, outline, supply grid, budgets, chain count and tile of release 1.0, and the tile's layout equals release 1.0's byte for byte. Its top is a new layout, so the top's abstract, timing models, netlist and SPEF are its own and come from ``make handoff``. A chip that moves to it from release 1.0 must drive bit 53 of every lane, which release 1.0 ignored, within the track port budget, since bit 53 of each lane has setup and hold checks like the other track bits. In ``shift`` it must drive ``scan_en`` within 4 ns of the edge, as the tester does.

Estimates and limits
--------------------

- The track buffer ``fakeregfile_128x64`` has a typical Liberty view only, which every corner reads. Its delays are derated by 10% each way in place of 5%, and its paths are estimates. It has no layout in the kit, so the block's GDS holds no cells for it, and its abstract stands in for it in the design-rule and connectivity checks.
- The tile's timing models are written at fixed slews at their pins (clock 63, 54 and 50 ps, data 35, 24 and 18 ps at SS, TT and FF), which stand for the top's tree and the neighbours' drivers. Against flat timing of the assembled top the models are optimistic by up to 19.84 ps for setup and 7.93 ps for hold on the pins that ``make view-agreement`` samples (run r13, see Views). Flat timing (``make flat-timing``) is the reference between the levels, and it meets setup and hold on every path between the tiles and between the top and the tiles in both modes at SS and FF (run r24).
- The clock skew between neighbouring tiles at FF with OCV exceeds the 30 ps target on four of eight crossings (up to 43.0 ps mean and 55.6 ps for the worst pair, run r24), although flat timing meets hold on each of them.
- The design-rule check of the top ran on a sample of 380 of the die's 1,900 windows, and the connectivity check traced the GDS's metal and vias to the cells' pins, because the kit has no device-level LVS deck. The kit has no antenna rules.
- The power figure has no glitch power, since the activity comes from a simulation without cell delays.
- The block's IR drop assumes ideal bumps as described under Power.
