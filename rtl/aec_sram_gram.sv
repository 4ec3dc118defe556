// Gram matrix SRAM wrapper around the 128x64 macro.
module aec_sram_gram (
  input  logic           clk,
  input  logic           rst_n,         // slice reset
  input  logic           scan_en,
  input  logic           rd_en,
  input  logic [6:0]     rd_addr,
  input  logic           wr_en,
  input  logic [6:0]     wr_addr,
  input  logic [63:0]    wr_data,
  output logic [63:0]    rd_data,
  input  logic           bist_active,   // BIST or clear owns the macro
  input  logic           bist_en,
  input  logic           bist_we,
  input  logic [6:0]     bist_addr,
  input  logic           bist_bit       // solid background, copied over the word
);

  logic           chip_enable;
  logic           write_enable;
  logic [6:0]     address;
  logic [63:0]    write_data;

  // Chip enable is held low in scan shift so that shifting never writes the array. Both enables
  // are held low in reset too, because the slice reset reaches the requesters a cycle later.
  assign chip_enable = (bist_active ? bist_en : (rd_en | wr_en)) & ~scan_en & rst_n;
  assign write_enable = (bist_active ? bist_we : wr_en) & rst_n;
  assign address = bist_active ? bist_addr : (wr_en ? wr_addr : rd_addr);
  assign write_data = bist_active ? {64{bist_bit}} : wr_data;

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (rd_data)
  );

  // A single-port macro takes one access a cycle, so a read and a write must never meet.
  // The requesters are unknown, or random in a two-state run, until the slice reset first
  // reaches them, so the check waits for that reset to end and from then on also fails on an
  // unknown enable.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always @(posedge clk)
    if (rst_n !== 1'b1)
      reset_seen <= 1'b1;

  read_write_exclusive: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(rd_en && wr_en));
`endif

endmodule
