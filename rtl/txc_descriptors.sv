// ------------------------------------------------------------------
// txc_descriptors.sv
// Descriptor list buffers and per-tile advance table
// ------------------------------------------------------------------

module txc_descriptors #(
  parameter int DESCRIPTOR_DEPTH = 96
) (
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       line_rst_n,

  // list write from the load stream
  input  logic       descriptor_valid,
  input  logic [4:0] descriptor_tile,
  input  logic [1:0] descriptor_style,
  input  logic       descriptor_eol,

  // list read by the walker
  input  logic       list_pop,
  output logic [4:0] head_tile,
  output logic [1:0] head_style,
  output logic       head_eol,
  output logic       list_empty,
  output logic       list_space_one,
  output logic       list_space_two,

  // advance table
  input  logic       advance_write_valid,
  input  logic [4:0] advance_write_tile,
  input  logic [8:0] advance_write_value,
  input  logic [4:0] advance_read_tile,
  output logic [8:0] advance_read_value
);

  localparam int CAPACITY      = 2 * DESCRIPTOR_DEPTH;
  localparam int POINTER_WIDTH = $clog2(CAPACITY);
  localparam int COUNT_WIDTH   = $clog2(CAPACITY + 1);

  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY   = POINTER_WIDTH'(CAPACITY - 1);
  localparam logic [COUNT_WIDTH-1:0]   FULL_COUNT   = COUNT_WIDTH'(CAPACITY);
  localparam logic [COUNT_WIDTH-1:0]   ALMOST_COUNT = COUNT_WIDTH'(CAPACITY - 1);
  localparam int                       GROUPS       = (CAPACITY + 15) / 16;

  // ------------------------------------------------------------------
  // Descriptor list
  // ------------------------------------------------------------------

  logic [7:0]               entries [CAPACITY];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] ahead_pointer;
  logic [POINTER_WIDTH-1:0] following_pointer;
  logic [GROUPS-1:0]        ahead_group;
  logic [15:0]              ahead_index;
  logic [COUNT_WIDTH-1:0]   count;
  logic [7:0]               written_entry;
  logic [7:0]               ahead_entry;
  logic [7:0]               head_entry;
  logic [7:0]               next_entry;

  assign written_entry = {descriptor_eol, descriptor_style, descriptor_tile};

  // entry storage
  always_ff @(posedge clk) begin
    if (descriptor_valid) begin
      entries[write_pointer] <= written_entry;
    end
  end

  // Pointers wrap at the end of the second buffer. The read side keeps
  // the pointer two entries past the head, and beside it the same
  // position as one-hot group and index selects, which drive the list
  // read without a wide fanout from the binary pointer.
  assign following_pointer = (ahead_pointer == LAST_ENTRY) ? '0 : ahead_pointer + 1'b1;

  always_ff @(posedge clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      write_pointer <= '0;
      ahead_pointer <= POINTER_WIDTH'(2);
      ahead_group   <= GROUPS'(1);
      ahead_index   <= 16'd4;
      count         <= '0;
    end else begin
      if (descriptor_valid) begin
        if (write_pointer == LAST_ENTRY) begin
          write_pointer <= '0;
        end else begin
          write_pointer <= write_pointer + 1'b1;
        end
      end

      if (list_pop) begin
        ahead_pointer <= following_pointer;
        ahead_group   <= GROUPS'(1) << following_pointer[POINTER_WIDTH-1:4];
        ahead_index   <= 16'd1 << following_pointer[3:0];
      end

      if (descriptor_valid && !list_pop) begin
        count <= count + 1'b1;
      end else if (list_pop && !descriptor_valid) begin
        count <= count - 1'b1;
      end
    end
  end

  // list read, an AND-OR of the selected entry
  logic [7:0][CAPACITY-1:0] ahead_bits;

  for (genvar entry = 0; entry < CAPACITY; entry++) begin : g_read
    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
      assign ahead_bits[bit_index][entry] = ahead_group[entry / 16] && ahead_index[entry % 16] && entries[entry][bit_index];
    end
  end

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_reduce
    assign ahead_entry[bit_index] = |ahead_bits[bit_index];
  end

  // The head and next entries are registered copies of the list at the
  // head and one past it. A write lands on the head when the list is
  // empty and on the next entry when it holds one.
  always_ff @(posedge clk) begin
    if (list_pop) begin
      head_entry <= (descriptor_valid && count == COUNT_WIDTH'(1)) ? written_entry : next_entry;
      next_entry <= (descriptor_valid && count == COUNT_WIDTH'(2)) ? written_entry : ahead_entry;
    end else begin
      if (descriptor_valid && count == '0) begin
        head_entry <= written_entry;
      end
      if (descriptor_valid && count == COUNT_WIDTH'(1)) begin
        next_entry <= written_entry;
      end
    end
  end

  assign head_tile      = head_entry[4:0];
  assign head_style     = head_entry[6:5];
  assign head_eol       = head_entry[7];
  assign list_empty     = (count == '0);
  assign list_space_one = (count != FULL_COUNT);
  assign list_space_two = (count != FULL_COUNT) && (count != ALMOST_COUNT);

  // ------------------------------------------------------------------
  // Advance table
  // ------------------------------------------------------------------

  logic [8:0] advances [32];
  logic [8:0] clamped_value;

  // every glyph is at least one pixel wide
  assign clamped_value = (advance_write_value[8:4] == 5'd0) ? 9'd16 : advance_write_value;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int tile = 0; tile < 32; tile++) begin
        advances[tile] <= 9'd16;
      end
    end else if (advance_write_valid) begin
      advances[advance_write_tile] <= clamped_value;
    end
  end

  assign advance_read_value = advances[advance_read_tile];

endmodule
