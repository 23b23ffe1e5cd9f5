r20: tests of the fake flag, release 1.1
========================================

Release 1.1 reads bit 53 of the track word as the fake flag, and a track with the flag set is not used (interface manual, sections Words and Result of a crossing). The frozen RTL and testbench stay as they are. The patches under ``eco/`` are applied to a copy in ``build/fake_flag`` by ``make eco-sources``, and ``signoff/murex_djt_fake_flag.toml`` judges that copy. This run added the tests of release 1.1 and ran the bench, coverage and mutation checks on the patched RTL.

What was added:

- The reference model takes the release as a setting, ``"1.0"`` unless given. Eight hand-computed cases cover the flag and the setting, among them a fake track inside a cone, the same track with its flag clear, bits 54 to 63 under both releases and bit 53 under release 1.0. ``python3 model/test_djt_model.py`` passes all 27.
- ``python3 model/gen_cases.py --release 1.1`` writes ``tests/cases/release_1_1``. The ten runs of release 1.0 keep their stimulus, and about half of their tracks are fake under release 1.1, so nearly every result word changes. The cases of release 1.0, written again into a scratch folder, equal the committed files byte for byte. CI now writes both releases and compares each folder with the committed files.
- ``eco/fake_flag_tb.patch`` points the testbench at ``tests/cases/release_1_1`` and changes nothing else.
- The run ``fake`` (Verification of murex_djt, section Runs) has its figures flag set, so that the throughput and latency of release 1.1 are measured in a run of its own as well as in ``workload``.

Bench
-----

::

    signoff run signoff/murex_djt_fake_flag.toml --only design,bench -j 3 --out build/signoff_try/fake_bench3
    PASS  design       14 of 14 items passed, 0 s
    PASS  bench        15 of 15 items passed, 11 s
    figures: bench_crossing_interval_cycles=28 bench_latency_cycles=47

All eleven runs end in ``BENCH PASS``. The ``fake`` run prints:

::

    run fake: 973 clk edges, 32 results seen, 369 cfg_out checks
    FIGURE crossing_interval_cycles 28
    FIGURE latency_cycles 47
    BENCH PASS

The eleven simulations take 0.30 s together.

Wrong designs
-------------

Scratch copies of the patched RTL, built with the flags of the sign-off bench, were each run against the cases of release 1.1:

.. list-table::
   :header-rows: 1

   * - Change to ``djt_track_writer``
     - ``fake``
     - Other runs
   * - ``write_valid = pin_valid``, the flag ignored as in release 1.0
     - fails, 32 of 32 results
     - all ten fail
   * - ``write_valid = pin_valid & pin_fake``, the flag inverted
     - fails, 32 of 32 results
     - all ten fail
   * - The flag one register later than the lane's track
     - fails, 32 of 32 results
     - ``workload`` fails, 100 of 100
   * - One lane's flag stuck at 0 or at 1, each of the 16 alone
     - fails, 29 to 32 results
     - not run

With the flag ignored, the first mismatch is the result of the first directed crossing. Three of its four ranked jets show larger counts and displaced sums, one of them 12 displaced tracks and a sum of 3490 where release 1.1 gives 7 and 1932. The patched RTL as it stands passes all eleven runs in the same build.

Mutation check
--------------

The first check ran on cases whose ``fake`` run had no update:

::

    PASS  mutants      2 of 2 items passed, 555 s
            note: survivor 2 (all): ../../var/cache/murex-djt/build_release/fake_flag/rtl/djt_feeder.v:23: the value after 'live <= 1'b0;' stuck at 1, in the logic of u_feeder3.live
            note: survivor 90 (control): ../../var/cache/murex-djt/build_release/fake_flag/rtl/djt_sequencer.v:178: u_sequencer.settings_enable stuck at 1 as the condition of 'if (settings_enable) begin', in the logic of u_sequencer.tile_cuts
            note: survivor 94 (control): ../../var/cache/murex-djt/build_release/fake_flag/rtl/djt_tile.v:178: u_tile2.close_marker[3] stuck at 1 as the condition of 'if (close_marker[3]) begin', in the logic of u_tile2.result_jets

It caught 29 of 30 mutants over all modules and 18 of 20 in control logic. Survivor 90, the sequencer's settings enable stuck at 1, loads the cuts of the shadow registers on every cycle, so the crossing in flight at an update's copy has its tracks classified under the earlier settings and its jets cut under the later. In release 1.0 the ``handover`` run catches it, because every one of its crossings gives a third result that way (runs record r02). Under release 1.1 the crossing in flight at the copy, read just before the update window, gives the result of the earlier settings instead, since some of its tracks are fake. The stimulus of ``handover`` stays that of release 1.0.

The ``fake`` run therefore took a handover of its own. The later settings of ``handover`` are loaded into the ring while ``clk`` is stopped before the traffic, and one update is accepted among the back-to-back reads after the directed crossings. The two crossings read just before the update window and the four read inside it are chosen so that they give a third result under release 1.1, and the four inside the window may take either setting as in ``handover``. Results stay 28 cycles apart. Survivor 90, applied alone to a scratch copy of the patched RTL, makes ``fake`` fail at the result of the crossing read just before the window, while the ten other runs pass.

The check on the final cases:

::

    signoff run signoff/murex_djt_fake_flag.toml --only design,bench,coverage,mutants -j 3 --out build/signoff_try/fake_mutants3
    PASS  design       14 of 14 items passed, 1 s
    PASS  coverage     3 of 3 items passed, 40 s
    PASS  bench        15 of 15 items passed, 40 s
    PASS  mutants      2 of 2 items passed, 546 s
            note: survivor 2 (all): ../../var/cache/murex-djt/build_release/fake_flag/rtl/djt_feeder.v:23: the value after 'live <= 1'b0;' stuck at 1, in the logic of u_feeder3.live
            note: survivor 94 (control): ../../var/cache/murex-djt/build_release/fake_flag/rtl/djt_tile.v:178: u_tile2.close_marker[3] stuck at 1 as the condition of 'if (close_marker[3]) begin', in the logic of u_tile2.result_jets
    figures: bench_crossing_interval_cycles=28 bench_latency_cycles=47

.. list-table::
   :header-rows: 1

   * - 
     - Before
     - After
   * - Mutants caught, all modules
     - 29 of 30 (96.7%, 85% needed)
     - 29 of 30 (96.7%), 2 more proved equivalent
   * - Mutants caught, control logic
     - 18 of 20 (90%, 70% needed)
     - 19 of 20 (95%)
   * - Lines covered
     - 439 of 439 (100%)
     - 439 of 439 (100%)
   * - Branches covered
     - 168 of 172 (97.7%)
     - 168 of 172 (97.7%)

The four branches left are the ring's implicit else when its enable is high and neither reset, shift nor accept is, which cannot happen, the saturation of ``drop_count``, which needs 65,535 drops, and the test-mode arms of the reset hold and the reset synchroniser, since no run drives ``test_mode``.

No mutant of this draw falls on the flag's own logic, which is why the lane mutants above were run by hand. Survivors 2, 90 and 94 carry the numbers and texts of the top's survivors in runs record r02.

Survivors that remain change no output of ``murex_djt``, as in release 1.0 (runs record r02):

- Survivor 94, a tile's result load enable stuck at 1. The closing buffer changes only on a last marker, last markers are at least 28 edges apart, and the result registers are read in the three cycles after their load, while the closing buffer still holds the same crossing.
- Survivor 2, the feeder's reset value. The tiles ignore track words before the first marker, which follows ``E + 34``.
