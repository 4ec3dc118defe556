// Top level of the echo canceller with its eight slices.
module aec_top (
  input  logic        mic_in_valid,
  output logic        mic_in_ready,
  input  logic        mic_in_last,
  input  logic [31:0] mic_in_data,
  input  logic        ref_in_valid,
  output logic        ref_in_ready,
  input  logic        ref_in_last,
  input  logic [31:0] ref_in_data,
  output logic        ref_out_valid,
  input  logic        ref_out_ready,
  output logic        ref_out_last,
  output logic [31:0] ref_out_data,
  output logic        mic_out_valid,
  input  logic        mic_out_ready,
  output logic        mic_out_last,
  output logic [31:0] mic_out_data,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Spine bundles keep their reset control bits at the bottom
  localparam int EAST_CONTROL = 18;
  localparam int EAST_WIDTH = EAST_CONTROL + 39 + 34 + 9;
  localparam int WEST_CONTROL = 50;
  localparam int WEST_WIDTH = WEST_CONTROL + 32 + 72;

  // RESETS
  logic       core_reset_n;
  logic       port_reset_n;            // stream readies only
  logic       cfg_reset_n;
  logic [3:0] column_reset_n;          // spine columns and their slices

  // REGISTERS
  logic [50:0] config_source;
  logic [50:0] config_core;
  logic        config_valid;
  logic        config_source_ready;
  logic        config_loaded;
  logic        clear_source_valid;
  logic [6:0]  clear_source_bits;
  logic        clear_source_ready;
  logic        clear_valid;
  logic [6:0]  clear_bits;
  logic [6:0]  status;
  logic [6:0]  status_events;
  logic        ctl_adapt;
  logic        ctl_decorr;
  logic [3:0]  ctl_mu_shift;
  logic [28:0] ctl_delta;
  logic [15:0] ctl_step;

  // STREAMS
  logic        streams_enabled;
  logic        mic_start_allowed;
  logic        mic_frame_start;
  logic        mic_frame_end;
  logic        mic_short;
  logic        mic_long;
  logic        mic_at_boundary;
  logic        mic_empty;
  logic        mic_valid;
  logic        mic_take;
  logic [31:0] mic_data;
  logic [7:0]  mic_pos;
  logic        ref_start_allowed;
  logic        ref_frame_start;
  logic        ref_frame_end;
  logic        ref_short;
  logic        ref_long;
  logic        ref_at_boundary;
  logic        ref_empty;
  logic        ref_framed_valid;
  logic        ref_framed_ready;
  logic [31:0] ref_framed_data;
  logic [5:0]  ref_framed_pos;
  logic        decorrelated_valid;
  logic [31:0] decorrelated_data;
  logic [5:0]  decorrelated_pos;
  logic        decorrelated_clip;
  logic        decorrelator_empty;
  logic        playback_ready;
  logic        ref_take;
  logic        overrun;
  logic        discarded;

  // OUTPUT FRAMES AND BIST
  logic [7:0]  result_request;
  logic        merge_idle;
  logic        frame_pulled;
  logic        frame_delivered;
  logic        hold_inputs;
  logic        hold_merge;
  logic        inputs_drained;
  logic        drop_results;
  logic        bist_run;
  logic [8:0]  bist_select;
  logic        bist_busy;
  logic [7:0]  bist_done;
  logic [71:0] bist_fail;
  logic [8:0]  mbist_select;
  logic        mbist_start;

  // SPINE
  logic [7:0]  smp_valid;
  logic        smp_ref;
  logic [1:0]  smp_band;
  logic [2:0]  smp_chan;
  logic        smp_keep;
  logic [31:0] smp_data;
  logic [EAST_WIDTH-1:0] east [5];
  logic [WEST_WIDTH-1:0] west [5];
  logic [WEST_WIDTH-1:0] slice_west [8];

  logic [7:0]  column_valid [4];
  logic [7:0]  column_request [4];
  logic        column_drop [4];
  logic        column_run [4];
  logic        column_ref [4];
  logic [1:0]  column_band [4];
  logic [2:0]  column_chan [4];
  logic        column_keep [4];
  logic [31:0] column_data [4];
  logic        column_adapt [4];
  logic [3:0]  column_mu_shift [4];
  logic [28:0] column_delta [4];
  logic [8:0]  column_select [4];

  logic [7:0]  spine_result_avail;
  logic        spine_result_valid;
  logic        spine_result_last;
  logic [31:0] spine_result_data;
  logic [7:0]  spine_mic_ready;
  logic [7:0]  spine_ref_ready;
  logic [7:0]  spine_busy;
  logic [7:0]  spine_clear_done;
  logic [7:0]  spine_bist_done;
  logic [71:0] spine_bist_fail;

  // SLICE OUTPUTS
  logic [7:0]  slice_mic_ready;
  logic [7:0]  slice_ref_ready;
  logic [7:0]  slice_result_avail;
  logic [7:0]  slice_result_valid;
  logic [7:0]  slice_result_last;
  logic [31:0] slice_result_data [8];
  logic [7:0]  slice_busy;
  logic [7:0]  slice_clear_done;
  logic [7:0]  slice_bist_done;
  logic [8:0]  slice_bist_fail [8];
  logic [3:0]  slice_scan_out [8];

  // RESET SYNCHRONIZERS
  aec_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  // The stream readies have a synchronizer of their own, so that the reset
  // reaches the ports through a net of two loads. It releases with the core's,
  // give or take the one cycle of a synchronizer, and the readies stay low
  // long after either.
  aec_reset_sync u_port_reset (
    .clk       (core_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (port_reset_n)
  );

  aec_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_reset_n)
  );

  // REGISTER FILE AND CROSSINGS
  aec_regfile u_regfile (
    .clk         (cfg_clk),
    .rst_n       (cfg_reset_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .config_data (config_source),
    .status_core (status),
    .clear_valid (clear_source_valid),
    .clear_bits  (clear_source_bits),
    .clear_ready (clear_source_ready)
  );

  // The configuration is sent again as soon as the previous copy is taken.
  // A core reset alone then always gets a fresh copy.
  aec_handshake #(.WIDTH(51)) u_config_handshake (
    .src_clk   (cfg_clk),
    .src_rst_n (cfg_reset_n),
    .src_valid (1'b1),
    .src_data  (config_source),
    .src_ready (config_source_ready),
    .dst_clk   (core_clk),
    .dst_rst_n (core_reset_n),
    .dst_valid (config_valid),
    .dst_data  (config_core)
  );

  aec_handshake #(.WIDTH(7)) u_clear_handshake (
    .src_clk   (cfg_clk),
    .src_rst_n (cfg_reset_n),
    .src_valid (clear_source_valid),
    .src_data  (clear_source_bits),
    .src_ready (clear_source_ready),
    .dst_clk   (core_clk),
    .dst_rst_n (core_reset_n),
    .dst_valid (clear_valid),
    .dst_data  (clear_bits)
  );

  assign status_events = {discarded, overrun, ref_take && decorrelated_clip,
                          ref_long, ref_short, mic_long, mic_short};

  aec_core_regs u_core_regs (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .config_valid  (config_valid),
    .config_data   (config_core),
    .frame_start   (mic_frame_start),
    .config_loaded (config_loaded),
    .ctl_adapt     (ctl_adapt),
    .ctl_decorr    (ctl_decorr),
    .ctl_mu_shift  (ctl_mu_shift),
    .ctl_delta     (ctl_delta),
    .ctl_step      (ctl_step),
    .events        (status_events),
    .clear_valid   (clear_valid),
    .clear_bits    (clear_bits),
    .status        (status)
  );

  // INPUT STREAMS
  aec_stream_in #(.WORDS(256)) u_mic_in (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .port_rst_n    (port_reset_n),
    .scan_en       (scan_en),
    .in_valid      (mic_in_valid),
    .in_ready      (mic_in_ready),
    .in_last       (mic_in_last),
    .in_data       (mic_in_data),
    .enable        (streams_enabled),
    .start_allowed (mic_start_allowed),
    .frame_start   (mic_frame_start),
    .frame_end     (mic_frame_end),
    .short_frame   (mic_short),
    .long_frame    (mic_long),
    .at_boundary   (mic_at_boundary),
    .empty         (mic_empty),
    .out_valid     (mic_valid),
    .out_ready     (mic_take),
    .out_data      (mic_data),
    .out_pos       (mic_pos)
  );

  aec_stream_in #(.WORDS(64)) u_ref_in (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .port_rst_n    (port_reset_n),
    .scan_en       (scan_en),
    .in_valid      (ref_in_valid),
    .in_ready      (ref_in_ready),
    .in_last       (ref_in_last),
    .in_data       (ref_in_data),
    .enable        (streams_enabled),
    .start_allowed (ref_start_allowed),
    .frame_start   (ref_frame_start),
    .frame_end     (ref_frame_end),
    .short_frame   (ref_short),
    .long_frame    (ref_long),
    .at_boundary   (ref_at_boundary),
    .empty         (ref_empty),
    .out_valid     (ref_framed_valid),
    .out_ready     (ref_framed_ready),
    .out_data      (ref_framed_data),
    .out_pos       (ref_framed_pos)
  );

  aec_decorrelator u_decorrelator (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .decorr    (ctl_decorr),
    .step      (ctl_step),
    .in_valid  (ref_framed_valid),
    .in_ready  (ref_framed_ready),
    .in_data   (ref_framed_data),
    .in_pos    (ref_framed_pos),
    .out_valid (decorrelated_valid),
    .out_ready (ref_take),
    .out_data  (decorrelated_data),
    .out_pos   (decorrelated_pos),
    .out_clip  (decorrelated_clip),
    .empty     (decorrelator_empty)
  );

  // ROUTER
  // A reference word leaves only when playback and the spine both take it,
  // and both see the same saturated word
  aec_router u_router (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .config_loaded      (config_loaded),
    .slice_mic_ready    (spine_mic_ready),
    .slice_ref_ready    (spine_ref_ready),
    .slice_clear_done   (spine_clear_done),
    .streams_enabled    (streams_enabled),
    .mic_frame_start    (mic_frame_start),
    .mic_frame_end      (mic_frame_end),
    .mic_at_boundary    (mic_at_boundary),
    .mic_empty          (mic_empty),
    .ref_frame_start    (ref_frame_start),
    .ref_frame_end      (ref_frame_end),
    .ref_at_boundary    (ref_at_boundary),
    .ref_empty          (ref_empty),
    .decorrelator_empty (decorrelator_empty),
    .mic_start_allowed  (mic_start_allowed),
    .ref_start_allowed  (ref_start_allowed),
    .mic_valid          (mic_valid),
    .mic_data           (mic_data),
    .mic_pos            (mic_pos),
    .mic_take           (mic_take),
    .ref_valid          (decorrelated_valid && playback_ready),
    .ref_data           (decorrelated_data),
    .ref_pos            (decorrelated_pos),
    .ref_take           (ref_take),
    .smp_valid          (smp_valid),
    .smp_ref            (smp_ref),
    .smp_band           (smp_band),
    .smp_chan           (smp_chan),
    .smp_keep           (smp_keep),
    .smp_data           (smp_data),
    .frame_pulled       (frame_pulled),
    .frame_delivered    (frame_delivered),
    .hold_inputs        (hold_inputs),
    .discard            (drop_results),
    .inputs_drained     (inputs_drained),
    .overrun            (overrun),
    .discarded          (discarded)
  );

  // PLAYBACK
  aec_ref_out u_ref_out (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .in_valid  (ref_take),
    .in_ready  (playback_ready),
    .in_last   (decorrelated_pos == 6'd63),
    .in_data   (decorrelated_data),
    .out_valid (ref_out_valid),
    .out_ready (ref_out_ready),
    .out_last  (ref_out_last),
    .out_data  (ref_out_data)
  );

  // MERGER
  aec_merge u_merge (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .result_avail    (spine_result_avail),
    .result_valid    (spine_result_valid),
    .result_last     (spine_result_last),
    .result_data     (spine_result_data),
    .result_request  (result_request),
    .hold            (hold_merge),
    .idle            (merge_idle),
    .frame_pulled    (frame_pulled),
    .frame_delivered (frame_delivered),
    .out_valid       (mic_out_valid),
    .out_ready       (mic_out_ready),
    .out_last        (mic_out_last),
    .out_data        (mic_out_data)
  );

  // BIST
  aec_bist_ctrl u_bist_ctrl (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .start_request    (mbist_start),
    .select_request   (mbist_select),
    .inputs_drained   (inputs_drained),
    .merge_idle       (merge_idle),
    .slice_busy       (spine_busy),
    .slice_clear_done (spine_clear_done),
    .slice_done       (spine_bist_done),
    .slice_fail       (spine_bist_fail),
    .hold_inputs      (hold_inputs),
    .hold_merge       (hold_merge),
    .drop_results     (drop_results),
    .bist_run         (bist_run),
    .bist_select      (bist_select),
    .busy             (bist_busy),
    .done             (bist_done),
    .fail             (bist_fail)
  );

  aec_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .mbist_select (mbist_select),
    .mbist_start  (mbist_start),
    .bist_busy    (bist_busy),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  // SPINE RESET
  // A column's stages and slices reset from a copy that the east stage of
  // the column to the west registers, so the core reset crosses one column a
  // cycle. Column k enters and leaves reset k cycles after the west column.
  assign column_reset_n[0] = core_reset_n;

  // EAST SPINE
  assign east[0] = {bist_select, ctl_delta, ctl_mu_shift, ctl_adapt,
                    smp_data, smp_keep, smp_chan, smp_band, smp_ref,
                    bist_run, drop_results, result_request, smp_valid};

  aec_spine_stage #(.WIDTH(EAST_WIDTH), .SOURCES(1), .CONTROL_BITS(EAST_CONTROL),
                    .RESET_COPY(1'b1)) u_spine_east0 (
    .clk       (core_clk),
    .rst_n     (column_reset_n[0]),
    .rst_out_n (column_reset_n[1]),
    .d         (east[0]),
    .q         (east[1])
  );

  aec_spine_stage #(.WIDTH(EAST_WIDTH), .SOURCES(1), .CONTROL_BITS(EAST_CONTROL),
                    .RESET_COPY(1'b1)) u_spine_east1 (
    .clk       (core_clk),
    .rst_n     (column_reset_n[1]),
    .rst_out_n (column_reset_n[2]),
    .d         (east[1]),
    .q         (east[2])
  );

  aec_spine_stage #(.WIDTH(EAST_WIDTH), .SOURCES(1), .CONTROL_BITS(EAST_CONTROL),
                    .RESET_COPY(1'b1)) u_spine_east2 (
    .clk       (core_clk),
    .rst_n     (column_reset_n[2]),
    .rst_out_n (column_reset_n[3]),
    .d         (east[2]),
    .q         (east[3])
  );

  aec_spine_stage #(.WIDTH(EAST_WIDTH), .SOURCES(1), .CONTROL_BITS(EAST_CONTROL),
                    .RESET_COPY(1'b0)) u_spine_east3 (
    .clk       (core_clk),
    .rst_n     (column_reset_n[3]),
    .rst_out_n (),
    .d         (east[3]),
    .q         (east[4])
  );

  for (genvar column = 0; column < 4; column++) begin : g_column
    assign {column_select[column], column_delta[column], column_mu_shift[column], column_adapt[column],
            column_data[column], column_keep[column], column_chan[column], column_band[column],
            column_ref[column], column_run[column], column_drop[column],
            column_request[column], column_valid[column]} = east[column+1];
  end

  // WEST SPINE
  // Result words are zeroed outside res_valid, because the stages OR the
  // slices together and only one slice sends at a time
  for (genvar slice = 0; slice < 8; slice++) begin : g_west
    assign slice_west[slice] = {72'(slice_bist_fail[slice]) << (9 * slice),
                                slice_result_data[slice] & {32{slice_result_valid[slice]}},
                                8'(slice_bist_done[slice]) << slice,
                                8'(slice_clear_done[slice]) << slice,
                                8'(slice_busy[slice]) << slice,
                                8'(slice_ref_ready[slice]) << slice,
                                8'(slice_mic_ready[slice]) << slice,
                                8'(slice_result_avail[slice]) << slice,
                                slice_result_last[slice] && slice_result_valid[slice],
                                slice_result_valid[slice]};
  end

  assign west[4] = '0;

  aec_spine_stage #(.WIDTH(WEST_WIDTH), .SOURCES(3), .CONTROL_BITS(WEST_CONTROL)) u_spine_west0 (
    .clk       (core_clk),
    .rst_n     (column_reset_n[0]),
    .rst_out_n (),
    .d         ({west[1], slice_west[4], slice_west[0]}),
    .q         (west[0])
  );

  aec_spine_stage #(.WIDTH(WEST_WIDTH), .SOURCES(3), .CONTROL_BITS(WEST_CONTROL)) u_spine_west1 (
    .clk       (core_clk),
    .rst_n     (column_reset_n[1]),
    .rst_out_n (),
    .d         ({west[2], slice_west[5], slice_west[1]}),
    .q         (west[1])
  );

  aec_spine_stage #(.WIDTH(WEST_WIDTH), .SOURCES(3), .CONTROL_BITS(WEST_CONTROL)) u_spine_west2 (
    .clk       (core_clk),
    .rst_n     (column_reset_n[2]),
    .rst_out_n (),
    .d         ({west[3], slice_west[6], slice_west[2]}),
    .q         (west[2])
  );

  aec_spine_stage #(.WIDTH(WEST_WIDTH), .SOURCES(3), .CONTROL_BITS(WEST_CONTROL)) u_spine_west3 (
    .clk       (core_clk),
    .rst_n     (column_reset_n[3]),
    .rst_out_n (),
    .d         ({west[4], slice_west[7], slice_west[3]}),
    .q         (west[3])
  );

  assign {spine_bist_fail, spine_result_data, spine_bist_done, spine_clear_done, spine_busy,
          spine_ref_ready, spine_mic_ready, spine_result_avail, spine_result_last,
          spine_result_valid} = west[0];

  // SLICES
  // Scan runs through the slices in the order 0, 1, 2, 3, 7, 6, 5, 4
  aec_slice u_slice0 (
    .core_clk       (core_clk),
    .core_rst_n     (column_reset_n[0]),
    .slice_id       (3'd0),
    .smp_valid      (column_valid[0][0]),
    .smp_ref        (column_ref[0]),
    .smp_band       (column_band[0]),
    .smp_chan       (column_chan[0]),
    .smp_keep       (column_keep[0]),
    .smp_data       (column_data[0]),
    .smp_mic_ready  (slice_mic_ready[0]),
    .smp_ref_ready  (slice_ref_ready[0]),
    .res_req        (column_request[0][0]),
    .res_avail      (slice_result_avail[0]),
    .res_valid      (slice_result_valid[0]),
    .res_last       (slice_result_last[0]),
    .res_data       (slice_result_data[0]),
    .res_drop       (column_drop[0]),
    .ctl_adapt      (column_adapt[0]),
    .ctl_mu_shift   (column_mu_shift[0]),
    .ctl_delta      (column_delta[0]),
    .sts_busy       (slice_busy[0]),
    .sts_clear_done (slice_clear_done[0]),
    .bist_run       (column_run[0]),
    .bist_sel       (column_select[0]),
    .bist_done      (slice_bist_done[0]),
    .bist_fail      (slice_bist_fail[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (slice_scan_out[0])
  );

  aec_slice u_slice1 (
    .core_clk       (core_clk),
    .core_rst_n     (column_reset_n[1]),
    .slice_id       (3'd1),
    .smp_valid      (column_valid[1][1]),
    .smp_ref        (column_ref[1]),
    .smp_band       (column_band[1]),
    .smp_chan       (column_chan[1]),
    .smp_keep       (column_keep[1]),
    .smp_data       (column_data[1]),
    .smp_mic_ready  (slice_mic_ready[1]),
    .smp_ref_ready  (slice_ref_ready[1]),
    .res_req        (column_request[1][1]),
    .res_avail      (slice_result_avail[1]),
    .res_valid      (slice_result_valid[1]),
    .res_last       (slice_result_last[1]),
    .res_data       (slice_result_data[1]),
    .res_drop       (column_drop[1]),
    .ctl_adapt      (column_adapt[1]),
    .ctl_mu_shift   (column_mu_shift[1]),
    .ctl_delta      (column_delta[1]),
    .sts_busy       (slice_busy[1]),
    .sts_clear_done (slice_clear_done[1]),
    .bist_run       (column_run[1]),
    .bist_sel       (column_select[1]),
    .bist_done      (slice_bist_done[1]),
    .bist_fail      (slice_bist_fail[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (slice_scan_out[0]),
    .scan_out       (slice_scan_out[1])
  );

  aec_slice u_slice2 (
    .core_clk       (core_clk),
    .core_rst_n     (column_reset_n[2]),
    .slice_id       (3'd2),
    .smp_valid      (column_valid[2][2]),
    .smp_ref        (column_ref[2]),
    .smp_band       (column_band[2]),
    .smp_chan       (column_chan[2]),
    .smp_keep       (column_keep[2]),
    .smp_data       (column_data[2]),
    .smp_mic_ready  (slice_mic_ready[2]),
    .smp_ref_ready  (slice_ref_ready[2]),
    .res_req        (column_request[2][2]),
    .res_avail      (slice_result_avail[2]),
    .res_valid      (slice_result_valid[2]),
    .res_last       (slice_result_last[2]),
    .res_data       (slice_result_data[2]),
    .res_drop       (column_drop[2]),
    .ctl_adapt      (column_adapt[2]),
    .ctl_mu_shift   (column_mu_shift[2]),
    .ctl_delta      (column_delta[2]),
    .sts_busy       (slice_busy[2]),
    .sts_clear_done (slice_clear_done[2]),
    .bist_run       (column_run[2]),
    .bist_sel       (column_select[2]),
    .bist_done      (slice_bist_done[2]),
    .bist_fail      (slice_bist_fail[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (slice_scan_out[1]),
    .scan_out       (slice_scan_out[2])
  );

  aec_slice u_slice3 (
    .core_clk       (core_clk),
    .core_rst_n     (column_reset_n[3]),
    .slice_id       (3'd3),
    .smp_valid      (column_valid[3][3]),
    .smp_ref        (column_ref[3]),
    .smp_band       (column_band[3]),
    .smp_chan       (column_chan[3]),
    .smp_keep       (column_keep[3]),
    .smp_data       (column_data[3]),
    .smp_mic_ready  (slice_mic_ready[3]),
    .smp_ref_ready  (slice_ref_ready[3]),
    .res_req        (column_request[3][3]),
    .res_avail      (slice_result_avail[3]),
    .res_valid      (slice_result_valid[3]),
    .res_last       (slice_result_last[3]),
    .res_data       (slice_result_data[3]),
    .res_drop       (column_drop[3]),
    .ctl_adapt      (column_adapt[3]),
    .ctl_mu_shift   (column_mu_shift[3]),
    .ctl_delta      (column_delta[3]),
    .sts_busy       (slice_busy[3]),
    .sts_clear_done (slice_clear_done[3]),
    .bist_run       (column_run[3]),
    .bist_sel       (column_select[3]),
    .bist_done      (slice_bist_done[3]),
    .bist_fail      (slice_bist_fail[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (slice_scan_out[2]),
    .scan_out       (slice_scan_out[3])
  );

  aec_slice u_slice4 (
    .core_clk       (core_clk),
    .core_rst_n     (column_reset_n[0]),
    .slice_id       (3'd4),
    .smp_valid      (column_valid[0][4]),
    .smp_ref        (column_ref[0]),
    .smp_band       (column_band[0]),
    .smp_chan       (column_chan[0]),
    .smp_keep       (column_keep[0]),
    .smp_data       (column_data[0]),
    .smp_mic_ready  (slice_mic_ready[4]),
    .smp_ref_ready  (slice_ref_ready[4]),
    .res_req        (column_request[0][4]),
    .res_avail      (slice_result_avail[4]),
    .res_valid      (slice_result_valid[4]),
    .res_last       (slice_result_last[4]),
    .res_data       (slice_result_data[4]),
    .res_drop       (column_drop[0]),
    .ctl_adapt      (column_adapt[0]),
    .ctl_mu_shift   (column_mu_shift[0]),
    .ctl_delta      (column_delta[0]),
    .sts_busy       (slice_busy[4]),
    .sts_clear_done (slice_clear_done[4]),
    .bist_run       (column_run[0]),
    .bist_sel       (column_select[0]),
    .bist_done      (slice_bist_done[4]),
    .bist_fail      (slice_bist_fail[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (slice_scan_out[5]),
    .scan_out       (slice_scan_out[4])
  );

  aec_slice u_slice5 (
    .core_clk       (core_clk),
    .core_rst_n     (column_reset_n[1]),
    .slice_id       (3'd5),
    .smp_valid      (column_valid[1][5]),
    .smp_ref        (column_ref[1]),
    .smp_band       (column_band[1]),
    .smp_chan       (column_chan[1]),
    .smp_keep       (column_keep[1]),
    .smp_data       (column_data[1]),
    .smp_mic_ready  (slice_mic_ready[5]),
    .smp_ref_ready  (slice_ref_ready[5]),
    .res_req        (column_request[1][5]),
    .res_avail      (slice_result_avail[5]),
    .res_valid      (slice_result_valid[5]),
    .res_last       (slice_result_last[5]),
    .res_data       (slice_result_data[5]),
    .res_drop       (column_drop[1]),
    .ctl_adapt      (column_adapt[1]),
    .ctl_mu_shift   (column_mu_shift[1]),
    .ctl_delta      (column_delta[1]),
    .sts_busy       (slice_busy[5]),
    .sts_clear_done (slice_clear_done[5]),
    .bist_run       (column_run[1]),
    .bist_sel       (column_select[1]),
    .bist_done      (slice_bist_done[5]),
    .bist_fail      (slice_bist_fail[5]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (slice_scan_out[6]),
    .scan_out       (slice_scan_out[5])
  );

  aec_slice u_slice6 (
    .core_clk       (core_clk),
    .core_rst_n     (column_reset_n[2]),
    .slice_id       (3'd6),
    .smp_valid      (column_valid[2][6]),
    .smp_ref        (column_ref[2]),
    .smp_band       (column_band[2]),
    .smp_chan       (column_chan[2]),
    .smp_keep       (column_keep[2]),
    .smp_data       (column_data[2]),
    .smp_mic_ready  (slice_mic_ready[6]),
    .smp_ref_ready  (slice_ref_ready[6]),
    .res_req        (column_request[2][6]),
    .res_avail      (slice_result_avail[6]),
    .res_valid      (slice_result_valid[6]),
    .res_last       (slice_result_last[6]),
    .res_data       (slice_result_data[6]),
    .res_drop       (column_drop[2]),
    .ctl_adapt      (column_adapt[2]),
    .ctl_mu_shift   (column_mu_shift[2]),
    .ctl_delta      (column_delta[2]),
    .sts_busy       (slice_busy[6]),
    .sts_clear_done (slice_clear_done[6]),
    .bist_run       (column_run[2]),
    .bist_sel       (column_select[2]),
    .bist_done      (slice_bist_done[6]),
    .bist_fail      (slice_bist_fail[6]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (slice_scan_out[7]),
    .scan_out       (slice_scan_out[6])
  );

  aec_slice u_slice7 (
    .core_clk       (core_clk),
    .core_rst_n     (column_reset_n[3]),
    .slice_id       (3'd7),
    .smp_valid      (column_valid[3][7]),
    .smp_ref        (column_ref[3]),
    .smp_band       (column_band[3]),
    .smp_chan       (column_chan[3]),
    .smp_keep       (column_keep[3]),
    .smp_data       (column_data[3]),
    .smp_mic_ready  (slice_mic_ready[7]),
    .smp_ref_ready  (slice_ref_ready[7]),
    .res_req        (column_request[3][7]),
    .res_avail      (slice_result_avail[7]),
    .res_valid      (slice_result_valid[7]),
    .res_last       (slice_result_last[7]),
    .res_data       (slice_result_data[7]),
    .res_drop       (column_drop[3]),
    .ctl_adapt      (column_adapt[3]),
    .ctl_mu_shift   (column_mu_shift[3]),
    .ctl_delta      (column_delta[3]),
    .sts_busy       (slice_busy[7]),
    .sts_clear_done (slice_clear_done[7]),
    .bist_run       (column_run[3]),
    .bist_sel       (column_select[3]),
    .bist_done      (slice_bist_done[7]),
    .bist_fail      (slice_bist_fail[7]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (slice_scan_out[3]),
    .scan_out       (slice_scan_out[7])
  );

  assign scan_out = slice_scan_out[4];

endmodule
