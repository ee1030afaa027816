// ------------------------------------------------------------------
// txc_line_bank.sv
// One line buffer macro with its advance clock gate
// ------------------------------------------------------------------

module txc_line_bank (
  input  logic       clk,
  input  logic       advance,
  input  logic       scan_en,

  // write port
  input  logic       write_enable,
  input  logic [9:0] write_address,
  input  logic [7:0] write_data,

  // read port
  input  logic       read_enable,
  input  logic [9:0] read_address,
  output logic [7:0] read_data
);

  logic       bank_clk;
  logic [7:0] write_port_unused;

  // Both macro clocks stop while the pipeline holds, because the macro
  // latches its addresses and changes its read data at every rising edge.
  txc_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_sram (
    .clk0   (bank_clk),
    .csb0   (~write_enable),
    .web0   (~write_enable),
    .wmask0 (1'b1),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (write_port_unused),
    .clk1   (bank_clk),
    .csb1   (~read_enable),
    .addr1  (read_address),
    .dout1  (read_data)
  );

endmodule
