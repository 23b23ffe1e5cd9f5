Interface of murex_djt
======================

This manual states what is seen at the ports of ``murex_djt`` and of ``djt_tile``, and what the configuration ring holds. It is written to verify from: every cycle count, field position, default value and outcome of colliding requests that a testbench needs is given here once. Functions of the units are described in the specification (doc/spec.rst).

Conventions
-----------

Every port of the core domain is sampled at, or changes just after, a rising edge of ``clk``. Edges are numbered. "Sampled at edge n" means that the value is stable before edge n and taken by the block at that edge. "Driven at edge n" means that an output changes just after edge n and holds until the next edge. The ring ports follow the same rule on ``cfg_clk``.

Bit fields are given as ``[msb:lsb]``. All counts and sums are unsigned unless the field is marked signed, in which case it is two's complement. ``J`` is ``JETS_PER_TILE``, set in ``rtl/djt_params.vh``.

Ports of murex_djt
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 893 ps in functional mode, 10 ns in scan shift.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asserted asynchronously, released through a two-stage synchroniser.
   * - ``trk_first``
     - in
     - 1
     - First beat of a track crossing.
   * - ``trk_bx``
     - in
     - 3
     - Crossing tag (bunch-crossing number modulo 8), read only with ``trk_first``.
   * - ``trk_valid``
     - in
     - 8
     - Valid bit of each lane in the current beat.
   * - ``trk_data``
     - in
     - 512
     - Eight track words, lane ``k`` at ``[64k+63:64k]``.
   * - ``jet_first``
     - in
     - 1
     - First beat of a jet burst.
   * - ``jet_bx``
     - in
     - 3
     - Crossing tag of the burst, read only with ``jet_first``.
   * - ``jet_data``
     - in
     - 160
     - Four jet words, jet ``m`` of the beat at ``[40m+39:40m]``.
   * - ``rjet_valid``
     - out
     - 1
     - High for one cycle for each crossing result.
   * - ``rjet_bx``
     - out
     - 3
     - Tag of the crossing of the result.
   * - ``rjet_data``
     - out
     - 308
     - Four ranked jet words, rank ``r`` at ``[77r+76:77r]``, rank 0 the highest pT.
   * - ``cfg_clk``
     - in
     - 1
     - Ring clock, 10 ns, asynchronous to ``clk``.
   * - ``cfg_rst_n``
     - in
     - 1
     - Ring reset, active low, asserted asynchronously, released through a two-stage synchroniser.
   * - ``cfg_in``
     - in
     - 1
     - Serial data into the ring.
   * - ``cfg_shift``
     - in
     - 1
     - Shift the ring by one bit.
   * - ``cfg_update``
     - in
     - 1
     - Copy the ring into the holding register and start an update of the core.
   * - ``cfg_out``
     - out
     - 1
     - Last bit of the ring (``ring[0]``).
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, low in functional mode.
   * - ``test_mode``
     - in
     - 1
     - High during scan test. The reset synchronisers are then bypassed so that the reset pins control every register directly.
   * - ``scan_in``
     - in
     - 5
     - Scan chain inputs. Chains 0 to 3 run on ``clk`` through the top's west arm, then tile 0 to tile 7, and then the output registers, chain 4 runs on ``cfg_clk`` in the top.
   * - ``scan_out``
     - out
     - 5
     - Scan chain outputs.

When ``rjet_valid`` is low, ``rjet_bx`` and ``rjet_data`` are zero. ``scan_out`` is not defined in functional mode.

Words
-----

.. list-table:: Track word (one lane of ``trk_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - ``[13:0]``
     - pT, 1/32 GeV
   * - ``[25:14]``
     - eta, signed
   * - ``[36:26]``
     - local phi, unsigned
   * - ``[48:37]``
     - d0, signed
   * - ``[52:49]``
     - quality
   * - ``[53]``
     - fake flag, from release 1.1
   * - ``[63:54]``
     - reserved, ignored

The upstream track finder sets the fake flag of every track that its fake-track classifier rejects. From release 1.1 the flag is read in the track selection (see Result of a crossing). Release 1.0 reserves bit 53 and ignores it, as it does bits 63 to 54.

.. list-table:: Jet word (one jet of ``jet_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - ``[15:0]``
     - pT, 1/32 GeV
   * - ``[27:16]``
     - eta, signed
   * - ``[38:28]``
     - local phi, unsigned
   * - ``[39]``
     - valid

.. list-table:: Ranked jet word (one rank of ``rjet_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - ``[0]``
     - valid
   * - ``[5:1]``
     - jet index in the burst, 0 to ``8J-1``
   * - ``[21:6]``
     - jet pT
   * - ``[33:22]``
     - jet eta
   * - ``[44:34]``
     - jet phi
   * - ``[52:45]``
     - displaced track count
   * - ``[60:53]``
     - prompt track count
   * - ``[76:61]``
     - displaced pT sum, saturated at 65535

A ranked jet word with valid low is all zero.

Track crossings
---------------

A crossing starts at the edge that samples ``trk_first`` high and lasts 28 beats, one beat at each edge, unless it is closed as bad (below). Beat ``b`` of lane ``k`` is the track word ``trk_data[64k+63:64k]`` with valid ``trk_valid[k]``, sampled ``b`` edges after the first beat. Outside a crossing the track ports are ignored.

If ``trk_first`` is sampled high at beat 1 to 27 of a crossing, that crossing is closed as bad and a new crossing starts with this beat. Beat 28, the edge after beat 27, may start the next crossing directly. The block keeps a table of the last four crossings that started, with their tags. A crossing leaves the table when the fourth crossing after it starts.

Jet bursts
----------

A burst starts at the edge that samples ``jet_first`` high and lasts ``2J`` beats, one at each edge. Jet ``m`` of beat ``b`` is jet ``i = 4b + m`` of the burst. Jet ``i`` belongs to tile ``i / J``, slot ``i % J``. Let ``L`` be the edge of the burst's last beat.

A burst is accepted when all of the following hold at its first beat:

- it starts at least 28 edges after the previous accepted burst started,
- the table holds a crossing with the burst's tag that has not been closed as bad. If two entries hold the tag, only the more recent crossing is looked at, so the burst is dropped if that crossing was closed as bad. A crossing whose first beat is sampled at the same edge as the burst's first beat, or earlier, is in the table. A crossing closed as bad at the edge of the burst's first beat counts as closed.

A burst that is not accepted is dropped and counts one in ``drop_count``. ``jet_first`` during the beats of an accepted burst starts a burst that is less than 28 edges after the previous one, so that burst is dropped and the accepted burst goes on.

The read of the crossing starts at edge ``R = L + 3``. Its result is driven at edge ``R + 47``: ``rjet_valid`` is high for that one cycle, with ``rjet_bx`` equal to the burst's tag. The latency from the start of the read to the result is therefore 47 cycles, and one result can leave every 28 cycles.

A crossing that is closed as bad after its burst was accepted gives no result, and the burst counts one in ``drop_count`` instead. Every accepted burst whose crossing completes its 28 beats gives exactly one result, also when no jet passes the cuts, in which case every rank holds an invalid word. Results leave in the order in which their bursts were accepted.

Because a crossing leaves the table only when four later crossings have started, and the buffer holds 128 beats of each lane, no accepted crossing can be overwritten before its read ends.

Result of a crossing
--------------------

The following rules, in integer arithmetic, give each result. Let ``track_pt``, ``track_eta``, ``track_phi``, ``d0`` and ``quality`` be the fields of a track and ``jet_pt``, ``jet_eta`` and ``jet_phi`` those of a jet. The settings come from the configuration that was in the shadow registers at edge ``R`` (see Configuration ring).

1. Track selection. A track is used if its lane valid bit is set and ``quality >= quality_min``, and, from release 1.1, its fake flag is clear.
2. Classification. ``abs_eta = min(|track_eta|, 2047)``, ``bin = abs_eta / 256``, ``abs_d0 = min(|d0|, 2047)``. The track is prompt if ``abs_d0 <= prompt_d0[bin]``. It is displaced if it is not prompt and ``abs_d0 >= displaced_d0[bin]``. A track can be neither.
3. Cone. A used track matches a jet if ``(track_eta - jet_eta)^2 + (track_phi - jet_phi)^2 <= cone_r2``, with both differences signed and exact. The jet's valid bit does not enter the match.
4. Sums for each jet over all used, matching tracks of the crossing: ``n_prompt`` and ``n_displaced`` count prompt and displaced tracks. ``prompt_pt`` and ``displaced_pt`` sum their pT, each saturating at 65535. Counts cannot exceed 224.
5. Cuts. A jet passes if all of these hold:

   - its valid bit is set,
   - ``n_displaced >= max(min_displaced, 1)``,
   - ``n_displaced * fraction_den >= fraction_num * (n_displaced + n_prompt)``,
   - ``prompt_pt * veto_den <= veto_num * jet_pt``.

6. Ranking. Passing jets are ordered by pT, highest first. Between equal pT the lower jet index comes first. The first four fill ranks 0 to 3, and ranks left over hold invalid words.

Configuration ring
------------------

The ring is a 278-bit shift register on ``cfg_clk``. At an edge that samples ``cfg_shift`` high, ``ring <= {cfg_in, ring[277:1]}``. ``cfg_out`` is ``ring[0]``, driven from a register. Bits 277 to 33 hold the settings and bits 32 to 0 the status read-back.

.. list-table::
   :header-rows: 1

   * - Ring bits
     - Field
     - Default
     - Function
   * - ``[0]``
     - ``update_lost``
     - 0
     - A ``cfg_update`` was ignored since the previous accepted update.
   * - ``[16:1]``
     - ``drop_count``
     - 0
     - Dropped bursts, saturating at 65535.
   * - ``[32:17]``
     - ``bad_count``
     - 0
     - Crossings closed as bad, saturating at 65535.
   * - ``[40:33]``
     - ``fraction_num``
     - 1
     - Displaced fraction numerator.
   * - ``[48:41]``
     - ``fraction_den``
     - 4
     - Displaced fraction denominator.
   * - ``[56:49]``
     - ``min_displaced``
     - 2
     - Least displaced count. A value of 0 acts as 1.
   * - ``[64:57]``
     - ``veto_num``
     - 1
     - Prompt veto numerator.
   * - ``[72:65]``
     - ``veto_den``
     - 2
     - Prompt veto denominator.
   * - ``[97:73]``
     - ``cone_r2``
     - 65536
     - Cone radius squared, in eta and phi units squared.
   * - ``[101:98]``
     - ``quality_min``
     - 1
     - Least track quality.
   * - ``[102+11b+10:102+11b]``
     - ``prompt_d0[b]``, ``b`` = 0 to 7
     - 24
     - Largest |d0| of a prompt track in |eta| bin ``b``.
   * - ``[190+11b+10:190+11b]``
     - ``displaced_d0[b]``, ``b`` = 0 to 7
     - 64
     - Least |d0| of a displaced track in |eta| bin ``b``.

An update runs as a handshake between the ring and the core:

1. At an edge that samples ``cfg_update`` high while the ring is idle and ``cfg_shift`` is low, the update is accepted. The holding register takes ``ring[277:33]``, the status bits ``ring[32:0]`` take the status held from the previous update, ``update_lost`` is cleared after being loaded, and a request is raised. The ring may shift again from the next edge.
2. The core synchronises the request, copies the holding register into its shadow registers, copies ``drop_count`` and ``bad_count`` into a snapshot register in the same cycle, and raises an acknowledge.
3. The ring synchronises the acknowledge, takes the snapshot as the status held for the next update, and lowers the request. The ring is idle again once the core has lowered the acknowledge and the ring has seen it low.

``clk`` may run at any period from 893 ps up, and ``cfg_clk`` may stop while the ring is idle. At a ``clk`` period P the handshake takes at most 8 ``cfg_clk`` cycles plus 7P, and updates must be that far apart. A ``cfg_update`` while the handshake is busy, or together with ``cfg_shift``, is ignored and sets ``update_lost``. The status read back after an update therefore holds the counters as the core sampled them during the previous update's handshake. To read current counters, the ring master issues two updates and shifts out after the second.

``bad_count`` counts at the edge after the one that samples the closing ``trk_first``. ``drop_count`` counts at the third edge after the first beat of a dropped burst, or at edge ``R + 27`` for an accepted burst whose crossing was closed as bad.

A copy into the shadow registers applies from the next read start. The configuration of a crossing is the shadow contents before edge ``R``, and a copy at edge ``R`` itself applies from the next crossing. A change of configuration therefore never splits a crossing.

Resets
------

Each clock domain has its own reset. Each reset pin must be held low over at least one rising edge of its own clock. Every register that holds state between transfers is reset; datapath registers are not, and no output depends on them until valid data has been written.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``rst_n`` low
     - Every crossing, burst and result in flight is dropped. The crossing table is emptied, the shadow configuration returns to its defaults unless an update is in progress (Colliding requests), ``drop_count`` and ``bad_count`` are cleared, and ``rjet_valid`` is low. A result due at the first ``clk`` edge that samples ``rst_n`` low still leaves, and every later one is dropped. The ring keeps its contents and its holding register.
   * - ``rst_n`` released
     - Let ``E`` be the first edge of ``clk`` that samples ``rst_n`` high. The core ignores ``trk_first``, ``jet_first`` and every beat sampled before edge ``E + 34``, without counting them, and accepts those sampled at ``E + 34`` and later. The delay is the two synchroniser stages and the 32-cycle hold that resets every tile and the output stage. The output stage takes the reset through a register of its own, so it enters and leaves reset one cycle after the rest of the core.
   * - ``cfg_rst_n`` low
     - The ring returns to its defaults at the next ``cfg_clk`` edge, a pending request is withdrawn, ``update_lost`` and the held status are cleared. The holding register is not reset, and the core keeps running on its shadow copy. No request is raised by the reset.
   * - ``cfg_rst_n`` released
     - Let ``F`` be the first edge of ``cfg_clk`` that samples ``cfg_rst_n`` high. ``cfg_shift`` and ``cfg_update`` are ignored before edge ``F + 2``, without setting ``update_lost``, and accepted from ``F + 2``.

A core reset during an update keeps the update or returns the core to its defaults as given under Colliding requests. After a core reset the ring master issues ``cfg_update`` again to restore its settings. A ring reset during a handshake cannot mix old and new settings in the core, because the holding register keeps its value.

Colliding requests
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Write and read of one buffer address in one cycle
     - The read returns the word from before the write. The read schedule keeps at least one cycle between the write of a beat and its read, so this cannot happen in service.
   * - Burst against the crossing-table write
     - A burst whose first beat is sampled at the same edge as its crossing's ``trk_first``, or later, finds its crossing. Earlier, it is dropped as unknown.
   * - ``cfg_update`` against a read start
     - The copy into the shadow registers applies from the next read start that follows it by at least one edge.
   * - A burst while the tiles' next-jet buffer is full
     - Cannot occur. A burst less than 28 edges after the previous accepted one is dropped before it reaches the tiles.
   * - ``trk_first`` before the 28th beat
     - The crossing in progress is closed as bad, a new one starts with this beat.
   * - ``cfg_update`` during a handshake, or with ``cfg_shift``
     - Ignored, ``update_lost`` is set.
   * - Core reset during an update
     - A core reset asserted before the third ``cfg_clk`` edge after the accepting edge: the update is applied when the core leaves reset. Later in the handshake the core may instead return to its defaults, as after any core reset. The status held from that handshake is the counters at one copy of the core, never a mixture.
   * - Ring reset during an update
     - The order is free. If the core saw the request before the reset withdrew it, the core copies the whole holding register, which the reset leaves unchanged. Otherwise it keeps its shadow registers. Either way the core never holds a mixture of old and new settings.
   * - Acknowledge still high after a ring reset
     - The ring stays busy until it has seen the acknowledge low, so a ``cfg_update`` before then is ignored and sets ``update_lost``. The late acknowledge does not load the held status, which stays zero until the next completed handshake.

Electrical assumptions at the ports
-----------------------------------

Every input, clocks included, is driven by ``BUFx4_ASAP7_75t_L``. Every output drives 4 fF. The track and jet ports are driven from registers of the neighbouring blocks, and ``rjet_*`` feeds a register of the receiving block.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (func)
     - Output delay (func)
   * - ``trk_*``
     - ``clk``
     - 313 ps
     -
   * - ``jet_*``
     - ``clk``
     - 446 ps
     -
   * - ``rjet_*``
     - ``clk``
     -
     - 402 ps
   * - ``cfg_in``, ``cfg_shift``, ``cfg_update``, ``cfg_out``
     - ``cfg_clk``
     - 4 ns
     - 4 ns
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - ``clk`` (chain 4 on ``cfg_clk``)
     - 4 ns in shift
     - 4 ns in shift

Budgets count from the mean clock arrival at the port registers. ``rst_n`` and ``cfg_rst_n`` are asynchronous. ``test_mode`` is static during a test.

Ports of djt_tile
-----------------

Every bus enters on the west edge and leaves on the east edge at the same offset, from the tile's input register, so a bus crosses one tile and one channel each cycle. The merge chain differs in that the merge logic sits between its input register and the east pins.

.. list-table::
   :header-rows: 1
   :widths: 34 6 8 52

   * - West port, east partner
     - Dir
     - Width
     - Function
   * - ``trk_west_data``, ``trk_east_data``
     - in, out
     - 320
     - Eight tile track words, lane ``k`` at ``[40k+39:40k]``
   * - ``trk_west_first``, ``trk_east_first``
     - in, out
     - 1
     - First beat of a crossing
   * - ``trk_west_last``, ``trk_east_last``
     - in, out
     - 1
     - Last beat of a crossing
   * - ``trk_west_bx``, ``trk_east_bx``
     - in, out
     - 3
     - Crossing tag, valid with ``trk_west_first``
   * - ``load_west_data``, ``load_east_data``
     - in, out
     - 160
     - Jet load bus, one burst beat of four jet words
   * - ``load_west_first``, ``load_east_first``
     - in, out
     - 1
     - First beat of an accepted burst
   * - ``load_west_bx``, ``load_east_bx``
     - in, out
     - 3
     - Burst tag, valid with ``load_west_first``
   * - ``merge_west_data``, ``merge_east_data``
     - in, out
     - 308
     - Four ranked jet words, as at ``rjet_data``
   * - ``merge_west_valid``, ``merge_east_valid``
     - in, out
     - 1
     - Result strobe of the chain
   * - ``merge_west_bx``, ``merge_east_bx``
     - in, out
     - 3
     - Tag of the result
   * - ``cone_west_r2``, ``cone_east_r2``
     - in, out
     - 25
     - ``cone_r2`` of the crossing, beside each beat
   * - ``cuts_west``, ``cuts_east``
     - in, out
     - 40
     - ``ring[72:33]`` of the crossing, beside each beat
   * - ``index_west``, ``index_east``
     - in, out
     - 3
     - Tile position, leaves incremented by one
   * - ``rst_west_n``, ``rst_east_n``
     - in, out
     - 1
     - Synchronous core reset, registered at each tile
   * - ``scan_en_west``, ``scan_en_east``
     - in, out
     - 1
     - Buffered feedthrough, no register
   * - ``test_mode_west``, ``test_mode_east``
     - in, out
     - 1
     - Buffered feedthrough, no register
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - Scan chains 0 to 3, leaving through lockup latches
   * - ``clk``
     - in
     - 1
     - North edge, centre

.. list-table:: Tile track word (one lane of ``trk_west_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - ``[13:0]``
     - pT
   * - ``[25:14]``
     - eta, signed
   * - ``[36:26]``
     - phi
   * - ``[37]``
     - valid, the track is used (see Result of a crossing)
   * - ``[38]``
     - prompt
   * - ``[39]``
     - displaced

A tile track word with valid low has both flags low. The feeders drive the first beat of a crossing with ``trk_west_first`` and the crossing's settings on ``cone_west_r2`` and ``cuts_west``, and keep the settings constant for the 28 beats. Tile 0 receives index 0, an idle merge chain (all zero) and the reset, ``scan_en`` and ``test_mode`` of the top.

The tile's timing is fixed: if the last beat of a crossing is sampled into the tile's input register at edge ``e``, the tile drives its result on ``merge_east_*`` at edge ``e + 8``, merged with the chain word that it sampled at that edge from its western neighbour. Because each tile samples a beat one edge after its western neighbour, the results of one crossing move along the chain in step with the track wave.

Hand-off views
--------------

The views of both levels, the way each is written, its corner and what it leaves out are described in the integration manual (Integration of murex_djt).
