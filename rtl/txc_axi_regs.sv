// ------------------------------------------------------------------
// txc_axi_regs.sv
// AXI4-Lite slave and register file
// ------------------------------------------------------------------

module txc_axi_regs (
  input  logic              clk,
  input  logic              axi_rst_n,

  // AXI4-Lite, address bits [1:0] ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]        s_axi_awaddr,
  input  logic              s_axi_awvalid,
  output logic              s_axi_awready,
  input  logic [31:0]       s_axi_wdata,
  input  logic [3:0]        s_axi_wstrb,
  input  logic              s_axi_wvalid,
  output logic              s_axi_wready,
  output logic [1:0]        s_axi_bresp,
  output logic              s_axi_bvalid,
  input  logic              s_axi_bready,
  input  logic [7:0]        s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              s_axi_arvalid,
  output logic              s_axi_arready,
  output logic [31:0]       s_axi_rdata,
  output logic [1:0]        s_axi_rresp,
  output logic              s_axi_rvalid,
  input  logic              s_axi_rready,

  // configuration
  output logic              key_enable,
  output logic [1:0]        shadow_dx,
  output logic [1:0]        shadow_dy,
  output logic [9:0]        active_lines,
  output logic [8:0]        h_offset,
  output logic [8:0]        v_offset,
  output logic [31:0]       style_color [16],

  // status from the core
  input  logic              core_ready,
  input  logic              synced,
  input  logic              running,
  input  logic              underrun_flag,
  input  logic              late_flag,
  input  logic              line_complete,
  input  logic [11:0]       line_cycles,
  input  logic [15:0]       field_count
);

  localparam logic [31:0] BLOCK_ID = 32'h5458_4301;

  localparam logic [5:0] ADDRESS_ID              = 6'h00;
  localparam logic [5:0] ADDRESS_CONTROL         = 6'h01;
  localparam logic [5:0] ADDRESS_ACTIVE_LINES    = 6'h02;
  localparam logic [5:0] ADDRESS_H_OFFSET        = 6'h03;
  localparam logic [5:0] ADDRESS_V_OFFSET        = 6'h04;
  localparam logic [5:0] ADDRESS_STATUS          = 6'h06;
  localparam logic [5:0] ADDRESS_LINE_CYCLES     = 6'h07;
  localparam logic [5:0] ADDRESS_LINE_CYCLES_MAX = 6'h08;
  localparam logic [5:0] ADDRESS_FIELD_COUNT     = 6'h09;

  // ------------------------------------------------------------------
  // Write channel
  // ------------------------------------------------------------------

  logic        port_ready;
  logic        address_held;
  logic        data_held;
  logic [5:0]  held_address;
  logic [31:0] held_data;
  logic [3:0]  held_strobe;

  logic        address_arrives;
  logic        data_arrives;
  logic        write;
  logic [5:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;

  assign s_axi_awready = port_ready && !s_axi_bvalid && !address_held;
  assign s_axi_wready  = port_ready && !s_axi_bvalid && !data_held;
  assign s_axi_bresp   = 2'b00;

  assign address_arrives = s_axi_awvalid && s_axi_awready;
  assign data_arrives    = s_axi_wvalid && s_axi_wready;
  assign write           = (address_arrives || address_held) && (data_arrives || data_held);
  assign write_address   = address_held ? held_address : s_axi_awaddr[7:2];
  assign write_data      = data_held ? held_data : s_axi_wdata;
  assign write_strobe    = data_held ? held_strobe : s_axi_wstrb;

  // A channel that arrives alone waits here for the other one.
  always_ff @(posedge clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      port_ready   <= 1'b0;
      address_held <= 1'b0;
      data_held    <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      port_ready <= 1'b1;
      if (write) begin
        address_held <= 1'b0;
        data_held    <= 1'b0;
        s_axi_bvalid <= 1'b1;
      end else begin
        if (address_arrives) begin
          address_held <= 1'b1;
        end
        if (data_arrives) begin
          data_held <= 1'b1;
        end
        if (s_axi_bready) begin
          s_axi_bvalid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (address_arrives) begin
      held_address <= s_axi_awaddr[7:2];
    end
    if (data_arrives) begin
      held_data   <= s_axi_wdata;
      held_strobe <= s_axi_wstrb;
    end
  end

  // ------------------------------------------------------------------
  // Configuration registers
  // ------------------------------------------------------------------

  logic write_control;
  logic write_active_lines;
  logic write_h_offset;
  logic write_v_offset;
  logic write_status;
  logic write_line_cycles_max;
  logic write_style;

  assign write_control         = write && (write_address == ADDRESS_CONTROL);
  assign write_active_lines    = write && (write_address == ADDRESS_ACTIVE_LINES);
  assign write_h_offset        = write && (write_address == ADDRESS_H_OFFSET);
  assign write_v_offset        = write && (write_address == ADDRESS_V_OFFSET);
  assign write_status          = write && (write_address == ADDRESS_STATUS);
  assign write_line_cycles_max = write && (write_address == ADDRESS_LINE_CYCLES_MAX);
  assign write_style           = write && (write_address[5:4] == 2'b01);

  always_ff @(posedge clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      key_enable   <= 1'b0;
      shadow_dx    <= '0;
      shadow_dy    <= '0;
      active_lines <= 10'd540;
      h_offset     <= '0;
      v_offset     <= '0;
    end else begin
      if (write_control && write_strobe[0]) begin
        key_enable <= write_data[0];
        shadow_dx  <= write_data[5:4];
      end
      if (write_control && write_strobe[1]) begin
        shadow_dy <= write_data[9:8];
      end
      if (write_active_lines && write_strobe[0]) begin
        active_lines[7:0] <= write_data[7:0];
      end
      if (write_active_lines && write_strobe[1]) begin
        active_lines[9:8] <= write_data[9:8];
      end
      if (write_h_offset && write_strobe[0]) begin
        h_offset[7:0] <= write_data[7:0];
      end
      if (write_h_offset && write_strobe[1]) begin
        h_offset[8] <= write_data[8];
      end
      if (write_v_offset && write_strobe[0]) begin
        v_offset[7:0] <= write_data[7:0];
      end
      if (write_v_offset && write_strobe[1]) begin
        v_offset[8] <= write_data[8];
      end
    end
  end

  // style colors, register 4 s + l
  always_ff @(posedge clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      for (int index = 0; index < 16; index++) begin
        style_color[index] <= '0;
      end
    end else begin
      for (int index = 0; index < 16; index++) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (write_style && (write_address[3:0] == 4'(index)) && write_strobe[lane]) begin
            style_color[index][8*lane +: 8] <= write_data[8*lane +: 8];
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Status
  // ------------------------------------------------------------------

  // The sticky bits and the largest line count also clear while the core
  // is in reset, as the core's own status does.
  logic        underrun_sticky;
  logic        late_sticky;
  logic [11:0] line_cycles_max;
  logic        clear_underrun;
  logic        clear_late;

  assign clear_underrun = write_status && write_strobe[0] && write_data[0];
  assign clear_late     = write_status && write_strobe[0] && write_data[1];

  always_ff @(posedge clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      underrun_sticky <= 1'b0;
      late_sticky     <= 1'b0;
      line_cycles_max <= '0;
    end else if (!core_ready) begin
      underrun_sticky <= 1'b0;
      late_sticky     <= 1'b0;
      line_cycles_max <= '0;
    end else begin
      underrun_sticky <= underrun_flag || (underrun_sticky && !clear_underrun);
      late_sticky     <= late_flag || (late_sticky && !clear_late);
      if (write_line_cycles_max) begin
        line_cycles_max <= line_complete ? line_cycles : 12'd0;
      end else if (line_complete && (line_cycles > line_cycles_max)) begin
        line_cycles_max <= line_cycles;
      end
    end
  end

  // ------------------------------------------------------------------
  // Read channel
  // ------------------------------------------------------------------

  // The accepted read address is registered beside the AXI pins, and the
  // register is read one edge later, so the path to the style table at the
  // east end of the block and back starts and ends at a register.
  logic        read_accept;
  logic        read_pending;
  logic [5:0]  read_address;
  logic        read_style;
  logic [3:0]  read_style_index;
  logic [31:0] read_value;

  assign read_accept      = s_axi_arvalid && s_axi_arready;
  assign read_style       = (read_address[5:4] == 2'b01);
  assign read_style_index = read_address[3:0];
  assign s_axi_arready = port_ready && !s_axi_rvalid && !read_pending;
  assign s_axi_rresp   = 2'b00;

  always_ff @(posedge clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      read_pending <= 1'b0;
      read_address <= '0;
    end else begin
      read_pending <= read_accept;
      if (read_accept) begin
        read_address <= s_axi_araddr[7:2];
      end
    end
  end

  always_comb begin
    read_value = 32'd0;
    if (read_style) begin
      read_value = style_color[read_style_index];
    end else begin
      case (read_address)
        ADDRESS_ID:              read_value = BLOCK_ID;
        ADDRESS_CONTROL:         read_value = {22'd0, shadow_dy, 2'd0, shadow_dx, 3'd0, key_enable};
        ADDRESS_ACTIVE_LINES:    read_value = {22'd0, active_lines};
        ADDRESS_H_OFFSET:        read_value = {23'd0, h_offset};
        ADDRESS_V_OFFSET:        read_value = {23'd0, v_offset};
        ADDRESS_STATUS:          read_value = {22'd0, running, synced, 6'd0, late_sticky, underrun_sticky};
        ADDRESS_LINE_CYCLES:     read_value = {20'd0, line_cycles};
        ADDRESS_LINE_CYCLES_MAX: read_value = {20'd0, line_cycles_max};
        ADDRESS_FIELD_COUNT:     read_value = {16'd0, field_count};
        default:                 read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rdata  <= '0;
    end else if (read_pending) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rdata  <= read_value;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

endmodule
