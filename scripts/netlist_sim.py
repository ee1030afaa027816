# ------------------------------------------------------------------
# netlist_sim.py
# Ports, models and Icarus build of a gate-level netlist
# ------------------------------------------------------------------

import os
import re
import subprocess
import sys


class SimulationError(Exception):
    pass


def fail(tool, message):
    print(f"{tool}: FAIL {message}")
    sys.exit(1)


def read_ports(netlist, top):
    """The netlist's text and its ports as (direction, port, signal)."""
    if not os.path.exists(netlist):
        raise SimulationError(f"{netlist} does not exist")
    with open(netlist) as stream:
        text = stream.read()
    module = re.search(rf"^module\s+{top}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if module is None:
        raise SimulationError(f"{netlist} has no module {top}")

    # A netlist written from a database may carry every bus bit as an
    # escaped name of its own (\scan_in[0]), so the ports are read from it
    declaration = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
    ports = []
    for direction, high, low, name in declaration.findall(module.group(2)):
        if high:
            for bit in range(int(low), int(high) + 1):
                ports.append((direction, f"{name}[{bit}]", f"{name}[{bit}]"))
        else:
            ports.append((direction, name, name.lstrip("\\")))
    if not ports:
        raise SimulationError(f"no ports found in module {top}")
    return text, ports


def buses(ports):
    """Each port bus of the netlist with its direction and width."""
    found = {}
    for direction, _, signal in ports:
        bit = re.search(r"\[(\d+)\]$", signal)
        base = signal[:bit.start()] if bit else signal
        width = int(bit.group(1)) + 1 if bit else 0
        previous = found.get(base, (direction, 0))
        found[base] = (direction, max(previous[1], width))
    return found


def declarations(ports):
    lines = []
    for base, (direction, width) in buses(ports).items():
        kind = "reg " if direction == "input" else "wire"
        lines.append(f"  {kind} {f'[{width - 1}:0] ' if width else ''}{base};")
    return "\n".join(lines)


def connections(ports):
    """Port connections, a bus port once by its name."""
    lines = []
    seen = set()
    for _, port, signal in ports:
        bus = re.fullmatch(r"(\w+)\[\d+\]", port)
        if bus and bus.group(1) in seen:
            continue
        if bus:
            seen.add(bus.group(1))
            lines.append(f"    .{bus.group(1)} ({bus.group(1)})")
        else:
            lines.append(f"    .{port} ({signal})")
    return ",\n".join(lines)


def sram_models(sram_dir, text, work):
    """Run-time copies of the SRAM models that the netlist uses."""

    # The kit's models print every access, and declare their array after
    # its first use, which Icarus refuses. The copies stay quiet and declare
    # it first.
    array = re.compile(r"^\s*reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];\n", re.M)
    models = []
    for name in sorted(os.listdir(sram_dir)):
        if not (name.endswith(".v") and re.search(rf"\b{re.escape(name[:-2])}\b", text)):
            continue
        with open(os.path.join(sram_dir, name)) as stream:
            model = stream.read()
        if not array.search(model):
            raise SimulationError(f"{name} has no memory array where expected")
        model = array.sub("", model)
        model = model.replace("parameter VERBOSE = 1 ;", "parameter VERBOSE = 0 ;")
        model = re.sub(r"(\n\s*input\s+clk0;)", r"\n  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];\1", model, count=1)
        copy = os.path.join(work, name)
        with open(copy, "w") as stream:
            stream.write(model)
        models.append(copy)
    instantiated = set(re.findall(r"^\s*(sky130_sram_\w+)\s", text, re.M))
    missing = instantiated - {os.path.basename(path)[:-2] for path in models}
    if missing:
        raise SimulationError(f"no model for {sorted(missing)}")
    return models


def build_and_run(bench, top, netlist, cells, srams, text, work):
    """Builds the bench with the netlist and kit models, returns its output."""
    for path in (cells, srams):
        if not os.path.exists(path):
            raise SimulationError(f"{path} does not exist")
    bench_path = os.path.join(work, f"{top}.v")
    with open(bench_path, "w") as stream:
        stream.write(bench)
    models = [os.path.join(cells, "primitives.v"), os.path.join(cells, "sky130_fd_sc_hd.v")]
    models += sram_models(srams, text, work)

    # Flops get a unit delay and gates none, so that a flop behind clock
    # buffers never takes its neighbour's new output at the same edge
    executable = os.path.join(work, f"{top}.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-o", executable, "-s", top,
               bench_path, netlist, *models]
    compiled = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(work, "compile.log"), "w") as stream:
        stream.write(" ".join(command) + "\n" + compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        print(compiled.stdout + compiled.stderr)
        raise SimulationError("iverilog could not build the simulation")

    simulated = subprocess.run(["vvp", "-n", executable], capture_output=True, text=True)
    with open(os.path.join(work, "simulation.log"), "w") as stream:
        stream.write(simulated.stdout + simulated.stderr)
    print(simulated.stdout, end="")
    if simulated.returncode != 0:
        print(simulated.stderr)
        raise SimulationError("vvp stopped with an error")
    return simulated.stdout
