// Juneberry-SME engine top

module sme_engine
  import sme_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          win_valid,
  output logic                          win_ready,
  input  logic [WIN_BITS-1:0]           win_data,
  output logic                          win_issue,
  output logic                          res_valid,
  input  logic                          res_ready,
  output logic [15:0]                   res_data,
  output logic                          res_last,
  input  logic [TILES-1:0]              wgt_valid,
  input  logic [TILES*TILE_WGT_BITS-1:0] wgt_data,
  input  logic                          pclk,
  input  logic                          presetn,
  input  logic                          psel,
  input  logic                          penable,
  input  logic                          pwrite,
  input  logic [11:0]                   paddr,
  input  logic [31:0]                   pwdata,
  output logic [31:0]                   prdata,
  output logic                          pready,
  output logic                          pslverr,
  input  logic                          scan_en,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out
);

  logic                                 core_reset;
  logic                                 apb_reset;
  logic                                 window_valid;
  logic [WIN_BITS-1:0]                  window_data;
  logic                                 issue_valid;
  logic                                 sequencer_running;
  logic                                 issue_first;
  logic                                 issue_last;
  logic                                 core_idle;
  logic                                 enable;
  logic                                 loaded;
  logic                                 config_wait;
  logic [8:0]                           pass_len;
  logic [15:0]                          rq_scale;
  logic [5:0]                           rq_shift;
  logic                                 beat_done;
  logic                                 pass_done;
  logic                                 done_err;
  logic                                 write_valid;
  logic                                 write_last;
  logic [ROWS-1:0][7:0]                 result_data;
  logic                                 config_req;
  logic [32:0]                          config_hold;
  logic                                 config_ack;
  logic                                 status_req;
  logic [11:0]                          status_snapshot;
  logic                                 status_ack;
  logic [ROWS-1:0][WIN_BITS-1:0]        lead_data;
  logic [ROWS-1:0]                      lead_valid;
  logic [ROWS-1:0]                      lead_first;
  logic [ROWS-1:0]                      lead_last;
  logic [ROWS-1:0]                      lead_reset;
  logic [SCAN_CHAINS-1:0]               chain_end;

  // Tile hops, index c is the west side of column c
  logic [WIN_BITS-1:0]                  hop_win_data [ROWS][COLS+1];
  logic                                 hop_win_valid [ROWS][COLS+1];
  logic                                 hop_win_first [ROWS][COLS+1];
  logic                                 hop_win_last [ROWS][COLS+1];
  logic                                 hop_reset [ROWS][COLS+1];
  logic [ACC_BITS-1:0]                  hop_drain_data [ROWS][COLS+1];
  logic                                 hop_drain_valid [ROWS][COLS+1];
  logic                                 hop_drain_err [ROWS][COLS+1];
  logic [TILE_SEGMENTS-1:0]             hop_scan_east [ROWS][COLS+1];
  logic [TILE_SEGMENTS-1:0]             hop_scan_west [ROWS][COLS+1];

  // Reset synchronizers
  sme_reset_sync u_core_reset_sync (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (core_reset)
  );

  sme_reset_sync u_apb_reset_sync (
    .clk     (pclk),
    .reset_n (presetn),
    .reset   (apb_reset)
  );

  // Window input
  sme_skid_buffer u_skid_buffer (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .in_valid  (win_valid),
    .in_ready  (win_ready),
    .in_data   (win_data),
    .run       (sequencer_running),
    .out_valid (window_valid),
    .out_data  (window_data)
  );

  sme_sequencer u_sequencer (
    .clk          (clk),
    .reset        (core_reset),
    .window_valid (window_valid),
    .enable       (enable),
    .loaded       (loaded),
    .config_wait  (config_wait),
    .pass_len     (pass_len),
    .beat_done    (beat_done),
    .pass_done    (pass_done),
    .running      (sequencer_running),
    .issue_valid  (issue_valid),
    .issue_first  (issue_first),
    .issue_last   (issue_last),
    .idle         (core_idle)
  );

  sme_issue_pipe u_issue_pipe (
    .clk         (clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .issue_valid (issue_valid),
    .issue_first (issue_first),
    .issue_last  (issue_last),
    .issue_data  (window_data),
    .win_issue   (win_issue),
    .row_data    (lead_data),
    .row_valid   (lead_valid),
    .row_first   (lead_first),
    .row_last    (lead_last),
    .row_reset   (lead_reset)
  );

  // Row hops at column 0 and the east end
  for (genvar r = 0; r < ROWS; r++) begin : g_row_ends
    assign hop_win_data[r][0] = lead_data[r];
    assign hop_win_valid[r][0] = lead_valid[r];
    assign hop_win_first[r][0] = lead_first[r];
    assign hop_win_last[r][0] = lead_last[r];
    assign hop_reset[r][0] = lead_reset[r];
    assign hop_scan_east[r][0] = scan_in[TILE_SEGMENTS*r +: TILE_SEGMENTS];
    assign chain_end[TILE_SEGMENTS*r +: TILE_SEGMENTS] = hop_scan_west[r][0];

    // Tie off the drain input and turn the scan segments around
    assign hop_drain_data[r][COLS] = '0;
    assign hop_drain_valid[r][COLS] = 1'b0;
    assign hop_drain_err[r][COLS] = 1'b0;
    assign hop_scan_west[r][COLS] = hop_scan_east[r][COLS];
  end

  // Tile row 0
  sme_tile u_tile_r0_c0 (
    .clk             (clk),
    .scan_en         (scan_en),
    .win_in_data     (hop_win_data[0][0]),
    .win_in_valid    (hop_win_valid[0][0]),
    .win_in_first    (hop_win_first[0][0]),
    .win_in_last     (hop_win_last[0][0]),
    .rst_in          (hop_reset[0][0]),
    .drain_out_data  (hop_drain_data[0][0]),
    .drain_out_valid (hop_drain_valid[0][0]),
    .drain_out_err   (hop_drain_err[0][0]),
    .scan_e_in       (hop_scan_east[0][0]),
    .scan_w_out      (hop_scan_west[0][0]),
    .win_out_data    (hop_win_data[0][1]),
    .win_out_valid   (hop_win_valid[0][1]),
    .win_out_first   (hop_win_first[0][1]),
    .win_out_last    (hop_win_last[0][1]),
    .rst_out         (hop_reset[0][1]),
    .drain_in_data   (hop_drain_data[0][1]),
    .drain_in_valid  (hop_drain_valid[0][1]),
    .drain_in_err    (hop_drain_err[0][1]),
    .scan_e_out      (hop_scan_east[0][1]),
    .scan_w_in       (hop_scan_west[0][1]),
    .wgt_valid       (wgt_valid[0]),
    .wgt_data        (wgt_data[TILE_WGT_BITS*0 +: TILE_WGT_BITS])
  );

  sme_tile u_tile_r0_c1 (
    .clk             (clk),
    .scan_en         (scan_en),
    .win_in_data     (hop_win_data[0][1]),
    .win_in_valid    (hop_win_valid[0][1]),
    .win_in_first    (hop_win_first[0][1]),
    .win_in_last     (hop_win_last[0][1]),
    .rst_in          (hop_reset[0][1]),
    .drain_out_data  (hop_drain_data[0][1]),
    .drain_out_valid (hop_drain_valid[0][1]),
    .drain_out_err   (hop_drain_err[0][1]),
    .scan_e_in       (hop_scan_east[0][1]),
    .scan_w_out      (hop_scan_west[0][1]),
    .win_out_data    (hop_win_data[0][2]),
    .win_out_valid   (hop_win_valid[0][2]),
    .win_out_first   (hop_win_first[0][2]),
    .win_out_last    (hop_win_last[0][2]),
    .rst_out         (hop_reset[0][2]),
    .drain_in_data   (hop_drain_data[0][2]),
    .drain_in_valid  (hop_drain_valid[0][2]),
    .drain_in_err    (hop_drain_err[0][2]),
    .scan_e_out      (hop_scan_east[0][2]),
    .scan_w_in       (hop_scan_west[0][2]),
    .wgt_valid       (wgt_valid[1]),
    .wgt_data        (wgt_data[TILE_WGT_BITS*1 +: TILE_WGT_BITS])
  );

  sme_tile u_tile_r0_c2 (
    .clk             (clk),
    .scan_en         (scan_en),
    .win_in_data     (hop_win_data[0][2]),
    .win_in_valid    (hop_win_valid[0][2]),
    .win_in_first    (hop_win_first[0][2]),
    .win_in_last     (hop_win_last[0][2]),
    .rst_in          (hop_reset[0][2]),
    .drain_out_data  (hop_drain_data[0][2]),
    .drain_out_valid (hop_drain_valid[0][2]),
    .drain_out_err   (hop_drain_err[0][2]),
    .scan_e_in       (hop_scan_east[0][2]),
    .scan_w_out      (hop_scan_west[0][2]),
    .win_out_data    (hop_win_data[0][3]),
    .win_out_valid   (hop_win_valid[0][3]),
    .win_out_first   (hop_win_first[0][3]),
    .win_out_last    (hop_win_last[0][3]),
    .rst_out         (hop_reset[0][3]),
    .drain_in_data   (hop_drain_data[0][3]),
    .drain_in_valid  (hop_drain_valid[0][3]),
    .drain_in_err    (hop_drain_err[0][3]),
    .scan_e_out      (hop_scan_east[0][3]),
    .scan_w_in       (hop_scan_west[0][3]),
    .wgt_valid       (wgt_valid[2]),
    .wgt_data        (wgt_data[TILE_WGT_BITS*2 +: TILE_WGT_BITS])
  );

  sme_tile u_tile_r0_c3 (
    .clk             (clk),
    .scan_en         (scan_en),
    .win_in_data     (hop_win_data[0][3]),
    .win_in_valid    (hop_win_valid[0][3]),
    .win_in_first    (hop_win_first[0][3]),
    .win_in_last     (hop_win_last[0][3]),
    .rst_in          (hop_reset[0][3]),
    .drain_out_data  (hop_drain_data[0][3]),
    .drain_out_valid (hop_drain_valid[0][3]),
    .drain_out_err   (hop_drain_err[0][3]),
    .scan_e_in       (hop_scan_east[0][3]),
    .scan_w_out      (hop_scan_west[0][3]),
    .win_out_data    (hop_win_data[0][4]),
    .win_out_valid   (hop_win_valid[0][4]),
    .win_out_first   (hop_win_first[0][4]),
    .win_out_last    (hop_win_last[0][4]),
    .rst_out         (hop_reset[0][4]),
    .drain_in_data   (hop_drain_data[0][4]),
    .drain_in_valid  (hop_drain_valid[0][4]),
    .drain_in_err    (hop_drain_err[0][4]),
    .scan_e_out      (hop_scan_east[0][4]),
    .scan_w_in       (hop_scan_west[0][4]),
    .wgt_valid       (wgt_valid[3]),
    .wgt_data        (wgt_data[TILE_WGT_BITS*3 +: TILE_WGT_BITS])
  );

  sme_tile u_tile_r0_c4 (
    .clk             (clk),
    .scan_en         (scan_en),
    .win_in_data     (hop_win_data[0][4]),
    .win_in_valid    (hop_win_valid[0][4]),
    .win_in_first    (hop_win_first[0][4]),
    .win_in_last     (hop_win_last[0][4]),
    .rst_in          (hop_reset[0][4]),
    .drain_out_data  (hop_drain_data[0][4]),
    .drain_out_valid (hop_drain_valid[0][4]),
    .drain_out_err   (hop_drain_err[0][4]),
    .scan_e_in       (hop_scan_east[0][4]),
    .scan_w_out      (hop_scan_west[0][4]),
    .win_out_data    (hop_win_data[0][5]),
    .win_out_valid   (hop_win_valid[0][5]),
    .win_out_first   (hop_win_first[0][5]),
    .win_out_last    (hop_win_last[0][5]),
    .rst_out         (hop_reset[0][5]),
    .drain_in_data   (hop_drain_data[0][5]),
    .drain_in_valid  (hop_drain_valid[0][5]),
    .drain_in_err    (hop_drain_err[0][5]),
    .scan_e_out      (hop_scan_east[0][5]),
    .scan_w_in       (hop_scan_west[0][5]),
    .wgt_valid       (wgt_valid[4]),
    .wgt_data        (wgt_data[TILE_WGT_BITS*4 +: TILE_WGT_BITS])
  );

  sme_tile u_tile_r0_c5 (
    .clk             (clk),
    .scan_en         (scan_en),
    .win_in_data     (hop_win_data[0][5]),
    .win_in_valid    (hop_win_valid[0][5]),
    .win_in_first    (hop_win_first[0][5]),
    .win_in_last     (hop_win_last[0][5]),
    .rst_in          (hop_reset[0][5]),
    .drain_out_data  (hop_drain_data[0][5]),
    .drain_out_valid (hop_drain_valid[0][5]),
    .drain_out_err   (hop_drain_err[0][5]),
    .scan_e_in       (hop_scan_east[0][5]),
    .scan_w_out      (hop_scan_west[0][5]),
    .win_out_data    (hop_win_data[0][6]),
    .win_out_valid   (hop_win_valid[0][6]),
    .win_out_first   (hop_win_first[0][6]),
    .win_out_last    (hop_win_last[0][6]),
    .rst_out         (hop_reset[0][6]),
    .drain_in_data   (hop_drain_data[0][6]),
    .drain_in_valid  (hop_drain_valid[0][6]),
    .drain_in_err    (hop_drain_err[0][6]),
    .scan_e_out      (hop_scan_east[0][6]),
    .scan_w_in       (hop_scan_west[0][6]),
    .wgt_valid       (wgt_valid[5]),
    .wgt_data        (wgt_data[TILE_WGT_BITS*5 +: TILE_WGT_BITS])
  );

  sme_tile u_tile_r0_c6 (
    .clk             (clk),
    .scan_en         (scan_en),
    .win_in_data     (hop_win_data[0][6]),
    .win_in_valid    (hop_win_valid[0][6]),
    .win_in_first    (hop_win_first[0][6]),
    .win_in_last     (hop_win_last[0][6]),
    .rst_in          (hop_reset[0][6]),
    .drain_out_data  (hop_drain_data[0][6]),
    .drain_out_valid (hop_drain_valid[0][6]),
    .drain_out_err   (hop_drain_err[0][6]),
    .scan_e_in       (hop_scan_east[0][6]),
    .scan_w_out      (hop_scan_west[0][6]),
    .win_out_data    (hop_win_data[0][7]),
    .win_out_valid   (hop_win_valid[0][7]),
    .win_out_first   (hop_win_first[0][7]),
    .win_out_last    (hop_win_last[0][7]),
    .rst_out         (hop_reset[0][7]),
    .drain_in_data   (hop_drain_data[0][7]),
    .drain_in_valid  (hop_drain_valid[0][7]),
    .drain_in_err    (hop_drain_err[0][7]),
    .scan_e_out      (hop_scan_east[0][7]),
    .scan_w_in       (hop_scan_west[0][7]),
    .wgt_valid       (wgt_valid[6]),
    .wgt_data        (wgt_data[TILE_WGT_BITS*6 +: TILE_WGT_BITS])
  );

  sme_tile u_tile_r0_c7 (
    .clk             (clk),
    .scan_en         (scan_en),
    .win_in_data     (hop_win_data[0][7]),
    .win_in_valid    (hop_win_valid[0][7]),
    .win_in_first    (hop_win_first[0][7]),
    .win_in_last     (hop_win_last[0][7]),
    .rst_in          (hop_reset[0][7]),
    .drain_out_data  (hop_drain_data[0][7]),
    .drain_out_valid (hop_drain_valid[0][7]),
    .drain_out_err   (hop_drain_err[0][7]),
    .scan_e_in       (hop_scan_east[0][7]),
    .scan_w_out      (hop_scan_west[0][7]),
    .win_out_data    (hop_win_data[0][8]),
    .win_out_valid   (hop_win_valid[0][8]),
    .win_out_first   (hop_win_first[0][8]),
    .win_out_last    (hop_win_last[0][8]),
    .rst_out         (hop_reset[0][8]),
    .drain_in_data   (hop_drain_data[0][8]),
    .drain_in_valid  (hop_drain_valid[0][8]),
    .drain_in_err    (hop_drain_err[0][8]),
    .scan_e_out      (hop_scan_east[0][8]),
    .scan_w_in       (hop_scan_west[0][8]),
    .wgt_valid       (wgt_valid[7]),
    .wgt_data        (wgt_data[TILE_WGT_BITS*7 +: TILE_WGT_BITS])
  );

  // Tile row 1
  sme_tile u_tile_r1_c0 (
    .clk             (clk),
    .scan_en         (scan_en),
    .win_in_data     (hop_win_data[1][0]),
    .win_in_valid    (hop_win_valid[1][0]),
    .win_in_first    (hop_win_first[1][0]),
    .win_in_last     (hop_win_last[1][0]),
    .rst_in          (hop_reset[1][0]),
    .drain_out_data  (hop_drain_data[1][0]),
    .drain_out_valid (hop_drain_valid[1][0]),
    .drain_out_err   (hop_drain_err[1][0]),
    .scan_e_in       (hop_scan_east[1][0]),
    .scan_w_out      (hop_scan_west[1][0]),
    .win_out_data    (hop_win_data[1][1]),
    .win_out_valid   (hop_win_valid[1][1]),
    .win_out_first   (hop_win_first[1][1]),
    .win_out_last    (hop_win_last[1][1]),
    .rst_out         (hop_reset[1][1]),
    .drain_in_data   (hop_drain_data[1][1]),
    .drain_in_valid  (hop_drain_valid[1][1]),
    .drain_in_err    (hop_drain_err[1][1]),
    .scan_e_out      (hop_scan_east[1][1]),
    .scan_w_in       (hop_scan_west[1][1]),
    .wgt_valid       (wgt_valid[8]),
    .wgt_data        (wgt_data[TILE_WGT_BITS*8 +: TILE_WGT_BITS])
  );

  sme_tile u_tile_r1_c1 (
    .clk             (clk),
    .scan_en         (scan_en),
    .win_in_data     (hop_win_data[1][1]),
    .win_in_valid    (hop_win_valid[1][1]),
    .win_in_first    (hop_win_first[1][1]),
    .win_in_last     (hop_win_last[1][1]),
    .rst_in          (hop_reset[1][1]),
    .drain_out_data  (hop_drain_data[1][1]),
    .drain_out_valid (hop_drain_valid[1][1]),
    .drain_out_err   (hop_drain_err[1][1]),
    .scan_e_in       (hop_scan_east[1][1]),
    .scan_w_out      (hop_scan_west[1][1]),
    .win_out_data    (hop_win_data[1][2]),
    .win_out_valid   (hop_win_valid[1][2]),
    .win_out_first   (hop_win_first[1][2]),
    .win_out_last    (hop_win_last[1][2]),
    .rst_out         (hop_reset[1][2]),
    .drain_in_data   (hop_drain_data[1][2]),
    .drain_in_valid  (hop_drain_valid[1][2]),
    .drain_in_err    (hop_drain_err[1][2]),
    .scan_e_out      (hop_scan_east[1][2]),
    .scan_w_in       (hop_scan_west[1][2]),
    .wgt_valid       (wgt_valid[9]),
    .wgt_data        (wgt_data[TILE_WGT_BITS*9 +: TILE_WGT_BITS])
  );

  sme_tile u_tile_r1_c2 (
    .clk             (clk),
    .scan_en         (scan_en),
    .win_in_data     (hop_win_data[1][2]),
    .win_in_valid    (hop_win_valid[1][2]),
    .win_in_first    (hop_win_first[1][2]),
    .win_in_last     (hop_win_last[1][2]),
    .rst_in          (hop_reset[1][2]),
    .drain_out_data  (hop_drain_data[1][2]),
    .drain_out_valid (hop_drain_valid[1][2]),
    .drain_out_err   (hop_drain_err[1][2]),
    .scan_e_in       (hop_scan_east[1][2]),
    .scan_w_out      (hop_scan_west[1][2]),
    .win_out_data    (hop_win_data[1][3]),
    .win_out_valid   (hop_win_valid[1][3]),
    .win_out_first   (hop_win_first[1][3]),
    .win_out_last    (hop_win_last[1][3]),
    .rst_out         (hop_reset[1][3]),
    .drain_in_data   (hop_drain_data[1][3]),
    .drain_in_valid  (hop_drain_valid[1][3]),
    .drain_in_err    (hop_drain_err[1][3]),
    .scan_e_out      (hop_scan_east[1][3]),
    .scan_w_in       (hop_scan_west[1][3]),
    .wgt_valid       (wgt_valid[10]),
    .wgt_data        (wgt_data[TILE_WGT_BITS*10 +: TILE_WGT_BITS])
  );

  sme_tile u_tile_r1_c3 (
    .clk             (clk),
    .scan_en         (scan_en),
    .win_in_data     (hop_win_data[1][3]),
    .win_in_valid    (hop_win_valid[1][3]),
    .win_in_first    (hop_win_first[1][3]),
    .win_in_last     (hop_win_last[1][3]),
    .rst_in          (hop_reset[1][3]),
    .drain_out_data  (hop_drain_data[1][3]),
    .drain_out_valid (hop_drain_valid[1][3]),
    .drain_out_err   (hop_drain_err[1][3]),
    .scan_e_in       (hop_scan_east[1][3]),
    .scan_w_out      (hop_scan_west[1][3]),
    .win_out_data    (hop_win_data[1][4]),
    .win_out_valid   (hop_win_valid[1][4]),
    .win_out_first   (hop_win_first[1][4]),
    .win_out_last    (hop_win_last[1][4]),
    .rst_out         (hop_reset[1][4]),
    .drain_in_data   (hop_drain_data[1][4]),
    .drain_in_valid  (hop_drain_valid[1][4]),
    .drain_in_err    (hop_drain_err[1][4]),
    .scan_e_out      (hop_scan_east[1][4]),
    .scan_w_in       (hop_scan_west[1][4]),
    .wgt_valid       (wgt_valid[11]),
    .wgt_data        (wgt_data[TILE_WGT_BITS*11 +: TILE_WGT_BITS])
  );

  sme_tile u_tile_r1_c4 (
    .clk             (clk),
    .scan_en         (scan_en),
    .win_in_data     (hop_win_data[1][4]),
    .win_in_valid    (hop_win_valid[1][4]),
    .win_in_first    (hop_win_first[1][4]),
    .win_in_last     (hop_win_last[1][4]),
    .rst_in          (hop_reset[1][4]),
    .drain_out_data  (hop_drain_data[1][4]),
    .drain_out_valid (hop_drain_valid[1][4]),
    .drain_out_err   (hop_drain_err[1][4]),
    .scan_e_in       (hop_scan_east[1][4]),
    .scan_w_out      (hop_scan_west[1][4]),
    .win_out_data    (hop_win_data[1][5]),
    .win_out_valid   (hop_win_valid[1][5]),
    .win_out_first   (hop_win_first[1][5]),
    .win_out_last    (hop_win_last[1][5]),
    .rst_out         (hop_reset[1][5]),
    .drain_in_data   (hop_drain_data[1][5]),
    .drain_in_valid  (hop_drain_valid[1][5]),
    .drain_in_err    (hop_drain_err[1][5]),
    .scan_e_out      (hop_scan_east[1][5]),
    .scan_w_in       (hop_scan_west[1][5]),
    .wgt_valid       (wgt_valid[12]),
    .wgt_data        (wgt_data[TILE_WGT_BITS*12 +: TILE_WGT_BITS])
  );

  sme_tile u_tile_r1_c5 (
    .clk             (clk),
    .scan_en         (scan_en),
    .win_in_data     (hop_win_data[1][5]),
    .win_in_valid    (hop_win_valid[1][5]),
    .win_in_first    (hop_win_first[1][5]),
    .win_in_last     (hop_win_last[1][5]),
    .rst_in          (hop_reset[1][5]),
    .drain_out_data  (hop_drain_data[1][5]),
    .drain_out_valid (hop_drain_valid[1][5]),
    .drain_out_err   (hop_drain_err[1][5]),
    .scan_e_in       (hop_scan_east[1][5]),
    .scan_w_out      (hop_scan_west[1][5]),
    .win_out_data    (hop_win_data[1][6]),
    .win_out_valid   (hop_win_valid[1][6]),
    .win_out_first   (hop_win_first[1][6]),
    .win_out_last    (hop_win_last[1][6]),
    .rst_out         (hop_reset[1][6]),
    .drain_in_data   (hop_drain_data[1][6]),
    .drain_in_valid  (hop_drain_valid[1][6]),
    .drain_in_err    (hop_drain_err[1][6]),
    .scan_e_out      (hop_scan_east[1][6]),
    .scan_w_in       (hop_scan_west[1][6]),
    .wgt_valid       (wgt_valid[13]),
    .wgt_data        (wgt_data[TILE_WGT_BITS*13 +: TILE_WGT_BITS])
  );

  sme_tile u_tile_r1_c6 (
    .clk             (clk),
    .scan_en         (scan_en),
    .win_in_data     (hop_win_data[1][6]),
    .win_in_valid    (hop_win_valid[1][6]),
    .win_in_first    (hop_win_first[1][6]),
    .win_in_last     (hop_win_last[1][6]),
    .rst_in          (hop_reset[1][6]),
    .drain_out_data  (hop_drain_data[1][6]),
    .drain_out_valid (hop_drain_valid[1][6]),
    .drain_out_err   (hop_drain_err[1][6]),
    .scan_e_in       (hop_scan_east[1][6]),
    .scan_w_out      (hop_scan_west[1][6]),
    .win_out_data    (hop_win_data[1][7]),
    .win_out_valid   (hop_win_valid[1][7]),
    .win_out_first   (hop_win_first[1][7]),
    .win_out_last    (hop_win_last[1][7]),
    .rst_out         (hop_reset[1][7]),
    .drain_in_data   (hop_drain_data[1][7]),
    .drain_in_valid  (hop_drain_valid[1][7]),
    .drain_in_err    (hop_drain_err[1][7]),
    .scan_e_out      (hop_scan_east[1][7]),
    .scan_w_in       (hop_scan_west[1][7]),
    .wgt_valid       (wgt_valid[14]),
    .wgt_data        (wgt_data[TILE_WGT_BITS*14 +: TILE_WGT_BITS])
  );

  sme_tile u_tile_r1_c7 (
    .clk             (clk),
    .scan_en         (scan_en),
    .win_in_data     (hop_win_data[1][7]),
    .win_in_valid    (hop_win_valid[1][7]),
    .win_in_first    (hop_win_first[1][7]),
    .win_in_last     (hop_win_last[1][7]),
    .rst_in          (hop_reset[1][7]),
    .drain_out_data  (hop_drain_data[1][7]),
    .drain_out_valid (hop_drain_valid[1][7]),
    .drain_out_err   (hop_drain_err[1][7]),
    .scan_e_in       (hop_scan_east[1][7]),
    .scan_w_out      (hop_scan_west[1][7]),
    .win_out_data    (hop_win_data[1][8]),
    .win_out_valid   (hop_win_valid[1][8]),
    .win_out_first   (hop_win_first[1][8]),
    .win_out_last    (hop_win_last[1][8]),
    .rst_out         (hop_reset[1][8]),
    .drain_in_data   (hop_drain_data[1][8]),
    .drain_in_valid  (hop_drain_valid[1][8]),
    .drain_in_err    (hop_drain_err[1][8]),
    .scan_e_out      (hop_scan_east[1][8]),
    .scan_w_in       (hop_scan_west[1][8]),
    .wgt_valid       (wgt_valid[15]),
    .wgt_data        (wgt_data[TILE_WGT_BITS*15 +: TILE_WGT_BITS])
  );

  // Requantizers, one a row
  for (genvar r = 0; r < ROWS; r++) begin : g_requantizer
    sme_requantizer u_requantizer (
      .clk       (clk),
      .reset     (core_reset),
      .scan_en   (scan_en),
      .in_valid  (hop_drain_valid[r][0]),
      .in_data   (hop_drain_data[r][0]),
      .scale     (rq_scale),
      .shift     (rq_shift),
      .out_data  (result_data[r])
    );
  end

  // Rows drain in lock step, so row 0 valid marks the beat
  sme_pass_tracker u_pass_tracker (
    .clk         (clk),
    .reset       (core_reset),
    .drain_valid (hop_drain_valid[0][0]),
    .drain_err   ({hop_drain_err[1][0], hop_drain_err[0][0]}),
    .pass_done   (pass_done),
    .write_valid (write_valid),
    .write_last  (write_last),
    .done_err    (done_err)
  );

  sme_result_fifo u_result_fifo (
    .clk         (clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .write_valid (write_valid),
    .write_data  (result_data),
    .write_last  (write_last),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .res_last    (res_last),
    .beat_done   (beat_done),
    .pass_done   (pass_done)
  );

  // Configuration and status, core side
  sme_core_config u_core_config (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .config_req      (config_req),
    .config_hold     (config_hold),
    .config_ack      (config_ack),
    .status_ack      (status_ack),
    .status_req      (status_req),
    .status_snapshot (status_snapshot),
    .core_idle       (core_idle),
    .pass_done       (pass_done),
    .done_err        (done_err),
    .enable          (enable),
    .loaded          (loaded),
    .config_wait     (config_wait),
    .pass_len        (pass_len),
    .rq_scale        (rq_scale),
    .rq_shift        (rq_shift)
  );

  // APB registers
  sme_apb_regs u_apb_regs (
    .pclk            (pclk),
    .reset           (apb_reset),
    .scan_en         (scan_en),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .paddr           (paddr),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .config_req      (config_req),
    .config_hold     (config_hold),
    .config_ack      (config_ack),
    .status_req      (status_req),
    .status_snapshot (status_snapshot),
    .status_ack      (status_ack),
    .core_reset      (core_reset)
  );

  // Control column chains are stitched by the flow, so they are empty here
  assign chain_end[SCAN_CHAINS-1:ROWS*TILE_SEGMENTS] = scan_in[SCAN_CHAINS-1:ROWS*TILE_SEGMENTS];

  // Scan outputs are quiet outside shift
  assign scan_out = chain_end & {SCAN_CHAINS{scan_en}};

endmodule
