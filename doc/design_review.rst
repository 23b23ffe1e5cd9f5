Design review
=============

The plan was reviewed before design work, from the requirements and the plan alone. The review worked concrete cases through the plan, recomputed its budgets and kept only faults that a failing case could show. A second review of the plan added the cases S1 to S5. Every finding of the two reviews that held was fixed in the plan before the RTL was written, and the fixes are part of the specification and the interface manual. L1 records a later change to the plan's clock gate wrapper.

.. list-table::
   :header-rows: 1
   :widths: 5 20 8 27 22 18

   * - Id
     - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - A crossing closed only when the next crossing's first beat arrived.
     - serious
     - Crossing N read at once and N+1's jets 84 cycles late: N's result left about 131 cycles after its first read, and the last crossing before a pause never left.
     - A last marker travels with the beats and closes the crossing on its own last beat.
     - Testbench run ``gap``.
   * - R2
     - Identical tiles had no way to know their position.
     - serious
     - In a 24-jet burst every tile took jets 0 to 2, so jets 3 to 23 were never tested.
     - A 3-bit tile index enters on the west edge and leaves incremented by one.
     - Testbench runs ``tiles`` and ``workload``.
   * - R3
     - Jet buffers and accumulators switched on one first-beat event.
     - serious
     - Tile 7 took N+1's first beat into the cone stage while N's last beats were still in the pipeline, so tracks or jets landed in the wrong crossing.
     - Jets move from next to active on the first beat and from active to closing on the last beat entering the cone stage. First and last markers travel with the beats.
     - Testbench runs ``tiles`` (boundary beats) and ``workload``.
   * - R4
     - A configuration change split a crossing.
     - minor
     - After an update, N's cuts and last cone tests ran with N+1's settings.
     - The cone radius travels with the beat and the cut settings with the result.
     - Testbench runs ``ring`` and ``gap``.
   * - R5
     - The absolute value overflowed at code -2048.
     - minor
     - |eta| of -2048 wrapped to bin 0 and |d0| of -2048 to 0, so the most displaced track was marked prompt.
     - Both are clamped at 2047.
     - Testbench run ``minor``.
   * - R6
     - A phantom result after a core reset.
     - serious
     - The first last marker after power-up closed unreset accumulators and jets, with unknown valid bits at the pins.
     - A tile marks a result valid only for a crossing that began after its reset.
     - Testbench run ``core_reset`` and the four-state reset simulation (``make xcheck``).
   * - R7
     - The reset travelled behind the crossings it should drop.
     - serious
     - A merge wave already past tile 4 reached the output before tile 7 was reset, and ``rjet_valid`` rose for a dropped crossing.
     - The top holds the core in reset for 32 cycles after the synchroniser releases.
     - Testbench run ``core_reset``.
   * - R8
     - The ring stalled on the update handshake, and a ring reset could forge an update.
     - serious
     - Shifts in the two cycles after ``cfg_update`` were lost. A toggle request cleared by the ring reset looked like a new update.
     - A holding register, a four-phase request that a ring reset withdraws, and a ring that shifts again at once.
     - Testbench runs ``ring``, ``ring_reset`` and ``core_reset``.
   * - R9
     - ``scan_en`` and ``test_mode`` as registered feedthroughs.
     - serious
     - A scanned ``scan_en`` register loaded chain data in shift, and tile k's enable lagged by k+1 cycles at capture.
     - Both cross each tile as buffered wires with no register.
     - Scan shift flush of the routed tile and of the assembled top (``make scan-shift-tile``, ``make scan-shift-top``), runs record r09.
   * - R10
     - The 100 ps skew allowance exceeded the tile-to-tile hold margin.
     - serious
     - At FF a feedthrough gave 68 to 80 ps of path against 10 ps of hold, 8 ps of uncertainty and 17 ps of OCV, so 866 bits at each abutment failed at 100 ps of skew.
     - Neighbouring tiles held to 30 ps at FF including OCV, remaining hold fixed inside the tile, lockup latches at the end of each tile's chains.
     - Flat timing of the assembled top at SS and FF meets hold on every abutment with 64.7 ps or more at FF (``make flat-timing``, runs records r11 to r13). The neighbour skew report (``make clock-skew``) still finds 37.7 to 45.7 ps on the four abutments whose clock paths part at a quad or the centre of the trunk (runs record r13), which stays open.
   * - R11
     - Output budget with padded port registers.
     - rejected
     - The full insertion delay was added to the output path, giving -35 ps.
     - None. Port budgets count from the mean clock arrival at the port registers, so only the OCV share of the insertion delay enters.
     - Sign-off timing of ``rjet_*`` at SS in the top's full run, runs record r09.
   * - R12
     - The south strip could not carry the outputs.
     - serious
     - 316 nets from tile 7's east edge had to run to pins under tile 7 through a 4 um strip with about 175 tracks.
     - The south strip is 10 um and carries the ranked jets to their pins. The output registers and their repeaters stand in the rows of the 12 um east margin beside tile 7's east pins.
     - Global route of the top, runs records r07, r09, r10 and r11 to r13: no overflow on any layer.
   * - R13
     - Tile cell area underestimated.
     - minor
     - 3,750 flip-flops alone took 1,369 um\ :sup:`2`.
     - Floorplan sized from 3,200 um\ :sup:`2` until synthesis gave a figure.
     - First synthesis, runs record r01.
   * - R14
     - An empty jet passed, and the flags could overlap.
     - minor
     - 0 x den >= num x 0 passed, and a track marked both prompt and displaced let a count reach 448.
     - The flags are exclusive and the least displaced count is never below 1.
     - Testbench run ``minor``.
   * - S1
     - The last crossing before a gap was reported with the previous crossing's jets, tag and cuts.
     - serious
     - Crossings 4 and 5 read back to back, then a gap: active was copied to closing only on the next first beat, so 5's counts were closed with 4's jets.
     - Active is copied to closing when the crossing's own last beat enters the cone stage.
     - Testbench run ``gap``.
   * - S2
     - An update sent soon after a core reset was lost.
     - serious
     - The ring raised its one-cycle request while the core's synchroniser was still in reset, and the core stayed on its defaults with no sign.
     - The request is a level that the ring holds until the core, out of reset, acknowledges. A further ``cfg_update`` meanwhile is ignored and sets ``update_lost``.
     - Testbench run ``core_reset``.
   * - S3
     - A crossing that turned bad after its read started still gave a result.
     - serious
     - An early ``trk_first`` closed crossing 2 as bad 11 cycles into its read, and the tiles closed a result of 20 tracks of crossing 2 and 8 of crossing 3.
     - The sequencer checks the crossing again at its last read beat, suppresses the last marker and counts a drop.
     - Testbench run ``errors``.
   * - S4
     - A ring reset during an update could load mixed settings into the core.
     - serious
     - The reset cleared the holding register while the core was copying it.
     - The holding register has no reset, and the ring reset acts synchronously on ``cfg_clk``.
     - Testbench run ``ring_reset``.
   * - S5
     - Status counters had no coherent crossing into the ring.
     - serious
     - A counter stepping from 127 to 128 as the ring sampled it read back as 0 or 255.
     - The core copies the counters into a snapshot register within the update handshake, and the ring takes the snapshot only after the synchronised acknowledge.
     - Testbench runs ``ring``, ``errors`` and ``core_reset``.
   * - L1
     - Clock gate cells instantiated in the RTL.
     - serious
     - Found by reasoning, not by a failing run. A register on a gated clock is clocked one simulation step after the free-running registers that feed it, so a zero-delay simulation of the netlist or of the flattened RTL may let it capture the new value of its data. Which order a simulator picks is not defined.
     - Registers that load rarely are written with a load enable, and synthesis inserts the ``ICGx1`` gates.
     - Every testbench run on the RTL and on the flattened RTL of the mutation check, runs record r02.

Two points were raised without a failing case and left to the design. A burst that arrives within a few cycles of its own ``trk_first`` could race the crossing-table write, so the interface manual states that a burst at the same edge as its crossing's first beat finds it. The buffer macro's Liberty is typical-only, so figures on its pins are estimates.

A crossing "already partly overwritten" needs no check of its own: a crossing leaves the four-entry table when the fourth crossing after it starts, after at most 112 later beats, while its buffer words are rewritten only after 128. A burst for an evicted crossing is dropped as unknown.
