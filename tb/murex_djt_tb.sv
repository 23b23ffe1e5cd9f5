`timescale 1ns/1ps

module murex_djt_tb;

  `include "djt_params.vh"

  localparam integer JETS_PER_TILE = `DJT_JETS_PER_TILE;
  localparam integer TO_READ = 2 * JETS_PER_TILE + 2;
  localparam integer LATENCY_LIMIT = 64;
  localparam integer MAX_EDGES = 16384;
  localparam integer MAX_TRACK_BEATS = 8192;
  localparam integer MAX_JET_BEATS = 4096;
  localparam integer MAX_CFG_EDGES = 8192;
  localparam integer MAX_RESULTS = 1024;
  localparam integer MAX_REPORTS = 20;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         trk_first = 1'b0;
  logic [2:0]   trk_bx = 3'd0;
  logic [7:0]   trk_valid = 8'd0;
  logic [511:0] trk_data = '0;
  logic         jet_first = 1'b0;
  logic [2:0]   jet_bx = 3'd0;
  logic [159:0] jet_data = '0;
  wire          rjet_valid;
  wire  [2:0]   rjet_bx;
  wire  [307:0] rjet_data;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b1;
  logic         cfg_in = 1'b0;
  logic         cfg_shift = 1'b0;
  logic         cfg_update = 1'b0;
  wire          cfg_out;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [4:0]   scan_in = 5'd0;
  wire  [4:0]   scan_out;

  murex_djt dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .trk_first  (trk_first),
    .trk_bx     (trk_bx),
    .trk_valid  (trk_valid),
    .trk_data   (trk_data),
    .jet_first  (jet_first),
    .jet_bx     (jet_bx),
    .jet_data   (jet_data),
    .rjet_valid (rjet_valid),
    .rjet_bx    (rjet_bx),
    .rjet_data  (rjet_data),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .cfg_in     (cfg_in),
    .cfg_shift  (cfg_shift),
    .cfg_update (cfg_update),
    .cfg_out    (cfg_out),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // case files
  logic [31:0]  head [0:15];
  logic [63:0]  clk_words [0:MAX_EDGES-1];
  logic [519:0] track_beats [0:MAX_TRACK_BEATS-1];
  logic [159:0] jet_beats [0:MAX_JET_BEATS-1];
  logic [7:0]   cfg_words [0:MAX_CFG_EDGES-1];
  logic [343:0] result_words [0:MAX_RESULTS-1];

  string  test;
  real    period_ns;
  integer period_ps;
  integer half_ps;
  integer edges;
  integer cfg_edges;
  integer results;
  integer cfg_phase_ps;
  integer cfg_period_ps;
  integer figures;
  integer first_checked;
  integer witness_edge;
  real    limit_ns = 0.0;

  // checking state
  integer errors = 0;
  integer result_pointer = 0;
  integer seen_results = 0;
  integer first_result_edge = -1;
  integer last_result_edge = -1;
  integer largest_latency = -1;
  integer bursts = 0;
  integer read_starts [0:MAX_RESULTS-1];
  integer read_pointer = 0;
  integer cfg_checks = 0;
  logic   settings_after = 1'b0;
  logic   witness_later = 1'b0;
  integer cfg_skipped = 0;

  task automatic wait_ps(input longint ps);
    #(ps * 1.0e-3);
  endtask

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= MAX_REPORTS)
      $display("mismatch: %s", text);
  endtask

  // core domain
  task automatic drive_edge(input integer n);
    logic [63:0] word;
    logic [519:0] beat;
    word = clk_words[n - 1];
    beat = track_beats[word[22:9]];
    rst_n = word[0];
    trk_first = word[1];
    trk_bx = word[4:2];
    jet_first = word[5];
    jet_bx = word[8:6];
    trk_data = beat[511:0];
    trk_valid = beat[519:512];
    jet_data = jet_beats[word[34:23]];
    if (word[5] && bursts < MAX_RESULTS) begin
      read_starts[bursts] = n + TO_READ;
      bursts = bursts + 1;
    end
  endtask

  task automatic check_edge(input integer n);
    logic         expect_valid;
    logic [2:0]   expect_bx;
    logic [307:0] expect_data;
    logic [343:0] entry;
    logic         either;
    logic [307:0] later_data;
    integer       latency;
    expect_valid = 1'b0;
    expect_bx = 3'd0;
    expect_data = '0;
    either = 1'b0;
    later_data = '0;
    if (result_pointer < results) begin
      entry = result_words[result_pointer];
      if (entry[343:312] == n) begin
        expect_valid = 1'b1;
        expect_bx = entry[310:308];
        expect_data = entry[307:0];
        either = entry[311];
        result_pointer = result_pointer + 1;
        if (either) begin
          later_data = result_words[result_pointer][307:0];
          result_pointer = result_pointer + 1;
        end
      end
    end

    // A crossing read inside an update window may take the settings before or after the update. Once one
    // crossing has the later settings, every following one must have them too.
    if (either) begin
      if (settings_after || rjet_data === later_data)
        expect_data = later_data;
      if (rjet_data === later_data)
        settings_after = 1'b1;
    end else if (expect_valid) begin
      settings_after = 1'b0;
    end
    if (n == witness_edge && either)
      witness_later = rjet_data === later_data;
    if (n < first_checked)
      return;
    if (rjet_valid !== expect_valid || rjet_bx !== expect_bx || rjet_data !== expect_data)
      fail($sformatf("edge %0d rjet expected valid %0d bx %0d data %h, seen valid %b bx %b data %h",
                     n, expect_valid, expect_bx, expect_data, rjet_valid, rjet_bx, rjet_data));
    if (rjet_valid === 1'b1) begin
      seen_results = seen_results + 1;
      if (first_result_edge < 0)
        first_result_edge = n;
      last_result_edge = n;
      if (read_pointer < bursts) begin
        latency = n - read_starts[read_pointer];
        read_pointer = read_pointer + 1;
        if (latency > largest_latency)
          largest_latency = latency;
      end
    end
  endtask

  task automatic run_core;
    wait_ps(half_ps);
    for (integer n = 1; n <= edges; n = n + 1) begin
      drive_edge(n);
      wait_ps(period_ps - half_ps + clk_words[n - 1][63:36]);
      clk = 1'b1;
      wait_ps(half_ps);
      clk = 1'b0;
      check_edge(n);
    end
  endtask

  // ring domain
  task automatic drive_cfg(input integer k);
    logic [7:0] word;
    word = cfg_words[k - 1];
    cfg_rst_n = word[0];
    cfg_in = word[1];
    cfg_shift = word[2];
    cfg_update = word[3];
  endtask

  task automatic check_cfg(input integer k);
    logic [7:0] word;
    word = cfg_words[k - 1];
    if (!word[5])
      return;

    // the held status is known only when the witness crossing proves that the copy came before the counter step
    if (word[6] && !witness_later) begin
      cfg_skipped = cfg_skipped + 1;
      return;
    end
    cfg_checks = cfg_checks + 1;
    if (cfg_out !== word[4])
      fail($sformatf("cfg edge %0d cfg_out expected %0d, seen %b", k, word[4], cfg_out));
  endtask

  task automatic run_ring;
    wait_ps(1);
    drive_cfg(1);
    wait_ps(cfg_phase_ps - 1);
    for (integer k = 1; k <= cfg_edges; k = k + 1) begin
      cfg_clk = 1'b1;
      wait_ps(cfg_period_ps / 2);
      cfg_clk = 1'b0;
      check_cfg(k);
      if (k < cfg_edges)
        drive_cfg(k + 1);
      wait_ps(cfg_period_ps - cfg_period_ps / 2);
    end
  endtask

  task automatic load_case;
    string base;
    base = {"tests/cases/", test};
    $readmemh({base, ".head.hex"}, head);
    $readmemh({base, ".clk.hex"}, clk_words);
    $readmemh({base, ".trk.hex"}, track_beats);
    $readmemh({base, ".jet.hex"}, jet_beats);
    $readmemh({base, ".cfg.hex"}, cfg_words);
    $readmemh({base, ".res.hex"}, result_words);
    edges = head[1];
    cfg_edges = head[2];
    results = head[3];
    cfg_phase_ps = head[5];
    cfg_period_ps = head[6];
    figures = head[7];
    first_checked = head[8];
    witness_edge = head[11];
  endtask

  function automatic real end_ns();
    longint total;
    longint ring_total;
    total = 0;
    for (integer n = 1; n <= edges; n = n + 1)
      total = total + period_ps + clk_words[n - 1][63:36];
    ring_total = cfg_phase_ps + longint'(cfg_edges) * cfg_period_ps;
    if (ring_total > total)
      total = ring_total;
    return total * 1.0e-3;
  endfunction

  task automatic report;
    if (result_pointer != results)
      fail($sformatf("%0d of %0d results were due before the end", result_pointer, results));
    $display("run %s: %0d clk edges, %0d results seen, %0d cfg_out checks", test, edges, seen_results, cfg_checks);
    if (cfg_skipped != 0)
      $display("%0d cfg_out checks left out, the witness crossing kept the earlier settings", cfg_skipped);
    if (figures != 0) begin
      if (seen_results != bursts)
        fail($sformatf("%0d bursts gave %0d results", bursts, seen_results));
      if (seen_results > 1) begin
        if ((last_result_edge - first_result_edge) % (seen_results - 1) == 0)
          $display("FIGURE crossing_interval_cycles %0d", (last_result_edge - first_result_edge) / (seen_results - 1));
        else
          $display("FIGURE crossing_interval_cycles %0.2f",
                   real'(last_result_edge - first_result_edge) / real'(seen_results - 1));
      end
      $display("FIGURE latency_cycles %0d", largest_latency);
      if (largest_latency > LATENCY_LIMIT)
        fail($sformatf("latency %0d cycles is over %0d", largest_latency, LATENCY_LIMIT));
    end
    if (errors > MAX_REPORTS)
      $display("%0d mismatches in all", errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.893;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    half_ps = period_ps / 2;
    load_case();
    if (head[0] != JETS_PER_TILE) begin
      $display("cases of %s were generated for %0d jets per tile, the RTL has %0d", test, head[0], JETS_PER_TILE);
      $display("BENCH FAIL");
      $finish;
    end
    if (period_ps * 100 < head[4] * 99 || period_ps * 100 > head[4] * 101) begin
      $display("cases of %s were generated for a %0d ps clock, not %0d ps", test, head[4], period_ps);
      $display("BENCH FAIL");
      $finish;
    end
    limit_ns = end_ns() + 2000.0;
    fork
      run_core();
      run_ring();
    join
    report();
    $finish;
  end

  // watchdog
  initial begin
    wait (limit_ns > 0.0);
    #(limit_ns);
    $display("watchdog: the run did not finish within %0.0f ns", limit_ns);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
