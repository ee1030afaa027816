// ------------------------------------------------------------------
// txc_glyph_bank.sv
// One glyph cache SRAM with read select and capture
// ------------------------------------------------------------------

module txc_glyph_bank (
  input  logic        clk,
  input  logic        advance,
  input  logic        scan_en,

  // write port
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,

  // read port
  input  logic        read_enable_current,
  input  logic        read_enable_next,
  input  logic        read_select,
  input  logic [4:0]  read_tile_current,
  input  logic [4:0]  read_tile_next,
  input  logic [3:0]  read_half,
  output logic [31:0] read_data
);

  logic        read_clk;
  logic        read_enable;
  logic [8:0]  read_address;
  logic [31:0] sram_data;

  // The macro latches addr1 and changes dout1 on every rising clk1, so the
  // read clock stops with the pipeline.
  txc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // last select of the walker step, placed beside the macro pins
  assign read_enable  = read_select ? read_enable_next : read_enable_current;
  assign read_address = {read_select ? read_tile_next : read_tile_current, read_half};

  /* verilator lint_off PINCONNECTEMPTY */
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clk),
    .csb0   (!write_enable),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (read_clk),
    .csb1   (!read_enable),
    .addr1  (read_address),
    .dout1  (sram_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // port collision check
  // A write at the edge that reads its address leaves the read word
  // undefined, and the load unit's write hold must prevent it. Synthesis
  // leaves the check out, since its front end rejects concurrent assertions.
`ifndef SYNTHESIS
  assert property (@(posedge clk)
      !(write_enable && (advance || scan_en) && read_enable && (write_address == read_address)))
    else $error("glyph bank write and read of address %0d at one edge", write_address);
`endif

  // read capture
  always_ff @(posedge read_clk) begin
    read_data <= sram_data;
  end

endmodule
