#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_latency.py
# Walker to output FIFO latency of the RTL
# ------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Measure the walker to FIFO latency in advancing clk_core cycles.")
parser.add_argument("--limit", type=int, default=16, help="advancing cycles allowed beyond the two-line delay")
parser.add_argument("--design", default="design.json", help="design description whose RTL is measured")
parser.add_argument("--test", default="workload", help="bench run to measure")
parser.add_argument("--build", default=os.path.join(os.environ.get("CHECKS_DIR", "build/checks"), "latency"))
parser.add_argument("--jobs", type=int, default=2)
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"check_latency: FAIL {message}")


build = Path(arguments.build)
build.mkdir(parents=True, exist_ok=True)
design = json.load(open(arguments.design))
pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
kit_cells = Path(pdk) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
kit_srams = Path(pdk) / "sky130A/libs.ref/sky130_sram_macros/verilog"

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------

# Kit SRAM models with their read and write messages off
sram_models = []
for macro in design["macros"]:
    text = (kit_srams / f"{macro}.v").read_text()
    model = build / f"{macro}.v"
    model.write_text(text.replace("parameter VERBOSE = 1", "parameter VERBOSE = 0"))
    sram_models.append(str(model))

command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
           "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
           "-DFUNCTIONAL", "-DUNIT_DELAY=", "-j", str(arguments.jobs),
           "--Mdir", str(build / "obj"), "--top-module", "txc_latency_probe", "-o", "probe",
           str(kit_cells / "primitives.v"), str(kit_cells / "sky130_fd_sc_hd.v"), *sram_models,
           *design["files"], *design["bench"]["files"], "tb/txc_latency_probe.sv"]
with open(build / "build.log", "w") as log:
    if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
        fail(f"the probe bench did not build (see {build / 'build.log'})")

# ------------------------------------------------------------------
# Run
# ------------------------------------------------------------------

period_ns = design["clocks"][0]["period_ns"]
run_log = build / f"{arguments.test}.log"
with open(run_log, "w") as log:
    subprocess.run([str(build / "obj/probe"), f"+test={arguments.test}", f"+period_ns={period_ns}"],
                   stdout=log, stderr=subprocess.STDOUT)
lines = run_log.read_text().splitlines()

bench_lines = [line for line in lines if line.startswith("BENCH ")]
if not bench_lines or bench_lines[-1] != "BENCH PASS":
    fail(f"the {arguments.test} run did not pass (see {run_log})")

figures = {}
for line in lines:
    match = re.match(r"LATENCY pixels (\d+) lines (\d+) unpaired (\d+)", line)
    if match:
        figures["pixels"], figures["lines"], figures["unpaired"] = map(int, match.groups())
    match = re.match(r"LATENCY (advancing|core)_cycles min (\d+) max (\d+)", line)
    if match:
        figures[match.group(1)] = (int(match.group(2)), int(match.group(3)))
if set(figures) != {"pixels", "lines", "unpaired", "advancing", "core"}:
    fail(f"the probe's figures are missing from {run_log}")

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

for line in lines:
    if line.startswith("LATENCY histogram"):
        print(f"check_latency: {line[8:]}")
print(f"check_latency: {figures['pixels']} pixels of {figures['lines']} lines in run {arguments.test}")
print(f"check_latency: walker address to FIFO write {figures['advancing'][0]} to {figures['advancing'][1]}"
      f" advancing clk_core cycles, {figures['core'][0]} to {figures['core'][1]} clk_core cycles with holds")

faults = []
if figures["pixels"] == 0:
    faults.append("no pixel was measured")
if figures["unpaired"] != 0:
    faults.append(f"{figures['unpaired']} FIFO writes have no walker pixel of their own line period")
if figures["pixels"] != 1920 * figures["lines"]:
    faults.append(f"{figures['pixels']} pixels measured for {figures['lines']} lines")
if figures["advancing"][1] > arguments.limit:
    faults.append(f"latency {figures['advancing'][1]} advancing cycles beyond the two-line delay,"
                  f" over the limit of {arguments.limit}")
for fault in faults:
    print(f"check_latency: FAIL {fault}")
if faults:
    sys.exit(1)
print(f"check_latency: PASS {figures['advancing'][1]} of {arguments.limit} advancing cycles")
