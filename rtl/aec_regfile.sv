// Register file behind the request/acknowledge port, in the cfg_clk domain.
module aec_regfile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic [50:0] config_data,  // {step, delta, mu_shift, decorr, adapt}
  input  logic [6:0]  status_core,  // core_clk domain
  output logic        clear_valid,
  output logic [6:0]  clear_bits,
  input  logic        clear_ready
);

  localparam logic [5:0] ADDRESS_ID = 6'h00;
  localparam logic [5:0] ADDRESS_CTRL = 6'h01;
  localparam logic [5:0] ADDRESS_MU = 6'h02;
  localparam logic [5:0] ADDRESS_DELTA = 6'h03;
  localparam logic [5:0] ADDRESS_DECORR_STEP = 6'h04;
  localparam logic [5:0] ADDRESS_STATUS = 6'h05;

  localparam logic [31:0] ID_VALUE = 32'h4145_4301;

  logic        acknowledge;
  logic [31:0] read_data;
  logic        complete;
  logic        write;
  logic [5:0]  word_address;
  logic [31:0] read_value;

  logic        adapt;
  logic        decorr;
  logic [3:0]  mu_shift;
  logic [28:0] delta;
  logic [15:0] decorr_step;
  logic [3:0]  mu_written;

  logic [6:0]  status_seen;
  logic [6:0]  clear_pending;
  logic [6:0]  clearing;
  logic        clear_busy;
  logic        clear_busy_last;
  logic        clear_accept;
  logic [6:0]  status_mask;

  // PORT
  assign word_address = reg_addr[7:2];
  assign complete = reg_req && acknowledge;
  assign write = complete && reg_we;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      read_data <= '0;
    end else begin
      acknowledge <= reg_req && !acknowledge;
      if (reg_req && !acknowledge && !reg_we)
        read_data <= read_value;
      else
        read_data <= '0;
    end
  end

  // The outputs are gated with the synchronized reset, which asserts without
  // a clock, to keep the port quiet from the moment cfg_rst_n falls
  assign reg_ack = acknowledge && rst_n;
  assign reg_rdata = read_data & {32{rst_n}};

  // CONFIGURATION REGISTERS
  always_comb begin
    if (reg_wdata[3:0] == 4'd0)
      mu_written = 4'd1;
    else if (reg_wdata[3:0] > 4'd8)
      mu_written = 4'd8;
    else
      mu_written = reg_wdata[3:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adapt <= 1'b1;
      decorr <= 1'b1;
      mu_shift <= 4'd1;
      delta <= 29'h0008_0000;
      decorr_step <= 16'h0040;
    end else if (write) begin
      case (word_address)
        ADDRESS_CTRL: begin
          adapt <= reg_wdata[0];
          decorr <= reg_wdata[1];
        end
        ADDRESS_MU: mu_shift <= mu_written;
        ADDRESS_DELTA: delta <= reg_wdata[28:0];
        ADDRESS_DECORR_STEP: decorr_step <= reg_wdata[15:0];
        default: ;
      endcase
    end
  end

  assign config_data = {decorr_step, delta, mu_shift, decorr, adapt};

  // STATUS
  aec_sync #(.WIDTH(7)) u_status_sync (
    .clk (clk),
    .d   (status_core),
    .q   (status_seen)
  );

  // Bits with a clear on its way to the core read 0. The mask is held one
  // cycle past the acknowledge because the status synchronizer can resolve a
  // cycle later than the acknowledge synchronizer. A reset clears every bit.
  assign clear_valid = (clear_pending != '0);
  assign clear_bits = clear_pending;
  assign clear_accept = clear_valid && clear_ready;
  assign clear_busy = !clear_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= 7'h7f;
      clearing <= '0;
      clear_busy_last <= 1'b0;
    end else begin
      clear_busy_last <= clear_busy;
      if (write && word_address == ADDRESS_STATUS)
        clear_pending <= (clear_accept ? 7'h00 : clear_pending) | reg_wdata[6:0];
      else if (clear_accept)
        clear_pending <= '0;
      if (clear_accept)
        clearing <= clear_pending | (clear_busy_last ? clearing : 7'h00);
      else if (!clear_busy && !clear_busy_last)
        clearing <= '0;
    end
  end

  assign status_mask = clear_pending | clearing;

  // READ MULTIPLEXER
  always_comb begin
    case (word_address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_CTRL: read_value = {30'd0, decorr, adapt};
      ADDRESS_MU: read_value = {28'd0, mu_shift};
      ADDRESS_DELTA: read_value = {3'd0, delta};
      ADDRESS_DECORR_STEP: read_value = {16'd0, decorr_step};
      ADDRESS_STATUS: read_value = {25'd0, status_seen & ~status_mask};
      default: read_value = '0;
    endcase
  end

endmodule
