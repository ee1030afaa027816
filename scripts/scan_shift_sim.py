#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_shift_sim.py
# Flushes a pattern through every scan chain of a netlist
# ------------------------------------------------------------------

import argparse
import os
import re

import netlist_sim
from netlist_sim import SimulationError

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--cells", required=True)
parser.add_argument("--srams", required=True)
parser.add_argument("--period", type=float, default=50.0)
parser.add_argument("--work", required=True)
parser.add_argument("--top", default="txc")
arguments = parser.parse_args()


def fail(message):
    netlist_sim.fail("scan_shift_sim", message)


# ------------------------------------------------------------------
# Chain lengths from the listing
# ------------------------------------------------------------------

if not os.path.exists(arguments.chains):
    fail(f"{arguments.chains} does not exist")
lengths = {}
chain = None
with open(arguments.chains) as stream:
    for line in stream:
        words = line.split()
        if len(words) == 2 and words[0] == "chain":
            chain = int(words[1])
        elif len(words) == 2 and words[0] == "length" and chain is not None:
            lengths[chain] = int(words[1])
if not lengths or sorted(lengths) != list(range(len(lengths))):
    fail(f"{arguments.chains} lists chains {sorted(lengths)}")
chains = len(lengths)
longest = max(lengths.values())
pattern_bits = longest + 64

# ------------------------------------------------------------------
# Netlist ports
# ------------------------------------------------------------------

os.makedirs(arguments.work, exist_ok=True)
try:
    text, ports = netlist_sim.read_ports(arguments.netlist, arguments.top)
except SimulationError as error:
    fail(error)
buses = netlist_sim.buses(ports)
for base in ("scan_in", "scan_out"):
    if buses.get(base, ("", 0))[1] != chains:
        fail(f"{arguments.netlist} has {buses.get(base, ('', 0))[1]} bits of {base} for {chains} chains")

# ------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------

# Shift holds every reset inactive, and test_mode takes them straight to
# the flops
held = {"scan_en": 1, "test_mode": 1, "rst_core_n": 1, "rst_axi_n": 1, "rst_pix_n": 1}
initial = "\n".join(f"    {base} = {held.get(base, 0)};" for base, (direction, _) in buses.items()
                    if direction == "input" and base not in ("clk_core", "clk_axi", "clk_pix", "scan_in"))

bench = f"""// ------------------------------------------------------------------
// scan_shift_tb.v
// Scan flush of the {arguments.top} netlist
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam integer CHAINS = {chains};
  localparam integer BITS   = {pattern_bits};
  localparam integer CYCLES = BITS + {longest};
  localparam real    HALF   = {arguments.period / 2};

{netlist_sim.declarations(ports)}

  integer length  [0:CHAINS-1];
  reg     sent    [0:CHAINS-1][0:CYCLES];
  reg     [15:0]  lfsr [0:CHAINS-1];
  integer errors  [0:CHAINS-1];
  integer checked [0:CHAINS-1];
  integer chain;
  integer cycle;
  integer total;

  {arguments.top} dut (
{netlist_sim.connections(ports)}
  );

  // all three clocks from the tester, rising edges aligned
  always @(clk_core) begin
    clk_axi = clk_core;
    clk_pix = clk_core;
  end

  initial begin
{chr(10).join(f"    length[{index}] = {lengths[index]};" for index in range(chains))}
{initial}
    clk_core = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr[chain]    = 16'hACE1 ^ (chain * 16'h1F35);
      errors[chain]  = 0;
      checked[chain] = 0;
    end

    // One bit ahead of the first edge, then one each cycle. Bit b leaves
    // a chain of length L after edge b + L.
    for (cycle = 0; cycle <= CYCLES; cycle = cycle + 1) begin
      if (cycle > 0) begin
        #(HALF) clk_core = 1;
        #(HALF) clk_core = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
          if (cycle >= length[chain] && cycle - length[chain] < BITS) begin
            checked[chain] = checked[chain] + 1;
            if (scan_out[chain] !== sent[chain][cycle - length[chain]]) begin
              if (errors[chain] < 5)
                $display("MISMATCH chain %0d cycle %0d bit %0d: scan_out %b, sent %b",
                         chain, cycle, cycle - length[chain], scan_out[chain], sent[chain][cycle - length[chain]]);
              errors[chain] = errors[chain] + 1;
            end
          end
        end
      end
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain]     = lfsr[chain][0];
        lfsr[chain]        = {{lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]}};
      end
    end

    total = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("CHAIN %0d length %0d checked %0d errors %0d", chain, length[chain], checked[chain], errors[chain]);
      total = total + errors[chain];
    end
    $display("TOTAL errors %0d cycles %0d", total, CYCLES);
    $finish;
  end

endmodule
"""

# ------------------------------------------------------------------
# Run and verdict
# ------------------------------------------------------------------

try:
    output = netlist_sim.build_and_run(bench, "scan_shift_tb", arguments.netlist, arguments.cells, arguments.srams,
                                       text, arguments.work)
except SimulationError as error:
    fail(error)

results = re.findall(r"^CHAIN (\d+) length (\d+) checked (\d+) errors (\d+)", output, re.M)
total = re.search(r"^TOTAL errors (\d+)", output, re.M)
if total is None or len(results) != chains:
    fail("the simulation did not finish")
short = [chain for chain, _, checked, _ in results if int(checked) != pattern_bits]
if short:
    fail(f"chains {short} were not checked over all {pattern_bits} bits")
if int(total.group(1)):
    failing = [chain for chain, _, _, errors in results if int(errors)]
    fail(f"{total.group(1)} bits differ at scan_out, chains {', '.join(failing)}")
print(f"scan_shift_sim: PASS {chains} chains, {pattern_bits} bits each, longest chain {longest}, "
      f"period {arguments.period} ns, {arguments.netlist}")
