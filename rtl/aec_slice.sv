// Hardened partition of the canceller: four bands, eight microphones, nine SRAM macros.
module aec_slice #(
  parameter int LANES = 1
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  slice_id,       // identifies the copy at the top, unused inside
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        smp_valid,
  input  logic        smp_ref,
  input  logic [1:0]  smp_band,
  input  logic [2:0]  smp_chan,
  input  logic        smp_keep,
  input  logic [31:0] smp_data,
  output logic        smp_mic_ready,
  output logic        smp_ref_ready,
  input  logic        res_req,
  output logic        res_avail,
  output logic        res_valid,
  output logic        res_last,
  output logic [31:0] res_data,
  input  logic        res_drop,
  input  logic        ctl_adapt,
  input  logic [3:0]  ctl_mu_shift,
  input  logic [28:0] ctl_delta,
  output logic        sts_busy,
  output logic        sts_clear_done,
  input  logic        bist_run,
  input  logic [8:0]  bist_sel,
  output logic        bist_done,
  output logic [8:0]  bist_fail,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,      // no reset synchronizer inside the slice
  input  logic [3:0]  scan_in,        // stitched by scan insertion
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  localparam int SLOTS = (LANES == 4) ? 2 : 1;

  // PIN REGISTERS
  logic        rst_n;
  logic        word_valid;
  logic        word_ref;
  logic [1:0]  word_band;
  logic [2:0]  word_chan;
  logic        word_keep;
  logic [31:0] word_data;
  logic        request;
  logic        drop;
  logic        adapt;
  logic [3:0]  mu_shift;
  logic [28:0] delta;
  logic        run;
  logic [8:0]  select;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      request <= 1'b0;
      drop <= 1'b0;
      run <= 1'b0;
    end else begin
      word_valid <= smp_valid;
      request <= res_req;
      drop <= res_drop;
      run <= bist_run;
    end
  end

  always_ff @(posedge core_clk) begin
    word_ref <= smp_ref;
    word_band <= smp_band;
    word_chan <= smp_chan;
    word_keep <= smp_keep;
    word_data <= smp_data;
    adapt <= ctl_adapt;
    mu_shift <= ctl_mu_shift;
    delta <= ctl_delta;
    select <= bist_sel;
  end

  // Scan insertion stitches the chains and drives these ports
  assign scan_out = '0;

  // CLOCK GATES
  // The synchronized reset opens every gate, so that flops behind it see their reset.
  logic gate_reset;
  logic in_clk;
  logic filter_clk;
  logic load_clk;
  logic solver_clk;
  logic update_clk;
  logic result_clk;
  logic mbist_clk;
  logic in_enable;
  logic filter_enable;
  logic load_enable;
  logic solver_enable;
  logic update_enable;
  logic result_enable;
  logic mbist_enable;

  assign gate_reset = ~rst_n;

  aec_clock_gate u_gate_in (
    .clk     (core_clk),
    .enable  (in_enable),
    .reset   (gate_reset),
    .scan_en (scan_en),
    .gclk    (in_clk)
  );

  aec_clock_gate u_gate_filter (
    .clk     (core_clk),
    .enable  (filter_enable),
    .reset   (gate_reset),
    .scan_en (scan_en),
    .gclk    (filter_clk)
  );

  aec_clock_gate u_gate_load (
    .clk     (core_clk),
    .enable  (load_enable),
    .reset   (gate_reset),
    .scan_en (scan_en),
    .gclk    (load_clk)
  );

  aec_clock_gate u_gate_solver (
    .clk     (core_clk),
    .enable  (solver_enable),
    .reset   (gate_reset),
    .scan_en (scan_en),
    .gclk    (solver_clk)
  );

  aec_clock_gate u_gate_update (
    .clk     (core_clk),
    .enable  (update_enable),
    .reset   (gate_reset),
    .scan_en (scan_en),
    .gclk    (update_clk)
  );

  aec_clock_gate u_gate_result (
    .clk     (core_clk),
    .enable  (result_enable),
    .reset   (gate_reset),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  aec_clock_gate u_gate_mbist (
    .clk     (core_clk),
    .enable  (mbist_enable),
    .reset   (gate_reset),
    .scan_en (scan_en),
    .gclk    (mbist_clk)
  );

  // INPUT CAPTURE
  logic        cap_err_wr_en;
  logic [7:0]  cap_err_wr_addr;
  logic [31:0] cap_err_wr_data;
  logic        cap_hist_wr_en;
  logic [7:0]  cap_hist_wr_addr;
  logic [63:0] cap_hist_wr_data;
  logic        cap_hist_grant;
  logic        cap_pending;
  logic [5:0]  mic_started;
  logic [5:0]  mic_complete;
  logic [5:0]  ref_started;
  logic [5:0]  ref_complete;
  logic [1:0]  buffer_keep;
  logic [1:0]  buffer_adapt;
  logic [3:0]  buffer_mu_shift [2];
  logic [28:0] buffer_delta [2];

  assign in_enable = word_valid | cap_pending;

  aec_slice_in u_in (
    .clk            (in_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .word_valid     (word_valid),
    .word_ref       (word_ref),
    .word_band      (word_band),
    .word_chan      (word_chan),
    .word_keep      (word_keep),
    .word_data      (word_data),
    .ctl_adapt      (adapt),
    .ctl_mu_shift   (mu_shift),
    .ctl_delta      (delta),
    .err_wr_en      (cap_err_wr_en),
    .err_wr_addr    (cap_err_wr_addr),
    .err_wr_data    (cap_err_wr_data),
    .hist_wr_en     (cap_hist_wr_en),
    .hist_wr_addr   (cap_hist_wr_addr),
    .hist_wr_data   (cap_hist_wr_data),
    .hist_wr_grant  (cap_hist_grant),
    .pending        (cap_pending),
    .mic_started    (mic_started),
    .mic_complete   (mic_complete),
    .ref_started    (ref_started),
    .ref_complete   (ref_complete),
    .frame_keep     (buffer_keep),
    .frame_adapt    (buffer_adapt),
    .frame_mu_shift (buffer_mu_shift),
    .frame_delta    (buffer_delta)
  );

  // FRAME SEQUENCER
  logic        mbist_busy;
  logic        mbist_run_end;
  logic        mbist_start;
  logic        mbist_abort;
  logic [5:0]  frame;
  logic        frame_keep;
  logic [3:0]  frame_mu_shift;
  logic        frame_adapt;
  logic [31:0] delta_q;
  logic        filter_start;
  logic        filter_done;
  logic        kept_done;
  logic        load_start;
  logic        load_done;
  logic [1:0]  group_band;
  logic        group_half;
  logic        solver_done;
  logic        update_start;
  logic        update_done;
  logic        release_g;

  aec_frame_ctrl u_ctrl (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .mic_started     (mic_started),
    .mic_complete    (mic_complete),
    .ref_started     (ref_started),
    .ref_complete    (ref_complete),
    .buffer_keep     (buffer_keep),
    .buffer_adapt    (buffer_adapt),
    .buffer_mu_shift (buffer_mu_shift),
    .buffer_delta    (buffer_delta),
    .bist_run        (run),
    .mbist_busy      (mbist_busy),
    .mbist_run_end   (mbist_run_end),
    .mbist_start     (mbist_start),
    .mbist_abort     (mbist_abort),
    .frame           (frame),
    .frame_keep      (frame_keep),
    .frame_adapt     (frame_adapt),
    .frame_mu_shift  (frame_mu_shift),
    .delta_q         (delta_q),
    .filter_start    (filter_start),
    .filter_done     (filter_done),
    .kept_done       (kept_done),
    .load_start      (load_start),
    .load_done       (load_done),
    .group_band      (group_band),
    .group_half      (group_half),
    .solver_done     (solver_done),
    .update_start    (update_start),
    .update_done     (update_done),
    .release_g       (release_g),
    .filter_enable   (filter_enable),
    .load_enable     (load_enable),
    .solver_enable   (solver_enable),
    .update_enable   (update_enable),
    .mbist_enable    (mbist_enable),
    .mic_ready       (smp_mic_ready),
    .ref_ready       (smp_ref_ready),
    .busy            (sts_busy),
    .clear_done      (sts_clear_done),
    .bist_done       (bist_done)
  );

  // FILTER LANE
  logic [5:0]             filter_coef_rd_en;
  logic [5:0][7:0]        filter_coef_rd_addr;
  logic [SLOTS-1:0][2:0]  filter_slot_macro;
  logic [SLOTS-1:0][127:0] coef_slot_data;
  logic                   filter_hist_rd_en;
  logic [7:0]             filter_hist_rd_addr;
  logic                   filter_gram_rd_en;
  logic [6:0]             filter_gram_rd_addr;
  logic                   filter_gram_wr_en;
  logic [6:0]             filter_gram_wr_addr;
  logic [63:0]            filter_gram_wr_data;
  logic                   filter_err_rd_en;
  logic                   filter_err_wr_en;
  logic [7:0]             filter_err_addr;
  logic [31:0]            filter_err_wr_data;
  logic                   filter_err_grant;
  logic                   err_buffer;
  logic [63:0]            hist_rd_data;
  logic [63:0]            gram_rd_data;
  logic [31:0]            err_rd_data;

  aec_filter_lane #(
    .LANES (LANES)
  ) u_filter (
    .clk             (filter_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (filter_start),
    .frame           (frame),
    .mu_shift        (frame_mu_shift),
    .keep            (frame_keep),
    .err_buffer      (err_buffer),
    .done            (filter_done),
    .coef_rd_en      (filter_coef_rd_en),
    .coef_rd_addr    (filter_coef_rd_addr),
    .coef_slot_macro (filter_slot_macro),
    .coef_slot_data  (coef_slot_data),
    .hist_rd_en      (filter_hist_rd_en),
    .hist_rd_addr    (filter_hist_rd_addr),
    .hist_rd_data    (hist_rd_data),
    .gram_rd_en      (filter_gram_rd_en),
    .gram_rd_addr    (filter_gram_rd_addr),
    .gram_wr_en      (filter_gram_wr_en),
    .gram_wr_addr    (filter_gram_wr_addr),
    .gram_wr_data    (filter_gram_wr_data),
    .gram_rd_data    (gram_rd_data),
    .err_rd_en       (filter_err_rd_en),
    .err_wr_en       (filter_err_wr_en),
    .err_addr        (filter_err_addr),
    .err_wr_data     (filter_err_wr_data),
    .err_grant       (filter_err_grant),
    .err_rd_data     (err_rd_data)
  );

  // SOLVER
  logic         load_gram_rd_en;
  logic [6:0]   load_gram_rd_addr;
  logic         load_err_rd_en;
  logic [7:0]   load_err_rd_addr;
  logic         load_err_grant;
  logic         gram_valid;
  logic [3:0]   gram_entry;
  logic [63:0]  gram_data;
  logic         eps_valid;
  logic [1:0]   eps_context;
  logic [1:0]   eps_index;
  logic [31:0]  eps_data;
  logic         solver_start;
  logic [639:0] g;

  aec_solve_load u_load (
    .clk          (load_clk),
    .rst_n        (rst_n),
    .start        (load_start),
    .band         (group_band),
    .half         (group_half),
    .frame_parity (frame[0]),
    .done         (load_done),
    .gram_rd_en   (load_gram_rd_en),
    .gram_rd_addr (load_gram_rd_addr),
    .gram_rd_data (gram_rd_data),
    .err_rd_en    (load_err_rd_en),
    .err_rd_addr  (load_err_rd_addr),
    .err_grant    (load_err_grant),
    .err_rd_data  (err_rd_data),
    .gram_valid   (gram_valid),
    .gram_entry   (gram_entry),
    .gram_data    (gram_data),
    .eps_valid    (eps_valid),
    .eps_context  (eps_context),
    .eps_index    (eps_index),
    .eps_data     (eps_data),
    .solver_start (solver_start),
    .scan_en      (scan_en)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  aec_dcd_solver u_solver (
    .clk         (solver_clk),
    .rst_n       (rst_n),
    .gram_valid  (gram_valid),
    .gram_entry  (gram_entry),
    .gram_data   (gram_data),
    .delta_q     (delta_q),
    .eps_valid   (eps_valid),
    .eps_context (eps_context),
    .eps_index   (eps_index),
    .eps_data    (eps_data),
    .start       (solver_start),
    .busy        (),
    .done        (solver_done),
    .g           (g),
    .release_g   (release_g),
    .scan_en     (scan_en)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // UPDATE LANE
  logic [5:0]   update_coef_rd_en;
  logic [7:0]   update_coef_rd_addr;
  logic [2:0]   update_slot_macro;
  logic [5:0]   update_coef_wr_en;
  logic [7:0]   update_coef_wr_addr;
  logic [127:0] update_coef_wr_data;
  logic         update_hist_rd_en;
  logic [7:0]   update_hist_rd_addr;

  aec_update_lane #(
    .LANES (LANES)
  ) u_update (
    .clk             (update_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (update_start),
    .band            (group_band),
    .half            (group_half),
    .frame           (frame),
    .mu_shift        (frame_mu_shift),
    .adapt           (frame_adapt),
    .g               (g),
    .done            (update_done),
    .coef_rd_en      (update_coef_rd_en),
    .coef_rd_addr    (update_coef_rd_addr),
    .coef_slot_macro (update_slot_macro),
    .coef_slot_data  (coef_slot_data[0]),
    .coef_wr_en      (update_coef_wr_en),
    .coef_wr_addr    (update_coef_wr_addr),
    .coef_wr_data    (update_coef_wr_data),
    .hist_rd_en      (update_hist_rd_en),
    .hist_rd_addr    (update_hist_rd_addr),
    .hist_rd_data    (hist_rd_data)
  );

  // RESULT BUFFER
  logic       result_err_rd_en;
  logic [7:0] result_err_rd_addr;
  logic       result_err_grant;
  logic       result_active;

  assign result_enable = request | drop | kept_done | result_active;

  aec_result_out u_result (
    .clk          (result_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .req          (request),
    .drop         (drop),
    .kept_done    (kept_done),
    .write_buffer (err_buffer),
    .err_rd_en    (result_err_rd_en),
    .err_rd_addr  (result_err_rd_addr),
    .err_grant    (result_err_grant),
    .err_rd_data  (err_rd_data),
    .res_avail    (res_avail),
    .res_valid    (res_valid),
    .res_last     (res_last),
    .res_data     (res_data),
    .active       (result_active)
  );

  // MEMORY BIST
  logic         bist_active;
  logic [8:0]   bist_en;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic         bist_bit;
  logic [127:0] coef_rd_data [6];

  aec_mbist u_mbist (
    .clk          (mbist_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .run_start    (mbist_start),
    .run_abort    (mbist_abort),
    .run_select   (select),
    .busy         (mbist_busy),
    .run_end      (mbist_run_end),
    .fail         (bist_fail),
    .mem_active   (bist_active),
    .mem_en       (bist_en),
    .mem_we       (bist_we),
    .mem_addr     (bist_addr),
    .mem_bit      (bist_bit),
    .coef_rd_data (coef_rd_data),
    .hist_rd_data (hist_rd_data),
    .gram_rd_data (gram_rd_data),
    .err_rd_data  (err_rd_data)
  );

  // COEFFICIENT SRAMS
  // The lanes never run together, so each macro takes the requests of whichever is active.
  logic [5:0]      coef_rd_en;
  logic [5:0][7:0] coef_rd_addr;
  logic [SLOTS-1:0][2:0] slot_macro;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      coef_rd_en[i] = filter_coef_rd_en[i] | update_coef_rd_en[i];
      coef_rd_addr[i] = filter_coef_rd_en[i] ? filter_coef_rd_addr[i] : update_coef_rd_addr;
    end
  end

  // Read data of each slot comes from the macro that the slot read in the previous cycle
  always_ff @(posedge core_clk) begin
    slot_macro[0] <= filter_enable ? filter_slot_macro[0] : update_slot_macro;
    for (int s = 1; s < SLOTS; s++)
      slot_macro[s] <= filter_slot_macro[s];
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      case (slot_macro[s])
        3'd0: coef_slot_data[s] = coef_rd_data[0];
        3'd1: coef_slot_data[s] = coef_rd_data[1];
        3'd2: coef_slot_data[s] = coef_rd_data[2];
        3'd3: coef_slot_data[s] = coef_rd_data[3];
        3'd4: coef_slot_data[s] = coef_rd_data[4];
        default: coef_slot_data[s] = coef_rd_data[5];
      endcase
    end
  end

  aec_sram_coef u_coef0 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .rd_en       (coef_rd_en[0]),
    .rd_addr     (coef_rd_addr[0]),
    .wr_en       (update_coef_wr_en[0]),
    .wr_addr     (update_coef_wr_addr),
    .wr_data     (update_coef_wr_data),
    .rd_data     (coef_rd_data[0]),
    .bist_active (bist_active),
    .bist_en     (bist_en[0]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_bit    (bist_bit)
  );

  aec_sram_coef u_coef1 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .rd_en       (coef_rd_en[1]),
    .rd_addr     (coef_rd_addr[1]),
    .wr_en       (update_coef_wr_en[1]),
    .wr_addr     (update_coef_wr_addr),
    .wr_data     (update_coef_wr_data),
    .rd_data     (coef_rd_data[1]),
    .bist_active (bist_active),
    .bist_en     (bist_en[1]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_bit    (bist_bit)
  );

  aec_sram_coef u_coef2 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .rd_en       (coef_rd_en[2]),
    .rd_addr     (coef_rd_addr[2]),
    .wr_en       (update_coef_wr_en[2]),
    .wr_addr     (update_coef_wr_addr),
    .wr_data     (update_coef_wr_data),
    .rd_data     (coef_rd_data[2]),
    .bist_active (bist_active),
    .bist_en     (bist_en[2]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_bit    (bist_bit)
  );

  aec_sram_coef u_coef3 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .rd_en       (coef_rd_en[3]),
    .rd_addr     (coef_rd_addr[3]),
    .wr_en       (update_coef_wr_en[3]),
    .wr_addr     (update_coef_wr_addr),
    .wr_data     (update_coef_wr_data),
    .rd_data     (coef_rd_data[3]),
    .bist_active (bist_active),
    .bist_en     (bist_en[3]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_bit    (bist_bit)
  );

  aec_sram_coef u_coef4 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .rd_en       (coef_rd_en[4]),
    .rd_addr     (coef_rd_addr[4]),
    .wr_en       (update_coef_wr_en[4]),
    .wr_addr     (update_coef_wr_addr),
    .wr_data     (update_coef_wr_data),
    .rd_data     (coef_rd_data[4]),
    .bist_active (bist_active),
    .bist_en     (bist_en[4]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_bit    (bist_bit)
  );

  aec_sram_coef u_coef5 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .rd_en       (coef_rd_en[5]),
    .rd_addr     (coef_rd_addr[5]),
    .wr_en       (update_coef_wr_en[5]),
    .wr_addr     (update_coef_wr_addr),
    .wr_data     (update_coef_wr_data),
    .rd_data     (coef_rd_data[5]),
    .bist_active (bist_active),
    .bist_en     (bist_en[5]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_bit    (bist_bit)
  );

  // HISTORY SRAM
  // Reads win; a reference pair waits for the next free cycle.
  logic       hist_rd_en;
  logic [7:0] hist_rd_addr;

  assign hist_rd_en = filter_hist_rd_en | update_hist_rd_en;
  assign hist_rd_addr = filter_hist_rd_en ? filter_hist_rd_addr : update_hist_rd_addr;
  assign cap_hist_grant = cap_hist_wr_en & ~hist_rd_en;

  aec_sram_hist u_hist (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .rd_en       (hist_rd_en),
    .rd_addr     (hist_rd_addr),
    .wr_en       (cap_hist_grant),
    .wr_addr     (cap_hist_wr_addr),
    .wr_data     (cap_hist_wr_data),
    .rd_data     (hist_rd_data),
    .bist_active (bist_active),
    .bist_en     (bist_en[6]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_bit    (bist_bit)
  );

  logic hist_read_before;

  always_ff @(posedge core_clk) begin
    hist_read_before <= hist_rd_en;
  end

  // A waiting reference pair gets the port within two cycles only if reads are never back to back.
  // The logic is unknown, or random in a two-state run, until its reset first acts, so the check
  // waits for that reset to end.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always @(posedge core_clk)
    if (rst_n !== 1'b1)
      reset_seen <= 1'b1;

  hist_reads_spaced: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(hist_rd_en && hist_read_before));
`endif

  // GRAM SRAM
  logic       gram_rd_en;
  logic [6:0] gram_rd_addr;

  assign gram_rd_en = filter_gram_rd_en | load_gram_rd_en;
  assign gram_rd_addr = filter_gram_rd_en ? filter_gram_rd_addr : load_gram_rd_addr;

  aec_sram_gram u_gram (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .rd_en       (gram_rd_en),
    .rd_addr     (gram_rd_addr),
    .wr_en       (filter_gram_wr_en),
    .wr_addr     (filter_gram_wr_addr),
    .wr_data     (filter_gram_wr_data),
    .rd_data     (gram_rd_data),
    .bist_active (bist_active),
    .bist_en     (bist_en[7]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr[6:0]),
    .bist_bit    (bist_bit)
  );

  // ERROR SRAM
  // Capture never waits, the result buffer comes next, then the filter lane and the loader.
  logic        err_rd_en;
  logic [7:0]  err_rd_addr;
  logic        err_wr_en;
  logic [7:0]  err_wr_addr;
  logic [31:0] err_wr_data;
  logic        filter_err_request;

  assign filter_err_request = filter_err_rd_en | filter_err_wr_en;
  assign result_err_grant = result_err_rd_en & ~cap_err_wr_en;
  assign filter_err_grant = filter_err_request & ~cap_err_wr_en & ~result_err_rd_en;
  assign load_err_grant = load_err_rd_en & ~cap_err_wr_en & ~result_err_rd_en & ~filter_err_request;

  assign err_rd_en = result_err_grant | (filter_err_grant & filter_err_rd_en) | load_err_grant;
  assign err_rd_addr = result_err_rd_en ? result_err_rd_addr
                     : (filter_err_rd_en ? filter_err_addr : load_err_rd_addr);
  assign err_wr_en = cap_err_wr_en | (filter_err_grant & filter_err_wr_en);
  assign err_wr_addr = cap_err_wr_en ? cap_err_wr_addr : filter_err_addr;
  assign err_wr_data = cap_err_wr_en ? cap_err_wr_data : filter_err_wr_data;

  aec_sram_err u_err (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .rd_en       (err_rd_en),
    .rd_addr     (err_rd_addr),
    .wr_en       (err_wr_en),
    .wr_addr     (err_wr_addr),
    .wr_data     (err_wr_data),
    .rd_data     (err_rd_data),
    .bist_active (bist_active),
    .bist_en     (bist_en[8]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_bit    (bist_bit)
  );

endmodule
