module murex_djt (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         trk_first,
    input  wire [2:0]   trk_bx,
    input  wire [7:0]   trk_valid,
    input  wire [511:0] trk_data,

    input  wire         jet_first,
    input  wire [2:0]   jet_bx,
    input  wire [159:0] jet_data,

    output wire         rjet_valid,
    output wire [2:0]   rjet_bx,
    output wire [307:0] rjet_data,

    input  wire         cfg_clk,
    input  wire         cfg_rst_n,
    input  wire         cfg_in,
    input  wire         cfg_shift,
    input  wire         cfg_update,
    output wire         cfg_out,

    input  wire         scan_en,
    input  wire         test_mode,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [4:0]   scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [4:0]   scan_out
);

    // resets
    wire core_sync_n;
    wire core_rst_n;
    wire ring_rst_n;

    djt_reset_sync u_core_reset_sync (
        .clk         (clk),
        .reset_in_n  (rst_n),
        .test_mode   (test_mode),
        .reset_out_n (core_sync_n)
    );

    djt_reset_hold u_core_reset_hold (
        .clk          (clk),
        .reset_pin_n  (rst_n),
        .sync_reset_n (core_sync_n),
        .test_mode    (test_mode),
        .core_reset_n (core_rst_n)
    );

    djt_reset_sync u_ring_reset_sync (
        .clk         (cfg_clk),
        .reset_in_n  (cfg_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (ring_rst_n)
    );

    // the ring's reset in the core's clock domain, for the shadow registers
    wire ring_rst_core_n;

    djt_reset_sync u_ring_reset_core_sync (
        .clk         (clk),
        .reset_in_n  (cfg_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (ring_rst_core_n)
    );

    // track writer and buffers
    wire         write_enable;
    wire [6:0]   write_address;
    wire [423:0] write_track;
    wire [7:0]   write_valid;
    wire [11:0]  table_tag;
    wire [27:0]  table_base;
    wire [7:0]   table_state;
    wire [1:0]   table_newest;
    wire         crossing_done;
    wire         crossing_bad;
    wire [15:0]  bad_count;

    djt_track_writer u_writer (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .trk_first     (trk_first),
        .trk_bx        (trk_bx),
        .trk_valid     (trk_valid),
        .trk_data      (trk_data),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_track   (write_track),
        .write_valid   (write_valid),
        .table_tag     (table_tag),
        .table_base    (table_base),
        .table_state   (table_state),
        .table_newest  (table_newest),
        .crossing_done (crossing_done),
        .crossing_bad  (crossing_bad),
        .bad_count     (bad_count)
    );

    wire         read_enable;
    wire [6:0]   read_address;
    wire [423:0] read_track;
    wire [7:0]   read_lane_valid;

    djt_track_ram u_ram0 (
        .clk           (clk),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_track   (write_track[52:0]),
        .write_valid   (write_valid[0]),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_track    (read_track[52:0]),
        .read_valid    (read_lane_valid[0])
    );

    djt_track_ram u_ram1 (
        .clk           (clk),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_track   (write_track[105:53]),
        .write_valid   (write_valid[1]),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_track    (read_track[105:53]),
        .read_valid    (read_lane_valid[1])
    );

    djt_track_ram u_ram2 (
        .clk           (clk),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_track   (write_track[158:106]),
        .write_valid   (write_valid[2]),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_track    (read_track[158:106]),
        .read_valid    (read_lane_valid[2])
    );

    djt_track_ram u_ram3 (
        .clk           (clk),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_track   (write_track[211:159]),
        .write_valid   (write_valid[3]),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_track    (read_track[211:159]),
        .read_valid    (read_lane_valid[3])
    );

    djt_track_ram u_ram4 (
        .clk           (clk),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_track   (write_track[264:212]),
        .write_valid   (write_valid[4]),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_track    (read_track[264:212]),
        .read_valid    (read_lane_valid[4])
    );

    djt_track_ram u_ram5 (
        .clk           (clk),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_track   (write_track[317:265]),
        .write_valid   (write_valid[5]),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_track    (read_track[317:265]),
        .read_valid    (read_lane_valid[5])
    );

    djt_track_ram u_ram6 (
        .clk           (clk),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_track   (write_track[370:318]),
        .write_valid   (write_valid[6]),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_track    (read_track[370:318]),
        .read_valid    (read_lane_valid[6])
    );

    djt_track_ram u_ram7 (
        .clk           (clk),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_track   (write_track[423:371]),
        .write_valid   (write_valid[7]),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_track    (read_track[423:371]),
        .read_valid    (read_lane_valid[7])
    );

    // jet input
    wire         load_first;
    wire [2:0]   load_bx;
    wire [159:0] load_data;
    wire [6:0]   accept_base;
    wire         accept_watch;
    wire         sequencer_drop;
    wire [15:0]  drop_count;

    djt_jet_input u_jet_input (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .jet_first      (jet_first),
        .jet_bx         (jet_bx),
        .jet_data       (jet_data),
        .table_tag      (table_tag),
        .table_base     (table_base),
        .table_state    (table_state),
        .table_newest   (table_newest),
        .sequencer_drop (sequencer_drop),
        .load_first     (load_first),
        .load_bx        (load_bx),
        .load_data      (load_data),
        .accept_base    (accept_base),
        .accept_watch   (accept_watch),
        .drop_count     (drop_count)
    );

    // configuration ring and shadow
    wire [244:0] holding;
    wire         request;
    wire         acknowledge;
    wire [31:0]  snapshot;
    wire [244:0] shadow;
    wire         copy_block;

    djt_config_ring u_ring (
        .cfg_clk     (cfg_clk),
        .cfg_rst_n   (ring_rst_n),
        .cfg_in      (cfg_in),
        .cfg_shift   (cfg_shift),
        .cfg_update  (cfg_update),
        .cfg_out     (cfg_out),
        .holding     (holding),
        .request     (request),
        .acknowledge (acknowledge),
        .snapshot    (snapshot)
    );

    djt_config_shadow u_shadow (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .ring_rst_n  (ring_rst_core_n),
        .request     (request),
        .holding     (holding),
        .copy_block  (copy_block),
        .drop_count  (drop_count),
        .bad_count   (bad_count),
        .acknowledge (acknowledge),
        .snapshot    (snapshot),
        .shadow      (shadow)
    );

    // read sequencer
    wire         read_valid;
    wire [3:0]   quality_min;
    wire [87:0]  prompt_d0;
    wire [87:0]  displaced_d0;
    wire         tile_first;
    wire         tile_last;
    wire [2:0]   tile_bx;
    wire [24:0]  tile_cone_r2;
    wire [39:0]  tile_cuts;

    djt_sequencer u_sequencer (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .load_first    (load_first),
        .load_bx       (load_bx),
        .accept_base   (accept_base),
        .accept_watch  (accept_watch),
        .crossing_done (crossing_done),
        .crossing_bad  (crossing_bad),
        .shadow        (shadow),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_valid    (read_valid),
        .copy_block    (copy_block),
        .drop          (sequencer_drop),
        .quality_min   (quality_min),
        .prompt_d0     (prompt_d0),
        .displaced_d0  (displaced_d0),
        .tile_first    (tile_first),
        .tile_last     (tile_last),
        .tile_bx       (tile_bx),
        .tile_cone_r2  (tile_cone_r2),
        .tile_cuts     (tile_cuts)
    );

    // feeders
    wire [319:0] tile_track;

    djt_feeder u_feeder0 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .read_valid      (read_valid),
        .read_track      (read_track[52:0]),
        .read_lane_valid (read_lane_valid[0]),
        .quality_min     (quality_min),
        .prompt_d0       (prompt_d0),
        .displaced_d0    (displaced_d0),
        .tile_track      (tile_track[39:0])
    );

    djt_feeder u_feeder1 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .read_valid      (read_valid),
        .read_track      (read_track[105:53]),
        .read_lane_valid (read_lane_valid[1]),
        .quality_min     (quality_min),
        .prompt_d0       (prompt_d0),
        .displaced_d0    (displaced_d0),
        .tile_track      (tile_track[79:40])
    );

    djt_feeder u_feeder2 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .read_valid      (read_valid),
        .read_track      (read_track[158:106]),
        .read_lane_valid (read_lane_valid[2]),
        .quality_min     (quality_min),
        .prompt_d0       (prompt_d0),
        .displaced_d0    (displaced_d0),
        .tile_track      (tile_track[119:80])
    );

    djt_feeder u_feeder3 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .read_valid      (read_valid),
        .read_track      (read_track[211:159]),
        .read_lane_valid (read_lane_valid[3]),
        .quality_min     (quality_min),
        .prompt_d0       (prompt_d0),
        .displaced_d0    (displaced_d0),
        .tile_track      (tile_track[159:120])
    );

    djt_feeder u_feeder4 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .read_valid      (read_valid),
        .read_track      (read_track[264:212]),
        .read_lane_valid (read_lane_valid[4]),
        .quality_min     (quality_min),
        .prompt_d0       (prompt_d0),
        .displaced_d0    (displaced_d0),
        .tile_track      (tile_track[199:160])
    );

    djt_feeder u_feeder5 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .read_valid      (read_valid),
        .read_track      (read_track[317:265]),
        .read_lane_valid (read_lane_valid[5]),
        .quality_min     (quality_min),
        .prompt_d0       (prompt_d0),
        .displaced_d0    (displaced_d0),
        .tile_track      (tile_track[239:200])
    );

    djt_feeder u_feeder6 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .read_valid      (read_valid),
        .read_track      (read_track[370:318]),
        .read_lane_valid (read_lane_valid[6]),
        .quality_min     (quality_min),
        .prompt_d0       (prompt_d0),
        .displaced_d0    (displaced_d0),
        .tile_track      (tile_track[279:240])
    );

    djt_feeder u_feeder7 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .read_valid      (read_valid),
        .read_track      (read_track[423:371]),
        .read_lane_valid (read_lane_valid[7]),
        .quality_min     (quality_min),
        .prompt_d0       (prompt_d0),
        .displaced_d0    (displaced_d0),
        .tile_track      (tile_track[319:280])
    );

    // tile row, link k enters tile k
    wire [319:0]  link1_trk_data;
    wire          link1_trk_first;
    wire          link1_trk_last;
    wire [2:0]    link1_trk_bx;
    wire [159:0]  link1_load_data;
    wire          link1_load_first;
    wire [2:0]    link1_load_bx;
    wire [307:0]  link1_merge_data;
    wire          link1_merge_valid;
    wire [2:0]    link1_merge_bx;
    wire [24:0]   link1_cone_r2;
    wire [39:0]   link1_cuts;
    wire [2:0]    link1_index;
    wire          link1_rst_n;
    wire          link1_scan_en;
    wire          link1_test_mode;
    wire [3:0]    link1_scan;

    wire [319:0]  link2_trk_data;
    wire          link2_trk_first;
    wire          link2_trk_last;
    wire [2:0]    link2_trk_bx;
    wire [159:0]  link2_load_data;
    wire          link2_load_first;
    wire [2:0]    link2_load_bx;
    wire [307:0]  link2_merge_data;
    wire          link2_merge_valid;
    wire [2:0]    link2_merge_bx;
    wire [24:0]   link2_cone_r2;
    wire [39:0]   link2_cuts;
    wire [2:0]    link2_index;
    wire          link2_rst_n;
    wire          link2_scan_en;
    wire          link2_test_mode;
    wire [3:0]    link2_scan;

    wire [319:0]  link3_trk_data;
    wire          link3_trk_first;
    wire          link3_trk_last;
    wire [2:0]    link3_trk_bx;
    wire [159:0]  link3_load_data;
    wire          link3_load_first;
    wire [2:0]    link3_load_bx;
    wire [307:0]  link3_merge_data;
    wire          link3_merge_valid;
    wire [2:0]    link3_merge_bx;
    wire [24:0]   link3_cone_r2;
    wire [39:0]   link3_cuts;
    wire [2:0]    link3_index;
    wire          link3_rst_n;
    wire          link3_scan_en;
    wire          link3_test_mode;
    wire [3:0]    link3_scan;

    wire [319:0]  link4_trk_data;
    wire          link4_trk_first;
    wire          link4_trk_last;
    wire [2:0]    link4_trk_bx;
    wire [159:0]  link4_load_data;
    wire          link4_load_first;
    wire [2:0]    link4_load_bx;
    wire [307:0]  link4_merge_data;
    wire          link4_merge_valid;
    wire [2:0]    link4_merge_bx;
    wire [24:0]   link4_cone_r2;
    wire [39:0]   link4_cuts;
    wire [2:0]    link4_index;
    wire          link4_rst_n;
    wire          link4_scan_en;
    wire          link4_test_mode;
    wire [3:0]    link4_scan;

    wire [319:0]  link5_trk_data;
    wire          link5_trk_first;
    wire          link5_trk_last;
    wire [2:0]    link5_trk_bx;
    wire [159:0]  link5_load_data;
    wire          link5_load_first;
    wire [2:0]    link5_load_bx;
    wire [307:0]  link5_merge_data;
    wire          link5_merge_valid;
    wire [2:0]    link5_merge_bx;
    wire [24:0]   link5_cone_r2;
    wire [39:0]   link5_cuts;
    wire [2:0]    link5_index;
    wire          link5_rst_n;
    wire          link5_scan_en;
    wire          link5_test_mode;
    wire [3:0]    link5_scan;

    wire [319:0]  link6_trk_data;
    wire          link6_trk_first;
    wire          link6_trk_last;
    wire [2:0]    link6_trk_bx;
    wire [159:0]  link6_load_data;
    wire          link6_load_first;
    wire [2:0]    link6_load_bx;
    wire [307:0]  link6_merge_data;
    wire          link6_merge_valid;
    wire [2:0]    link6_merge_bx;
    wire [24:0]   link6_cone_r2;
    wire [39:0]   link6_cuts;
    wire [2:0]    link6_index;
    wire          link6_rst_n;
    wire          link6_scan_en;
    wire          link6_test_mode;
    wire [3:0]    link6_scan;

    wire [319:0]  link7_trk_data;
    wire          link7_trk_first;
    wire          link7_trk_last;
    wire [2:0]    link7_trk_bx;
    wire [159:0]  link7_load_data;
    wire          link7_load_first;
    wire [2:0]    link7_load_bx;
    wire [307:0]  link7_merge_data;
    wire          link7_merge_valid;
    wire [2:0]    link7_merge_bx;
    wire [24:0]   link7_cone_r2;
    wire [39:0]   link7_cuts;
    wire [2:0]    link7_index;
    wire          link7_rst_n;
    wire          link7_scan_en;
    wire          link7_test_mode;
    wire [3:0]    link7_scan;

    wire [307:0] row_merge_data;
    wire         row_merge_valid;
    wire [2:0]   row_merge_bx;

    djt_tile u_tile0 (
        .clk              (clk),
        .trk_west_data    (tile_track),
        .trk_east_data    (link1_trk_data),
        .trk_west_first   (tile_first),
        .trk_east_first   (link1_trk_first),
        .trk_west_last    (tile_last),
        .trk_east_last    (link1_trk_last),
        .trk_west_bx      (tile_bx),
        .trk_east_bx      (link1_trk_bx),
        .load_west_data   (load_data),
        .load_east_data   (link1_load_data),
        .load_west_first  (load_first),
        .load_east_first  (link1_load_first),
        .load_west_bx     (load_bx),
        .load_east_bx     (link1_load_bx),
        .merge_west_data  (308'd0),
        .merge_east_data  (link1_merge_data),
        .merge_west_valid (1'b0),
        .merge_east_valid (link1_merge_valid),
        .merge_west_bx    (3'd0),
        .merge_east_bx    (link1_merge_bx),
        .cone_west_r2     (tile_cone_r2),
        .cone_east_r2     (link1_cone_r2),
        .cuts_west        (tile_cuts),
        .cuts_east        (link1_cuts),
        .index_west       (3'd0),
        .index_east       (link1_index),
        .rst_west_n       (core_rst_n),
        .rst_east_n       (link1_rst_n),
        .scan_en_west     (scan_en),
        .scan_en_east     (link1_scan_en),
        .test_mode_west   (test_mode),
        .test_mode_east   (link1_test_mode),
        .scan_in          (scan_in[3:0]),
        .scan_out         (link1_scan)
    );

    djt_tile u_tile1 (
        .clk              (clk),
        .trk_west_data    (link1_trk_data),
        .trk_east_data    (link2_trk_data),
        .trk_west_first   (link1_trk_first),
        .trk_east_first   (link2_trk_first),
        .trk_west_last    (link1_trk_last),
        .trk_east_last    (link2_trk_last),
        .trk_west_bx      (link1_trk_bx),
        .trk_east_bx      (link2_trk_bx),
        .load_west_data   (link1_load_data),
        .load_east_data   (link2_load_data),
        .load_west_first  (link1_load_first),
        .load_east_first  (link2_load_first),
        .load_west_bx     (link1_load_bx),
        .load_east_bx     (link2_load_bx),
        .merge_west_data  (link1_merge_data),
        .merge_east_data  (link2_merge_data),
        .merge_west_valid (link1_merge_valid),
        .merge_east_valid (link2_merge_valid),
        .merge_west_bx    (link1_merge_bx),
        .merge_east_bx    (link2_merge_bx),
        .cone_west_r2     (link1_cone_r2),
        .cone_east_r2     (link2_cone_r2),
        .cuts_west        (link1_cuts),
        .cuts_east        (link2_cuts),
        .index_west       (link1_index),
        .index_east       (link2_index),
        .rst_west_n       (link1_rst_n),
        .rst_east_n       (link2_rst_n),
        .scan_en_west     (link1_scan_en),
        .scan_en_east     (link2_scan_en),
        .test_mode_west   (link1_test_mode),
        .test_mode_east   (link2_test_mode),
        .scan_in          (link1_scan),
        .scan_out         (link2_scan)
    );

    djt_tile u_tile2 (
        .clk              (clk),
        .trk_west_data    (link2_trk_data),
        .trk_east_data    (link3_trk_data),
        .trk_west_first   (link2_trk_first),
        .trk_east_first   (link3_trk_first),
        .trk_west_last    (link2_trk_last),
        .trk_east_last    (link3_trk_last),
        .trk_west_bx      (link2_trk_bx),
        .trk_east_bx      (link3_trk_bx),
        .load_west_data   (link2_load_data),
        .load_east_data   (link3_load_data),
        .load_west_first  (link2_load_first),
        .load_east_first  (link3_load_first),
        .load_west_bx     (link2_load_bx),
        .load_east_bx     (link3_load_bx),
        .merge_west_data  (link2_merge_data),
        .merge_east_data  (link3_merge_data),
        .merge_west_valid (link2_merge_valid),
        .merge_east_valid (link3_merge_valid),
        .merge_west_bx    (link2_merge_bx),
        .merge_east_bx    (link3_merge_bx),
        .cone_west_r2     (link2_cone_r2),
        .cone_east_r2     (link3_cone_r2),
        .cuts_west        (link2_cuts),
        .cuts_east        (link3_cuts),
        .index_west       (link2_index),
        .index_east       (link3_index),
        .rst_west_n       (link2_rst_n),
        .rst_east_n       (link3_rst_n),
        .scan_en_west     (link2_scan_en),
        .scan_en_east     (link3_scan_en),
        .test_mode_west   (link2_test_mode),
        .test_mode_east   (link3_test_mode),
        .scan_in          (link2_scan),
        .scan_out         (link3_scan)
    );

    djt_tile u_tile3 (
        .clk              (clk),
        .trk_west_data    (link3_trk_data),
        .trk_east_data    (link4_trk_data),
        .trk_west_first   (link3_trk_first),
        .trk_east_first   (link4_trk_first),
        .trk_west_last    (link3_trk_last),
        .trk_east_last    (link4_trk_last),
        .trk_west_bx      (link3_trk_bx),
        .trk_east_bx      (link4_trk_bx),
        .load_west_data   (link3_load_data),
        .load_east_data   (link4_load_data),
        .load_west_first  (link3_load_first),
        .load_east_first  (link4_load_first),
        .load_west_bx     (link3_load_bx),
        .load_east_bx     (link4_load_bx),
        .merge_west_data  (link3_merge_data),
        .merge_east_data  (link4_merge_data),
        .merge_west_valid (link3_merge_valid),
        .merge_east_valid (link4_merge_valid),
        .merge_west_bx    (link3_merge_bx),
        .merge_east_bx    (link4_merge_bx),
        .cone_west_r2     (link3_cone_r2),
        .cone_east_r2     (link4_cone_r2),
        .cuts_west        (link3_cuts),
        .cuts_east        (link4_cuts),
        .index_west       (link3_index),
        .index_east       (link4_index),
        .rst_west_n       (link3_rst_n),
        .rst_east_n       (link4_rst_n),
        .scan_en_west     (link3_scan_en),
        .scan_en_east     (link4_scan_en),
        .test_mode_west   (link3_test_mode),
        .test_mode_east   (link4_test_mode),
        .scan_in          (link3_scan),
        .scan_out         (link4_scan)
    );

    djt_tile u_tile4 (
        .clk              (clk),
        .trk_west_data    (link4_trk_data),
        .trk_east_data    (link5_trk_data),
        .trk_west_first   (link4_trk_first),
        .trk_east_first   (link5_trk_first),
        .trk_west_last    (link4_trk_last),
        .trk_east_last    (link5_trk_last),
        .trk_west_bx      (link4_trk_bx),
        .trk_east_bx      (link5_trk_bx),
        .load_west_data   (link4_load_data),
        .load_east_data   (link5_load_data),
        .load_west_first  (link4_load_first),
        .load_east_first  (link5_load_first),
        .load_west_bx     (link4_load_bx),
        .load_east_bx     (link5_load_bx),
        .merge_west_data  (link4_merge_data),
        .merge_east_data  (link5_merge_data),
        .merge_west_valid (link4_merge_valid),
        .merge_east_valid (link5_merge_valid),
        .merge_west_bx    (link4_merge_bx),
        .merge_east_bx    (link5_merge_bx),
        .cone_west_r2     (link4_cone_r2),
        .cone_east_r2     (link5_cone_r2),
        .cuts_west        (link4_cuts),
        .cuts_east        (link5_cuts),
        .index_west       (link4_index),
        .index_east       (link5_index),
        .rst_west_n       (link4_rst_n),
        .rst_east_n       (link5_rst_n),
        .scan_en_west     (link4_scan_en),
        .scan_en_east     (link5_scan_en),
        .test_mode_west   (link4_test_mode),
        .test_mode_east   (link5_test_mode),
        .scan_in          (link4_scan),
        .scan_out         (link5_scan)
    );

    djt_tile u_tile5 (
        .clk              (clk),
        .trk_west_data    (link5_trk_data),
        .trk_east_data    (link6_trk_data),
        .trk_west_first   (link5_trk_first),
        .trk_east_first   (link6_trk_first),
        .trk_west_last    (link5_trk_last),
        .trk_east_last    (link6_trk_last),
        .trk_west_bx      (link5_trk_bx),
        .trk_east_bx      (link6_trk_bx),
        .load_west_data   (link5_load_data),
        .load_east_data   (link6_load_data),
        .load_west_first  (link5_load_first),
        .load_east_first  (link6_load_first),
        .load_west_bx     (link5_load_bx),
        .load_east_bx     (link6_load_bx),
        .merge_west_data  (link5_merge_data),
        .merge_east_data  (link6_merge_data),
        .merge_west_valid (link5_merge_valid),
        .merge_east_valid (link6_merge_valid),
        .merge_west_bx    (link5_merge_bx),
        .merge_east_bx    (link6_merge_bx),
        .cone_west_r2     (link5_cone_r2),
        .cone_east_r2     (link6_cone_r2),
        .cuts_west        (link5_cuts),
        .cuts_east        (link6_cuts),
        .index_west       (link5_index),
        .index_east       (link6_index),
        .rst_west_n       (link5_rst_n),
        .rst_east_n       (link6_rst_n),
        .scan_en_west     (link5_scan_en),
        .scan_en_east     (link6_scan_en),
        .test_mode_west   (link5_test_mode),
        .test_mode_east   (link6_test_mode),
        .scan_in          (link5_scan),
        .scan_out         (link6_scan)
    );

    djt_tile u_tile6 (
        .clk              (clk),
        .trk_west_data    (link6_trk_data),
        .trk_east_data    (link7_trk_data),
        .trk_west_first   (link6_trk_first),
        .trk_east_first   (link7_trk_first),
        .trk_west_last    (link6_trk_last),
        .trk_east_last    (link7_trk_last),
        .trk_west_bx      (link6_trk_bx),
        .trk_east_bx      (link7_trk_bx),
        .load_west_data   (link6_load_data),
        .load_east_data   (link7_load_data),
        .load_west_first  (link6_load_first),
        .load_east_first  (link7_load_first),
        .load_west_bx     (link6_load_bx),
        .load_east_bx     (link7_load_bx),
        .merge_west_data  (link6_merge_data),
        .merge_east_data  (link7_merge_data),
        .merge_west_valid (link6_merge_valid),
        .merge_east_valid (link7_merge_valid),
        .merge_west_bx    (link6_merge_bx),
        .merge_east_bx    (link7_merge_bx),
        .cone_west_r2     (link6_cone_r2),
        .cone_east_r2     (link7_cone_r2),
        .cuts_west        (link6_cuts),
        .cuts_east        (link7_cuts),
        .index_west       (link6_index),
        .index_east       (link7_index),
        .rst_west_n       (link6_rst_n),
        .rst_east_n       (link7_rst_n),
        .scan_en_west     (link6_scan_en),
        .scan_en_east     (link7_scan_en),
        .test_mode_west   (link6_test_mode),
        .test_mode_east   (link7_test_mode),
        .scan_in          (link6_scan),
        .scan_out         (link7_scan)
    );

    // the row ends at tile 7, only its merge chain and scan chains are used
    // verilator lint_off PINCONNECTEMPTY
    djt_tile u_tile7 (
        .clk              (clk),
        .trk_west_data    (link7_trk_data),
        .trk_east_data    (),
        .trk_west_first   (link7_trk_first),
        .trk_east_first   (),
        .trk_west_last    (link7_trk_last),
        .trk_east_last    (),
        .trk_west_bx      (link7_trk_bx),
        .trk_east_bx      (),
        .load_west_data   (link7_load_data),
        .load_east_data   (),
        .load_west_first  (link7_load_first),
        .load_east_first  (),
        .load_west_bx     (link7_load_bx),
        .load_east_bx     (),
        .merge_west_data  (link7_merge_data),
        .merge_east_data  (row_merge_data),
        .merge_west_valid (link7_merge_valid),
        .merge_east_valid (row_merge_valid),
        .merge_west_bx    (link7_merge_bx),
        .merge_east_bx    (row_merge_bx),
        .cone_west_r2     (link7_cone_r2),
        .cone_east_r2     (),
        .cuts_west        (link7_cuts),
        .cuts_east        (),
        .index_west       (link7_index),
        .index_east       (),
        .rst_west_n       (link7_rst_n),
        .rst_east_n       (),
        .scan_en_west     (link7_scan_en),
        .scan_en_east     (),
        .test_mode_west   (link7_test_mode),
        .test_mode_east   (),
        .scan_in          (link7_scan),
        .scan_out         (scan_out[3:0])
    );
    // verilator lint_on PINCONNECTEMPTY

    // result registers in the south strip
    djt_output u_output (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .merge_valid (row_merge_valid),
        .merge_bx    (row_merge_bx),
        .merge_data  (row_merge_data),
        .rjet_valid  (rjet_valid),
        .rjet_bx     (rjet_bx),
        .rjet_data   (rjet_data)
    );

    // chains are stitched after synthesis
    assign scan_out[4] = 1'b0;

endmodule
