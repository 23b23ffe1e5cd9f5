r08: the tile's routed timing on extracted wires, and its ECO
===============================================================

The flow's routed timing did not agree with sign-off's: run r05 reported +76 ps of setup slack on the east outputs where sign-off found -2.5 ps, and -15 ps of hold where sign-off found -2.4 ps. The cause was that ``extract_parasitics`` fills the extractor's own database but does not annotate the timer, so every routed report of the flow, and the tile's timing models that the top reads, were computed with no wire parasitics at all (50,540 unannotated drivers in the models' sessions). The models were optimistic by 66 to 190 ps of clock-to-output at SS and 51 to 145 ps at FF.

Two more effects were found on the way:

- The port budgets of the constraints count from the mean clock arrival on the wires that are loaded when the SDC is read. Read before the SPEF, an output port also loses the wire between its buffer and the pin (1.44 fF instead of 4.16 fF on ``merge_east_data[153]``), which moves its clock-to-output by about 10 ps.
- The kit's RC script puts the resistances of V1 to V8 into the database but leaves V9 at zero. Sign-off sets all of them, and so does the flow now.

``flow/extract.tcl`` now extracts, writes a SPEF and reads it back for each corner, and every routed session reads its constraints after that. With it, one session for each mode and corner reproduces sign-off's figures exactly on the routed tile of run r05:

::

    ff test_mode_east -17.22                    (sign-off: -17.2)
    ff index[1]$_DFF_P_/SE -11.85               (sign-off: -11.8)
    ff rank_merge/incoming[21]$_DFF_P_/D -2.40  (sign-off: -2.4)

ECO stage
---------

``flow/eco.tcl`` works on the routed and filled database. It times each mode and corner in a session of its own, as sign-off does, and lists every hold endpoint under 6 ps of slack. In the main session it repairs setup (margin 5 ps) and hold (margin 6 ps) of ``func``. Endpoints of ``shift``, and those of ``func`` that the repair leaves, get one of the kit's hold cells in front of them, sized to the deficit and placed at the endpoint. Only new and resized cells move. The nets of every changed cell lose their wires and are routed again through an incremental global route and the detailed router, and the fill is put back.

The first trials of the ECO routed with over 389,000 violations and broken connections on nets that the ECO had not touched. The main session had extracted the layout for its timing, and the extraction rewrites the routed wires that the detailed router later reads. The main session now reads the SPEF of the slow ``func`` session instead.

The first ECO left the tile at the sign-off's slack but failed its electrical check: one hold cell in front of 21 ``SE`` pins of a scan enable net gave them 431 ps of slew (limit 320 ps) and loaded the cell with 26.6 fF (limit 23.0 fF). Neighbouring endpoints of one net now share a cell four at a time, and a deficit beyond the largest cell takes a string of them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO
     - After the ECO
   * - Hold endpoints under 6 ps, ``func``
     - 57 (worst -2.40 ps)
     - 8 (worst +4.71 ps)
   * - Hold endpoints under 6 ps, ``shift``
     - 78 (worst -17.22 ps)
     - 11 (worst +2.58 ps)
   * - Setup, ``func`` at SS
     - -2.3 ps (3 east outputs)
     - +5.0 ps
   * - Cells added or resized
     -
     - 52 hold buffers, 63 delay cells, 2 resized
   * - Nets routed again
     -
     - 197
   * - Router violations
     - 0
     - 0

``make tile-eco`` took 41 minutes at 6 threads and 15 GB, most of it the detailed router's passes over the whole tile. The ECO leaves 19 endpoints between 0 and 6 ps of hold margin, since the cells are sized to the deficit and the new wires then differ a little. No endpoint is negative in either mode. The stage's summary of this run counts 126 inserted cells, because the script counted each cell twice; the database holds 63, and the count is corrected.

Sign-off of the tile after the ECO (``signoff run signoff/djt_tile.toml --record``): setup slack +4.771 ps, hold slack +2.576 ps, electrical 13 of 13, and every other check passed but ``record``, whose pending row was stale once the run wrote ``runs/signoff.csv``.

With the stale row gone, the next full run ends in ``SIGNOFF PASS djt_tile: 27 passed``. Its figures: setup slack +4.771 ps (func SS), hold slack +2.576 ps (shift FF) and +4.713 ps (func FF), power 18.48 mW at SS, static drop 0.30% (1.89 mV), clock skew 29.3 ps, utilization 59.1%.
