// ------------------------------------------------------------------
// txc_output_fifo.sv
// Output word FIFO from core clock to pixel clock
// ------------------------------------------------------------------

module txc_output_fifo (
  // write side, clk_core
  input  logic        clk_core,
  input  logic        line_rst_n,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic        write_last,
  input  logic [23:0] write_data,
  output logic        advance,
  output logic        advance_next,
  output logic        line_done,

  // read side, clk_pix
  input  logic        clk_pix,
  input  logic        out_rst_n,
  input  logic        read,
  output logic        empty,
  output logic [23:0] read_data
);

  logic              write;
  logic [4:0]        write_pointer;
  logic [4:0]        write_pointer_next;
  logic [4:0]        write_gray;
  logic [4:0]        read_gray_core;
  logic [4:0]        read_pointer_core;
  logic [4:0]        fill_next;

  logic [4:0]        read_pointer;
  logic [4:0]        read_pointer_next;
  logic [4:0]        read_gray;
  logic [4:0]        write_gray_pixel;

  logic [15:0]       entry_clk;
  logic [15:0][23:0] memory;

  // ----------------------------------------------------------------
  // Write side
  // ----------------------------------------------------------------

  assign write              = write_valid && advance;
  assign write_pointer_next = write_pointer + 5'(write);
  assign line_done          = write && write_last;

  txc_sync #(.WIDTH(5)) u_read_sync (
    .clk   (clk_core),
    .rst_n (line_rst_n),
    .d     (read_gray),
    .q     (read_gray_core)
  );

  for (genvar position = 0; position < 5; position++) begin : g_gray
    assign read_pointer_core[position] = ^(read_gray_core >> position);
  end

  assign fill_next = write_pointer_next - read_pointer_core;

  // Advance stays high only while the fill after this edge is under 16,
  // so the write that the registered advance allows next cycle still fits.
  // The read pointer seen here lags, which only overstates the fill. The
  // next value leaves for the copies that each unit keeps of it.
  assign advance_next = fill_next < 5'd16;

  always_ff @(posedge clk_core or negedge line_rst_n) begin
    if (!line_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
      advance       <= 1'b1;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
      advance       <= advance_next;
    end
  end

  // ----------------------------------------------------------------
  // Storage, one clock gate per entry
  // ----------------------------------------------------------------

  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    txc_clock_gate u_entry_gate (
      .clk         (clk_core),
      .enable      (write && write_pointer[3:0] == 4'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [23:0] stored;

    always_ff @(posedge entry_clk[entry]) begin
      stored <= write_data;
    end

    assign memory[entry] = stored;
  end

  // ----------------------------------------------------------------
  // Read side
  // ----------------------------------------------------------------

  txc_sync #(.WIDTH(5)) u_write_sync (
    .clk   (clk_pix),
    .rst_n (out_rst_n),
    .d     (write_gray),
    .q     (write_gray_pixel)
  );

  assign empty             = read_gray == write_gray_pixel;
  assign read_data         = memory[read_pointer[3:0]];
  assign read_pointer_next = read_pointer + 5'(read && !empty);

  always_ff @(posedge clk_pix or negedge out_rst_n) begin
    if (!out_rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

endmodule
