#!/usr/bin/env python3
# ------------------------------------------------------------------
# reset_xcheck.py
# Four-state check of the control outputs after each reset
# ------------------------------------------------------------------

import argparse
import os
import re

import netlist_sim
from netlist_sim import SimulationError

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--cells", required=True)
parser.add_argument("--srams", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--top", default="txc")
arguments = parser.parse_args()


def fail(message):
    netlist_sim.fail("reset_xcheck", message)


# ------------------------------------------------------------------
# Clocks, resets and outputs
# ------------------------------------------------------------------

core_period = 12.121
pixel_period = 13.468
axi_period = 2 * core_period

# Minimum length of each reset and the slowest clock that it reaches
resets = {
    "rst_core_n": (80.0, pixel_period),
    "rst_axi_n":  (150.0, axi_period),
    "rst_pix_n":  (80.0, pixel_period),
}

phases = [
    ("together", ["rst_core_n", "rst_axi_n", "rst_pix_n"]),
    ("core", ["rst_core_n"]),
    ("axi", ["rst_axi_n"]),
    ("pixel", ["rst_pix_n"]),
    ("together again", ["rst_core_n", "rst_axi_n", "rst_pix_n"]),
]

# Outputs that a neighbour acts on in every cycle. s_axi_rdata counts only
# while s_axi_rvalid is high, through the register reads below.
control_outputs = ["ld_ready", "s_axi_awready", "s_axi_wready", "s_axi_bresp", "s_axi_bvalid", "s_axi_arready",
                   "s_axi_rresp", "s_axi_rvalid", "mix_key", "mix_fill", "scan_out"]
status_reads = {"ID": 0x00, "STATUS": 0x18, "LINE_CYCLES": 0x1C, "LINE_CYCLES_MAX": 0x20, "FIELD_COUNT": 0x24}

# ------------------------------------------------------------------
# Netlist ports
# ------------------------------------------------------------------

os.makedirs(arguments.work, exist_ok=True)
try:
    text, ports = netlist_sim.read_ports(arguments.netlist, arguments.top)
except SimulationError as error:
    fail(error)
buses = netlist_sim.buses(ports)
missing = [name for name in control_outputs + list(resets) if name not in buses]
if missing:
    fail(f"{arguments.netlist} lacks {missing}")

# ------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------

# Functional mode with idle interfaces, every response taken at once
driven = {"s_axi_bready": 1, "s_axi_rready": 1, **{name: 1 for name in resets}}
initial = "\n".join(f"    {base} = {driven.get(base, 0)};" for base, (direction, _) in buses.items()
                    if direction == "input" and base not in ("clk_core", "clk_axi", "clk_pix"))

checks = "\n".join(f"""      if (^{name} === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 10) $display("UNKNOWN %0.3f ns {name} %b", $realtime, {name});
      end""" for name in control_outputs)

sequence = []
for index, (name, members) in enumerate(phases):
    release = max(resets[member][0] for member in members)
    settle = max(3 * resets[member][1] for member in members)
    assert_lines = "\n".join(f"    {member} = 0;" for member in members)
    release_lines = "\n".join(f"      #({resets[member][0]}) {member} = 1;" for member in members)
    reads = "\n".join(f"    axi_read({address}, \"{register}\");" for register, address in status_reads.items())
    sequence.append(f"""    // {name}: {", ".join(members)}
    #({7.3 * (index + 1)});
    phase = {index};
{assert_lines}
    fork
{release_lines}
    join
    #({settle});
    checking = 1;
    #(1000);
{reads}
    #(500);
    $display("PHASE {index} {name.replace(' ', '_')} samples %0d unknown %0d reads %0d bad_reads %0d",
             samples, unknown, reads, bad_reads);
    samples = 0;
    unknown = 0;
    reads = 0;
    bad_reads = 0;
""")

bench = f"""// ------------------------------------------------------------------
// reset_xcheck_tb.v
// Control outputs of the {arguments.top} netlist after each reset
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_xcheck_tb;

{netlist_sim.declarations(ports)}

  integer phase;
  integer samples;
  integer unknown;
  integer reads;
  integer bad_reads;
  integer tries;
  reg     checking;

  {arguments.top} dut (
{netlist_sim.connections(ports)}
  );

  // clk_axi divided from clk_core with rising edges aligned, clk_pix apart
  initial begin
    clk_core = 0;
    forever #({core_period / 2}) clk_core = ~clk_core;
  end

  initial clk_axi = 0;
  always @(posedge clk_core) clk_axi <= ~clk_axi;

  initial begin
    clk_pix = 0;
    #3.1;
    forever #({pixel_period / 2}) clk_pix = ~clk_pix;
  end

  // Control outputs sampled in the middle of every core and pixel cycle
  always @(negedge clk_core or negedge clk_pix) begin
    if (checking) begin
      samples = samples + 1;
{checks}
    end
  end

  task axi_read(input [7:0] address, input [127:0] register);
    begin
      @(negedge clk_axi);
      s_axi_araddr  = address;
      s_axi_arvalid = 1;
      tries = 0;
      @(posedge clk_axi);
      while (s_axi_arready !== 1'b1 && tries < 8) begin
        @(posedge clk_axi);
        tries = tries + 1;
      end
      @(negedge clk_axi);
      s_axi_arvalid = 0;
      tries = 0;
      while (s_axi_rvalid !== 1'b1 && tries < 8) begin
        @(posedge clk_axi);
        tries = tries + 1;
      end
      reads = reads + 1;
      if (s_axi_rvalid !== 1'b1 || ^s_axi_rdata === 1'bx) begin
        bad_reads = bad_reads + 1;
        $display("BAD_READ %0.3f ns %0s rvalid %b rdata %h", $realtime, register, s_axi_rvalid, s_axi_rdata);
      end else
        $display("READ %0.3f ns %0s %h", $realtime, register, s_axi_rdata);
      @(posedge clk_axi);
    end
  endtask

  initial begin
{initial}
    checking  = 0;
    samples   = 0;
    unknown   = 0;
    reads     = 0;
    bad_reads = 0;

{chr(10).join(sequence)}
    $display("DONE");
    $finish;
  end

endmodule
"""

# ------------------------------------------------------------------
# Run and verdict
# ------------------------------------------------------------------

try:
    output = netlist_sim.build_and_run(bench, "reset_xcheck_tb", arguments.netlist, arguments.cells, arguments.srams,
                                       text, arguments.work)
except SimulationError as error:
    fail(error)

results = re.findall(r"^PHASE (\d+) (\S+) samples (\d+) unknown (\d+) reads (\d+) bad_reads (\d+)", output, re.M)
if len(results) != len(phases) or "DONE" not in output:
    fail("the simulation did not finish every phase")
faults = [f"{name}: {unknown} unknown samples, {bad} bad reads"
          for _, name, samples, unknown, reads, bad in results
          if int(unknown) or int(bad) or not int(samples) or int(reads) != len(status_reads)]
if faults:
    fail("; ".join(faults))
print(f"reset_xcheck: PASS {len(phases)} resets, {len(control_outputs)} control outputs known after each, "
      f"{len(status_reads)} status reads each, {arguments.netlist}")
