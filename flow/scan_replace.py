# ------------------------------------------------------------------
# scan_replace.py
# Swaps every flop of txc for its scan twin
# ------------------------------------------------------------------

import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from stage_tcl import run_tcl  # noqa: E402


def stop(message):
    sys.exit(f"scan_replace: {message}")


settings = os.environ
build_dir = settings["BUILD_DIR"]

tech = Tech()
design = Design(tech)
design.readDb(f"{build_dir}/floorplan.odb")
block = design.getBlock()
masters = {master.getName(): master for lib in design.getDb().getLibs() for master in lib.getMasters()}

# dfxtp_2 becomes sdfxtp_2 and so on. Any other flop has no twin here and
# stops the step.
twin_pattern = re.compile(r"^sky130_fd_sc_hd__(df(?:xtp|rtp|stp))_(\d+)$")
flop_pattern = re.compile(r"^sky130_fd_sc_hd__(df|edf|dlx|dlr)")

scan_enable = block.findNet(settings["SCAN_ENABLE_PORT"])
if scan_enable is None:
    sys.exit(f"scan_replace: no net {settings['SCAN_ENABLE_PORT']}")

swapped = 0
for inst in list(block.getInsts()):
    master_name = inst.getMaster().getName()
    found = twin_pattern.match(master_name)
    if not found:
        if flop_pattern.match(master_name):
            sys.exit(f"scan_replace: {inst.getName()} is a {master_name}, which has no scan twin here")
        continue

    twin = masters[f"sky130_fd_sc_hd__s{found.group(1)}_{found.group(2)}"]
    name = inst.getName()
    connections = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms() if iterm.getNet()}
    region_group = inst.getGroup()
    odb.dbInst_destroy(inst)

    scan_flop = odb.dbInst_create(block, twin, name)
    if region_group:
        region_group.addInst(scan_flop)
    for pin, net in connections.items():
        scan_flop.findITerm(pin).connect(net)

    # Until the chains are stitched, each flop shifts its own output, so that
    # the scan mux and its enable are timed from the start
    output = connections.get("Q")
    if output is None:
        output = odb.dbNet_create(block, f"{name}_scan_q")
        scan_flop.findITerm("Q").connect(output)
    scan_flop.findITerm("SCD").connect(output)
    scan_flop.findITerm("SCE").connect(scan_enable)
    swapped += 1

run_tcl(design, "global_connect", stop)
print(f"scan_replace: {swapped} flops swapped for their scan twins")
print(run_tcl(design, "report_design_area", stop))
design.writeDb(f"{build_dir}/scan.odb")
