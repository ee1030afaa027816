// ------------------------------------------------------------------
// txc_tracking_register.sv
// TRACKING register write and read-back logic
// ------------------------------------------------------------------

// The logic that the tracking revision adds to u_axi, between the pins of
// the base database's registers and ports. The register itself and the
// read data registers stay outside as flops of the database.
module txc_tracking_register (
  // write channel
  input  logic       s_axi_awvalid,
  input  logic [5:0] s_axi_awaddr_word,
  input  logic       s_axi_wvalid,
  input  logic [3:0] s_axi_wdata_low,
  input  logic       s_axi_wstrb_low,
  input  logic       port_ready,
  input  logic       s_axi_bvalid,
  input  logic       address_held,
  input  logic       data_held,
  input  logic [5:0] held_address,
  input  logic [3:0] held_data_low,
  input  logic       held_strobe_low,

  // register
  input  logic [3:0] tracking,
  output logic [3:0] tracking_next,

  // read channel
  input  logic       read_pending,
  input  logic [5:0] read_address,
  input  logic [3:0] read_data_next,
  output logic [3:0] read_data_tracked
);

  localparam logic [5:0] ADDRESS_TRACKING = 6'h05;

  // write
  logic       address_arrives;
  logic       data_arrives;
  logic       write;
  logic [5:0] write_address;
  logic [3:0] write_data;
  logic       write_strobe;
  logic       write_tracking;

  assign address_arrives = s_axi_awvalid && port_ready && !s_axi_bvalid && !address_held;
  assign data_arrives    = s_axi_wvalid && port_ready && !s_axi_bvalid && !data_held;
  assign write           = (address_arrives || address_held) && (data_arrives || data_held);
  assign write_address   = address_held ? held_address : s_axi_awaddr_word;
  assign write_data      = data_held ? held_data_low : s_axi_wdata_low;
  assign write_strobe    = data_held ? held_strobe_low : s_axi_wstrb_low;
  assign write_tracking  = write && (write_address == ADDRESS_TRACKING) && write_strobe;
  assign tracking_next   = write_tracking ? write_data : tracking;

  // The base read data takes 0 at this address, so the register is ORed
  // into the next read data of the base database. The read data registers
  // load at the edge after acceptance, from the registered read address.
  logic read_tracking;

  assign read_tracking     = read_pending && (read_address == ADDRESS_TRACKING);
  assign read_data_tracked = read_data_next | ({4{read_tracking}} & tracking);

endmodule
