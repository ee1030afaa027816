#!/usr/bin/env bash
# ------------------------------------------------------------------
# bench_depth.sh
# Bench runs of the RTL at another descriptor depth
# ------------------------------------------------------------------
set -euo pipefail

depth=${1:?usage: bench_depth.sh DEPTH}
work=build/bench_depth$depth
kit_cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
kit_srams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
rm -rf "$work"
mkdir -p "$work/rtl"

# RTL copy at the requested depth
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
    cp "$file" "$work/rtl/"
done
sed -i "s/parameter int DESCRIPTOR_DEPTH = [0-9]*/parameter int DESCRIPTOR_DEPTH = $depth/" "$work/rtl/txc.sv"
grep -q "DESCRIPTOR_DEPTH = $depth" "$work/rtl/txc.sv"

# Kit models, with the SRAMs' read and write messages off
for sram in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8; do
    sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$kit_srams/$sram.v" > "$work/$sram.v"
done

files=$(python3 -c 'import json; print(" ".join("'"$work"'/rtl/" + f.split("/")[-1] for f in json.load(open("design.json"))["files"]))')
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -DFUNCTIONAL -DUNIT_DELAY= -j 4 --Mdir "$work/obj" --top-module txc_tb -o bench \
    "$kit_cells/primitives.v" "$kit_cells/sky130_fd_sc_hd.v" "$work"/sky130_sram_*.v $files tb/txc_tb.sv \
    > "$work/build.log" 2>&1

# Every run of design.json, each ending in BENCH PASS
failed=0
for plusarg in $(python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))'); do
    log="$work/run${plusarg//[^a-z_=]/_}.log"
    "$work/obj/bench" ${plusarg//,/ } +period_ns=12.121 > "$log" 2>&1 || true
    # Verilator's closing report lines start with a dash
    if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        echo "depth $depth $plusarg: BENCH PASS"
    else
        echo "depth $depth $plusarg: FAIL (see $log)"
        failed=1
    fi
done
exit $failed
