Verification of murex_djt
=========================

The block is verified at its ports against a reference model written from the interface manual (Interface of murex_djt). The model computes, for every edge of ``clk`` and ``cfg_clk``, the outputs that the manual requires. A case generator builds the stimulus of each testbench run, runs it through the model and writes stimulus and expected outputs into ``tests/cases``. The testbench ``tb/murex_djt_tb.sv`` plays a case back into ``murex_djt`` and compares ``rjet_valid``, ``rjet_bx``, ``rjet_data`` and ``cfg_out`` with the expected values in every cycle.

Reference model
---------------

``model/djt_model.py`` holds the result rules (classification, cone, saturating sums, cuts, ranking) in integer arithmetic, and three port-level models:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Class
     - Contents
   * - ``Core``
     - The ``clk`` domain: crossings of 28 beats, bad crossings, the four-entry crossing table, burst acceptance and spacing, read start ``R = L + 3``, result at ``R + 47``, ``drop_count`` and ``bad_count``, the reset hold up to ``E + 34`` and the shadow configuration.
   * - ``Ring``
     - The ``cfg_clk`` domain: shift, update, status load, ``update_lost``, ring reset and the hold up to ``F + 2``.
   * - ``Block``
     - Both domains on one timeline, joined by the update handshake.

The manual bounds the handshake but does not fix its edges, so the model places them at nominal edges and the generator refuses any stimulus whose outcome would depend on where in the bound they fall. For an update accepted at ``cfg_clk`` edge ``k``, the core copies at the first ``clk`` edge three ``clk`` periods after edge ``k``, or at ``E + 34`` if it is in reset or in its hold then. The ring lowers its request at the first ``cfg_clk`` edge two ``cfg_clk`` periods after the copy, which is ``k + 3`` at the block's clocks, and loads the snapshot taken at the copy into its held status. The window runs from one ``clk`` period before edge ``k`` to eight ``cfg_clk`` periods after the copy. The rules are:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Rule
   * - Read start
     - Never inside the window, so every crossing has one configuration.
   * - ``drop_count`` or ``bad_count`` change
     - Never inside the window, so the status snapshot is exact. A drop after an accepted burst is taken to fall anywhere up to its result edge.
   * - Further ``cfg_update``
     - Expected to be lost at ``k + 1`` and ``k + 2``, expected to be accepted from ``k + 8``, never driven at ``k + 3`` to ``k + 7`` with ``cfg_shift`` low.
   * - Core reset
     - A core reset that begins at least three ``clk`` edges before the copy delays the copy to ``E + 34``, and the held status is the counters after the reset. One that begins at least three ``clk`` edges after the copy and more than one ``clk`` period before the ring lowers its request keeps the copied settings through the reset, and the held status is the counters at the copy. Any other core reset that begins inside the window is refused, as is one in a window that also holds a read start or whose request a ring reset withdrew.
   * - Ring reset, stopped ``clk``
     - Never inside the window, except a ring reset from edge ``k + 1``. The core has copied the holding register well before ``k + 1``, so such a ring reset only withdraws the request, and no update follows it for 12 edges. After such a ring reset ``clk`` may also stop inside the window when the holding register equals the shadow registers, because the copy then cannot show. No update follows within 8 ``cfg_clk`` periods of the restart. A ring reset while a core reset keeps an update is refused.

A track whose fake flag (bit 53) is set is not used, and bits 54 to 63 are ignored (interface manual, section Words).

The model checks itself on hand-computed cases with ``python3 model/test_djt_model.py``. Those of the fake flag cover a fake track inside a cone, the same track with its flag clear, bits 54 to 63 and bit 53 alone, at the level of a jet's sums, a ranked word and the core's port model. Those of the handshake cover its nominal edges, core resets after the copy that keep the update, one before the copy that delays it, and the refused resets next to the copy and after the ring may have lowered its request.

Cases
-----

``python3 model/gen_cases.py`` reads ``DJT_JETS_PER_TILE`` from ``rtl/djt_params.vh`` and writes six files for each run into ``tests/cases``. Seeds are fixed, so the files change only when the generator or ``J`` changes. The cases must be generated again after any change of ``J``, and the testbench fails a run whose files were made for another ``J`` or another ``clk`` period.

The first line of each file names the command that wrote it. ``DJT_CASES_DIR`` names another folder in place of ``tests/cases``, and CI writes the cases there and compares them with the committed files byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - File
     - One line for each
   * - ``RUN.head.hex``
     - Run parameter: ``J``, ``clk`` edges, ``cfg_clk`` edges, results, ``clk`` period (ps), ``cfg_clk`` phase and period (ps), figures flag, first checked edge, track beats, jet beats, witness result edge (0 for none).
   * - ``RUN.clk.hex``
     - ``clk`` edge: ``[0]`` ``rst_n``, ``[1]`` ``trk_first``, ``[4:2]`` ``trk_bx``, ``[5]`` ``jet_first``, ``[8:6]`` ``jet_bx``, ``[22:9]`` track beat number, ``[34:23]`` jet beat number, ``[63:36]`` time in ps by which ``clk`` is held low before this edge.
   * - ``RUN.trk.hex``
     - Track beat: ``trk_valid`` at ``[519:512]``, ``trk_data`` below.
   * - ``RUN.jet.hex``
     - Jet beat: ``jet_data``.
   * - ``RUN.cfg.hex``
     - ``cfg_clk`` edge: ``[0]`` ``cfg_rst_n``, ``[1]`` ``cfg_in``, ``[2]`` ``cfg_shift``, ``[3]`` ``cfg_update``, ``[4]`` expected ``cfg_out``, ``[5]`` check enable, ``[6]`` checked only if the witness result has the later settings.
   * - ``RUN.res.hex``
     - Result: ``rjet_data`` at ``[307:0]``, ``rjet_bx`` at ``[310:308]``, edge at ``[343:312]``. ``[311]`` marks a crossing read inside an update window. Its ``rjet_data`` is then that of the earlier settings, and the next line holds the result under the later settings for the same edge.

Outside crossings and bursts the track and jet ports carry random words, tags and valid bits. Bits 63 to 53 of the track words are random in most crossings as well, so about half of their tracks are fake. The directed tracks of ``tiles``, ``minor``, the cone sweep of ``mixed`` and ``handshake_reset`` have the fake flag clear.

A read start inside an update window is refused in every run but ``handover`` and ``fake``. There the generator computes the result of each crossing read inside the window under both settings, checks that the model's result is one of them, and writes both. If both settings give the same result, that result is written alone and unmarked, and a witness result written that way is given as none.

Testbench
---------

The testbench runs once for each ``+test=RUN`` and takes the ``clk`` period from ``+period_ns``. ``cfg_clk`` has a 10 ns period with its first rising edge at 3.217 ns, so its edges never meet those of ``clk``. Inputs change at the falling edge before the rising edge that samples them, and outputs are compared at the falling edge after the rising edge that drives them. Both resets fall just after time zero, so the synchronisers see an asserting edge. Outputs are compared from ``clk`` edge 3 and ``cfg_out`` from ``cfg_clk`` edge 2.

A result marked as read inside an update window may match either setting. Once one such result has the later settings, every following marked result must have them as well, so a crossing never mixes the two and the settings never go back. A crossing whose result has the later settings was read after the copy, so a counter step after its read start must be missing from the status snapshot. The run parameters name one such result as the witness, and the ``cfg_out`` checks that depend on it are made only if it has the later settings. Otherwise the run prints how many checks it left out.

When nothing is in flight in the core and no handshake is open, some runs stop ``clk`` while the ring shifts a whole configuration, which keeps them short. The ``ring_reset`` run also stops it inside a handshake that a ring reset has withdrawn. A watchdog ends any run 2 us after its last scheduled edge. The last line of a run is ``BENCH PASS`` or ``BENCH FAIL``, after at most 20 mismatch reports with edge, expected and seen values.

The runs ``workload`` and ``fake`` set the figures flag and print two figures. ``crossing_interval_cycles`` is the mean number of cycles between consecutive results, and the run fails if any burst gives no result. ``latency_cycles`` is the largest number of cycles from a read start, taken as ``jet_first`` edge plus ``2J + 2``, to its result, and the run fails above 64.

Runs
----

Findings R1 to R14 and cases S1 to S5 are numbered as in the Design review. Collision cases are those of the interface manual, section Colliding requests.

.. list-table::
   :header-rows: 1
   :widths: 11 35 34 20

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``workload``
     - 100 back-to-back crossings with 224 valid tracks each, all ``8J`` jets valid, burst at beat 5, default settings, about 79% of jets passing.
     - Every result word, 28 cycles between results, latency 47.
     - Throughput, R2, R3
   * - ``core_reset``
     - ``rst_n`` while a result is 6 edges from the output, a read is under way and a crossing is being written. ``trk_first`` and ``jet_first`` at ``E``, ``E + 2``, ``E + 20``, ``E + 33`` and both at ``E + 34``. A burst for a tag seen only before the reset. A loaded configuration in use, then a short reset, then a long reset with ``cfg_update`` inside it. Status read after the last reset.
     - No result for dropped crossings, nothing accepted before ``E + 34``, the crossing and burst of ``E + 34`` give their result, the table is empty, defaults after a reset until the next update, the update made during reset applied afterwards, counters cleared.
     - R7, R8, S2, S5, core reset before an update
   * - ``ring_reset``
     - ``cfg_rst_n`` twice during traffic, first with ``cfg_update`` and ``cfg_shift`` high while it is low and ``cfg_shift`` at ``F`` and ``F + 1``. The second ring reset follows a core reset and falls between two ``cfg_clk`` edges, with ``cfg_update`` high and ``cfg_shift`` low at the first edge, while the ring holds settings that differ from the shadow registers. A third ring reset on the ``cfg_clk`` edge after an accepted update. A fourth, sampled at one edge, on the edge after an update of the core's own settings with non-zero counters, and ``clk`` stopped so that the acknowledge is still high when the ring leaves reset. Two status reads after it.
     - The core keeps its settings, no request is raised, the ring returns to defaults at the first edge, shifts count from ``F + 2``. The update cut short by the third reset is applied whole. After the fourth the held status reads zero, and the counters appear only after the next update.
     - R8, S4, ring reset during an update
   * - ``ring``
     - A configuration loaded, updated, then a second one with a cone radius above 4096 shifted in from the next edge, with an update while the handshake is busy and one together with ``cfg_shift``. Crossings read just before each update and just after its window.
     - ``cfg_out`` in every cycle, so no shift is lost. ``update_lost``, the counters held from the previous update, each crossing with the settings before its ``R``.
     - R4, R8, S5, ``cfg_update`` against a read start, ``cfg_update`` during a handshake or with ``cfg_shift``
   * - ``gap``
     - Crossings whose bursts arrive at beat 0, then 111 edges late (139 cycles between reads), then 84. Two crossings read back to back, an update right after the second read, the next crossing 111 edges late, and a pause after the final crossing.
     - Every result at ``R + 47`` with its own jets, tag and cuts, under both settings.
     - R1, R4, S1
   * - ``tiles``
     - One passing jet in each tile in turn, four to a crossing in scrambled pT order. Equal pT within a tile and across tiles with a fifth equal jet. Pairs of back-to-back crossings on separate grids where only beat 27 of the first and beat 0 of the second complete the passing jets.
     - Jet indices and ranks, ties to the lower index, the boundary beats counted with their own crossing in every tile.
     - R2, R3
   * - ``errors``
     - Bursts at the same edge as ``trk_first``, ``jet_first`` inside an accepted burst, 27 and 28 edges apart, 111 edges late, evicted, with a repeated tag, early, unknown, for a bad crossing beside an older good one, and accepted then closed as bad after the read started. ``trk_first`` at beat 10 and beat 27. Status read.
     - Acceptance and drops, the newer of two entries, no result for a crossing closed after its burst, ``drop_count`` 8 and ``bad_count`` 3.
     - S3, S5, burst against the table write, ``trk_first`` before the 28th beat, burst while the next-jet buffer is full
   * - ``minor``
     - Default settings: tracks of quality 0 and 1, eight tracks of pT 16383 in one jet. A crossing with two jets in slot 1 of their tiles and no other valid jet: one with a prompt sum of 16 from the first beat alone at jet pT 31, the other with 16 displaced and 49 prompt tracks. Then thresholds that overlap in some bins, a cut of zero displaced tracks, a cone of radius about 2100, tracks with eta and d0 at -2048, a jet whose prompt sum saturates exactly at the veto, empty jets.
     - Quality cut, saturated displaced and prompt sums, flags kept exclusive, bin 7 and ``|d0|`` 2047 at -2048, no jet passes without a displaced track, counts near 224. Both slot 1 jets fail, one on the veto and one on the fraction, each by the least step.
     - R5, R14, bit 4 of the running prompt sum and of the displaced product
   * - ``mixed``
     - Four configurations in turn, each loaded while ``clk`` is stopped: a cone of radius above 5400, a cone of radius about 30 with no quality cut, no prompt tracks with a zero veto and a full fraction, and a quality cut of 15 with large fractions. Eight crossings under each, with burst delays that grow from 0 up to 111. Then a cone sweep under 16 radii from 5 to 4350, chosen with many lattice points on the circle. In each crossing all ``8J`` jets sit on one spot and four of them are valid, and every track lies on the circle or one lattice step inside or outside it, with both signs of each difference. Every jet is valid in two crossings under each radius.
     - Every result word under settings far from the defaults. The counts of every cone at its boundary, in every tile, slot and lane.
     - Arithmetic widths of cone, cuts and thresholds, bits of the cone differences, squares and compare
   * - ``handover``
     - Seven back-to-back crossings under the defaults, with one update to other thresholds and cuts accepted between the second and third read starts, so that four reads fall inside its window. Each crossing gives a third result if its tracks are classified under one setting and its jets cut under the other. A burst dropped one edge after the third read start, then the held status read out through a second update after the last result.
     - The first two crossings with the defaults, the last one with the new settings, each crossing in the window under one setting and never back. The held status without the drop, judged when the third crossing has the new settings.
     - Configuration never splits a crossing, snapshot taken with the copy
   * - ``fake``
     - 32 back-to-back crossings, each burst at its crossing's first beat, after the later settings of ``handover`` have been loaded into the ring while ``clk`` is stopped. The first eight, under the defaults, have four valid jets far apart that all pass. Each lane of beats 0 and 27 holds the eight kinds of track in turn. They are fake tracks inside a valid jet's cone at or above ``quality_min``, below it, and with the lane valid bit clear, fake tracks outside every cone at or above and below ``quality_min``, and clean tracks inside a cone at or above ``quality_min``, below it, and with the lane valid bit clear. The middle beats mix the same kinds, with three clean displaced tracks for each jet. Then 24 crossings as in ``workload``, with about half of the tracks fake and one update accepted among their reads. The two crossings read just before its window and the four read inside it each give a third result if their tracks are classified under one setting and their jets cut under the other.
     - Every result word, 28 cycles between results, latency 47, each crossing in the window under one setting and never back. The generator checks that on beat 0 and on beat 27 every lane holds a fake track and a clean track whose flag alone changes a result, and that each of the first eight results differs from that of the same crossing with every flag clear.
     - Fake flag in every lane and on the first and last beat, throughput with fake tracks, configuration never splits a crossing
   * - ``handshake_reset``
     - Three drops and a bad crossing, then an update to looser cuts (``min_displaced`` 1, ``quality_min`` 0) with a 60-cycle core reset asserted between the first and second ``cfg_clk`` edges after the accepting edge. Five drops and two bad crossings, then an update to lower thresholds with a 4-cycle core reset four ``clk`` edges after the copy. Each reset is followed by a crossing with four valid jets far apart, whose tracks let two jets pass under the defaults and all four under its update, and by a status read through the next update.
     - Each crossing with four valid ranks, so the update survived the reset. The held status is the counters at the copy before each reset (3 and 1, then 5 and 2), with ``update_lost`` 0. On the RTL before the handshake was kept through a core reset, the first crossing gives two ranks and both statuses read zero.
     - Core reset after the copy and before the ring lowers its request

Mutation check
--------------

The sign-off mutation check draws 30 mutants over all modules and 20 in control logic and runs every testbench run against each. The tile's modules are tested where they stand in the top, with the mutant in all eight tiles. The runs record r02 lists the survivors of each draw with the reason each one survives.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
   * - ``murex_djt``
     - 29 of 30
     - 19 of 20
   * - ``djt_tile``
     - 29 of 30
     - 18 of 20

The slot 1 jets of the ``minor`` run catch a stuck bit of a tile's running prompt sum and of its displaced product. The ``handover`` run catches a tile's closing cuts loaded on every beat but the last, the sequencer's settings enable stuck at 1 and the shadow copy repeated while the request is high. The five survivors left change no output of the assembled block. They are a strobe of the tile's merge that equals its chain input in the row, a tile's result load enable at both levels, which only reloads an unchanged closing buffer, the close marker's reset, which the core reset's 32-cycle hold makes redundant, and a feeder's reset value that no tile reads.

With the fake flag and the kept handshake in the RTL, the top's figures are unchanged. The ``handshake_reset`` run catches the shadow's return to defaults made unconditional in reset and the acknowledge inverted in the keep condition. The two survivors are the result load enable and the feeder's reset value.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Check
     - What it holds
     - Seen to fail on
   * - ``make xcheck``
     - A four-state simulation in Icarus of the whole block from unknown registers: with both resets held for two cycles and then released, ``rjet_*`` and ``cfg_out`` are never unknown, and no result leaves without a crossing (finding R6).
     - ``tests/faults/close_marker_reset.patch``, which leaves a tile's close marker out of the reset. Listed as a ``[[fault]]`` of the top's sign-off configuration.
   * - ``flow/gpl_checks.tcl``
     - After global placement, every supply pin of every cell is on its supply net, and every macro is fixed inside the core, on the manufacturing grid and clear of the others.
     - The tile's global placement before ``global_connect`` was added after port buffering: 5,146 supply pins off their nets.
   * - ``scripts/check_floorplan.py``
     - The placed tile against its floorplan and scan targets (utilization, aspect, pin sides and layers, every east pin at its west partner's offset, clock pin, routing layers, scan flops and chains), and with ``LEVEL=murex_djt`` the top (L outline and blocked notch, channel widths, tile row, macro places and orientations, buffer pins facing their logic column, pin sides, chains). Each channel must be at least 8 um and less than one track period wider. ``make top-check-floorplan`` checks the top's floorplan database the same way, without the chains, which are stitched at global placement. CI runs it on a floorplan built on views of the placed tile.
     - A tile with one east pin moved by 0.96 um, and a top with the notch opened on M5, a 12 um channel, a turned buffer and a jet pin off its edge. ``make top-check-floorplan-fault`` writes three faulty copies of the top's floorplan (``tests/cases/top_floorplan_faults.tcl``): tile 3 moved 1 um east fails the macro places and the channel widths, buffer 0 turned upright in its box fails the orientations, and the notch open on M5 fails the blocked notch.
   * - ``model/test_djt_model.py``
     - The reference model on hand-computed cases.
     - Its own assertions, one per case.
   * - ``make scan-shift-tile``, ``make scan-shift-top``
     - A flush of every scan chain of the routed tile, and of the assembled top with the tile's netlist in all eight places (finding R9), in Verilator with ``scan_en`` and ``test_mode`` high. A seeded random pattern of twice the longest chain plus 64 bits goes into every ``scan_in``, and every ``scan_out`` must return it delayed by the chain's length and inverted for an odd length. The lengths come from the stitch's chain reports, and a static trace of the netlist must agree with them. The kit's sequential models update in the active region and lose bits behind a zero-delay clock tree, so ``tb/asap7_sequential_cells.v`` stands in for them.
     - ``make scan-shift-fault``: a tile with the scan enable of one flop on chain 1 tied low and the ``SI`` of one flop on chain 2 joined to its ``D`` (``tests/cases/scan_shift_break.sed``). Chains 1 and 2 fail with 460 and 480 mismatches, chains 0 and 3 pass.
   * - ``make handoff-check``
     - The hand-off views of each level against its netlist: every port is a pin of the abstract with its direction and of every timing model, the abstract's size is the die, its outline is the die less the notch, and every output is faster at each faster corner.
     - ``make handoff-check-fault``: a tile abstract without ``rst_west_n``, and timing models with SS and FF swapped.
   * - ``make vt-share-tile``, ``make vt-share-top``
     - The SLVT share of the logic cells of each level's database after the ECO, against 35%. Fillers, taps and decaps come in every flavour but hold no logic, and the tiles and SRAMs are macros, so none of them is counted on either side.
     - ``make vt-share-fault``: a netlist of ten logic cells of which four are SLVT (``tests/cases/vt_share_slvt.v``), with LVT fillers beside them, which must read 40.0% and fail.
   * - ``make ir-split``
     - The tile's static drop from its own sign-off run plus the top's from its run, rail by rail, against 3% (1% in a tile and 2% in the top, from the specification, section Layers and power). Each rail's figure is read from sign-off's item for that rail and the worst must equal the run's recorded figure.
     - ``make ir-split-fault``: a top report with 2.6% on VDD (``tests/cases/ir_split_top.json``), which with the tile's 0.6% makes 3.2% and must fail on VDD alone.

Flat timing and clock skew of the assembled top run in ``sta`` on the hand-off views of both levels, one session for each mode and corner, and the tile models' agreement with flat timing beside them:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Check
     - What it holds
     - Seen to fail on
   * - ``make flat-timing``
     - Both netlists linked, each tile's SPEF read onto its instance with ``read_spef -path``, the top's SPEF first, and the top's constraints read after the parasitics. Setup and hold at SS and FF in ``func`` and ``shift``, overall and for every group of paths between neighbouring tiles and between the top and each tile. In ``shift`` it also gives the groups from ``scan_en`` into the top's registers and into each tile, and fails when one of them has no path. A session fails on a missing file, a black box, an unannotated driver or a Tcl error.
     - ``make flat-timing-fault``: the period cut to 500 ps (``tests/cases/flat_tight.sdc``), under which every tile-to-tile group fails setup, and ``scan_en`` held high in ``shift`` (``tests/cases/flat_scan_en_held.sdc``), under which its groups have no path.
   * - ``make clock-skew``
     - The clock arrival at every register of the eight tiles and the top, against 100 ps of spread overall, and the worst launching and capturing pair with OCV between neighbouring tiles and between the feeders and tile 0, against 30 ps at FF (finding R10).
     - ``make clock-skew-fault``: tile 3's clock cells slowed by half (``tests/cases/flat_skewed.sdc``), which takes the pair of tiles 2 and 3 from 28.0 to 77.0 ps.
   * - ``make view-agreement``
     - A report with no bound: the worst setup and hold slack through 28 tile pins at SS and FF in ``func``, with every tile by its hand-off model and flat, and their difference (integration manual, section Views). It fails when a session stops, a driver lacks parasitics (in the flat session anywhere, in the model session on a sampled net) or a pin has no path.
     - ``make view-agreement-fault``: the SS model with the clock-to-output of ``merge_east_bx[2]`` made 20% slow (``tests/cases/tile_model_slow_arc.awk``), against the flat session of ``make view-agreement``. The report puts its most pessimistic setup, -66.62 ps, and its most optimistic hold, +58.80 ps, on tile 7's ``merge_east_bx[2]``.

The port budgets of the top are counted, as in sign-off, from the mean clock arrival at the top's own port registers: a session of the top alone, with the mode's constraints, finds that mean (``scripts/flat_reference.tcl``), and the flat session uses it. The mean over every register, the tiles' included, lies later and made the top's input registers read hold misses that sign-off does not see.

Release 1.1 was checked on the database of its ECO with the same scripts, by make targets that are part of the build at commit 37d32a2 only (``make own-checks-fake-flag``).
