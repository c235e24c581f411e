#!/usr/bin/env python3
"""Scan flush simulation of a stitched gate netlist of qrd_tile or qrd_top."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

LEVELS = {
    "tile": {
        "module": "qrd_tile",
        "results": "build/tile/results/asap7/qrd_tile/base",
        "enables": ["scan_en_in"],
        "clocks": ["clk"],
        "chains": [
            ("scan_in_n[0]", "scan_out_s[0]"),
            ("scan_in_s[0]", "scan_out_n[0]"),
            ("scan_in_n[1]", "scan_out_s[1]"),
            ("scan_in_s[1]", "scan_out_n[1]"),
        ],
    },
    "top": {
        "module": "qrd_top",
        "results": "build/top_flow/results/asap7/qrd_top/base",
        "enables": ["scan_en", "scan_mode"],
        "clocks": ["clk", "axi_clk"],
        "resets": ["rst_n", "axi_rst_n"],
        "chains": [("scan_in[%d]" % k, "scan_out[%d]" % k) for k in range(12)],
    },
}

STAGES = ["6_final.odb", "5_route.odb", "4_cts.odb", "3_place.odb"]

# Cells that may sit on a chain between two scan flops
CHAIN_BUFFERS = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_\w+$")
CHAIN_INVERTERS = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_\w+$")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)\b")


def fail(message):
    print("SCAN FAIL " + message)
    sys.exit(1)


# Netlist reading

def read_cell_ports(model_files):
    outputs = {}
    for path in model_files:
        module = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*module\s+(\w+)", line)
                if found:
                    module = VT_SUFFIX.sub("", found.group(1))
                    outputs.setdefault(module, set())
                    continue
                found = re.match(r"\s*output\s+(?:reg\s+)?([\w\s,]+);", line)
                if found and module:
                    for name in found.group(1).split(","):
                        outputs[module].add(name.strip())
    return outputs


def split_statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return text.split(";")


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    modules = {}
    for body in re.findall(r"\bmodule\s+(.*?)\bendmodule", text, flags=re.S):
        name = re.match(r"\\?(\S+?)\s*\(", body).group(1)
        ports = {}
        instances = []
        assigns = []
        for statement in split_statements(body)[1:]:
            statement = " ".join(statement.split())
            if not statement:
                continue
            found = re.match(r"(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(.+)$", statement)
            if found:
                for port in found.group(5).split(","):
                    port = port.strip()
                    if found.group(2):
                        high, low = int(found.group(3)), int(found.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports["%s[%d]" % (port, bit)] = found.group(1)
                    else:
                        ports[port] = found.group(1)
                continue
            found = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if found:
                assigns.append((found.group(1), found.group(2)))
                continue
            found = re.match(r"(\\?\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
            if found and found.group(1) not in ("wire", "reg", "tri"):
                pins = {}
                for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)",
                                           found.group(3) + " "):
                    net = net.strip()
                    if net.startswith("{"):
                        # Bus pins of macros arrive as concatenations, most significant bit first
                        items = [item.strip() for item in net[1:-1].split(",")]
                        for bit, item in enumerate(reversed(items)):
                            pins["%s[%d]" % (pin, bit)] = item
                    else:
                        pins[pin] = net
                instances.append((found.group(1), found.group(2), pins))
        modules[name] = {"ports": ports, "instances": instances, "assigns": assigns}
    if top not in modules:
        fail("%s holds no module %s" % (path, top))
    return modules


# Chain tracing

class Graph:
    def __init__(self, module, cell_outputs, macros):
        self.loads = {}
        self.driver = {}
        self.cells = {}
        self.alias = {}
        for left, right in module["assigns"]:
            self.alias[left] = right
        for cell, name, pins in module["instances"]:
            self.cells[name] = (cell, pins)
            base = VT_SUFFIX.sub("", cell)
            if cell in macros:
                outputs = {pin for pin, way in macros[cell]["ports"].items() if way == "output"}
            elif base in cell_outputs:
                outputs = cell_outputs[base]
            else:
                outputs = set()
            for pin, net in pins.items():
                net = self.net(net)
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.port_nets = {}
        for port, way in module["ports"].items():
            if way == "output":
                self.port_nets.setdefault(self.net(port), []).append(port)

    def net(self, name):
        seen = 0
        while name in self.alias and seen < 8:
            name = self.alias[name]
            seen += 1
        return name


def follow(graph, net, ends, steps):
    """Continuations of a chain from a net: scan inputs, chain ends or macro scan pins,
    found through buffers and inverters only."""
    found = []
    frontier = [(net, 0, [])]
    while frontier:
        current, inversions, through = frontier.pop()
        for port in graph.port_nets.get(current, []):
            if port in ends:
                found.append(("end", port, inversions, through))
        for name, pin in graph.loads.get(current, []):
            cell, pins = graph.cells[name]
            if pin == "SI" and SCAN_FLOP.match(cell):
                found.append(("flop", name, inversions, through))
            elif name in steps and pin in steps[name]:
                found.append(("macro", (name, pin), inversions, through))
            elif pin == "A" and (CHAIN_BUFFERS.match(cell) or CHAIN_INVERTERS.match(cell)):
                output = graph.net(pins.get("Y", ""))
                if output and len(through) < 32:
                    flip = 1 if CHAIN_INVERTERS.match(cell) else 0
                    frontier.append((output, inversions + flip, through + [name]))
    return found


def trace_chains(graph, level, chains, macro_chains):
    ends = {end for _, end in chains}
    steps = {}
    for name, (cell, pins) in graph.cells.items():
        if cell in macro_chains:
            steps[name] = {pin for pin in macro_chains[cell]}
    flops = {name for name, (cell, _) in graph.cells.items() if SCAN_FLOP.match(cell)}
    visited = {}
    results = []
    problems = []
    for start, end in chains:
        length = 0
        parity = 0
        buffers = 0
        path = []
        net = graph.net(start)
        status = "ok"
        while True:
            found = follow(graph, net, ends, steps)
            if len(found) != 1:
                where = path[-1] if path else start
                if not found:
                    status = "ends after %s, reaching no scan input or scan output" % where
                else:
                    status = "forks after %s into %s" % (where, ", ".join(str(item[1]) for item in found[:4]))
                break
            kind, target, inversions, through = found[0]
            parity ^= inversions & 1
            buffers += len(through)
            if kind == "end":
                if target != end:
                    status = "arrives at %s instead of %s" % (target, end)
                break
            if kind == "flop":
                if target in visited:
                    status = "reaches %s twice (also on %s)" % (target, visited[target])
                    break
                visited[target] = start
                path.append(target)
                length += 1
                parity ^= 1
                net = graph.net(graph.cells[target][1]["QN"])
            else:
                name, pin = target
                cell = graph.cells[name][0]
                inner = macro_chains[cell][pin]
                length += inner["length"]
                parity ^= inner["parity"]
                path.append("%s/%s" % (name, pin))
                net = graph.net(graph.cells[name][1][inner["output"]])
        results.append({"input": start, "output": end, "length": length, "parity": parity,
                        "buffers": buffers, "status": status, "path": path})
        if status != "ok":
            problems.append("chain %s -> %s %s" % (start, end, status))
    missing = sorted(flops - set(visited))
    if missing:
        problems.append("%d scan flops are on no chain (first %s)" % (len(missing), missing[0]))
    return results, problems, len(flops)


# Simulation

# The kit's register models switch their outputs in the same time step as their clock, and
# the clock reaches each register through zero-delay buffers and gates. A register whose clock
# passes more of them (behind a clock gate or a balancing buffer) can then take its neighbor's
# new value, and the chain loses a stage that it keeps in silicon. Every register output is
# therefore delayed by 10 ps, so that an edge has reached all registers before any output moves.
# The flush so takes shift hold as met, and leaves it to static timing.
REGISTER_OUTPUT = re.compile(r"^(\s*)buf(\s*\((?:Q|QN),\s*int_fwire_IQN?\);)", flags=re.M)
REGISTER_DELAY = "#0.01"


def delayed_register_models(model_files, build):
    models = []
    delayed = 0
    for path in model_files:
        if "_SEQ_" not in os.path.basename(path):
            models.append(path)
            continue
        with open(path) as handle:
            text, count = REGISTER_OUTPUT.subn(r"\1buf " + REGISTER_DELAY + r"\2", handle.read())
        if "`timescale 1ns/" not in text:
            fail("%s sets no nanosecond time scale for its registers" % path)
        copy = os.path.join(build, os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(text)
        models.append(copy)
        delayed += count
    if not delayed:
        fail("no register output found to delay in the cell models")
    return models


def rename_clashes(text):
    """Icarus rejects an instance named like a net of its module (the flow's scan
    enable buffers are), so such instances get a suffix."""
    wires = set(re.findall(r"^\s*wire\s+(?:\[[^]]*\]\s*)?(\\\S+|\w+)", text, flags=re.M))

    def rename(found):
        name = found.group(2)
        if name not in wires:
            return found.group(0)
        return found.group(1) + (name + "_cell " if name.startswith("\\") else name + "_cell") + found.group(3)

    return re.sub(r"^(\s*\w+\s+)(\\\S+|\w+)(\s*\()", rename, text, flags=re.M)


def port_buses(ports):
    buses = {}
    for port, way in ports.items():
        found = re.match(r"(\w+)\[(\d+)\]$", port)
        name = found.group(1) if found else port
        width = int(found.group(2)) + 1 if found else 1
        if name in buses:
            width = max(width, buses[name][0])
        buses[name] = (width, way)
    return [(name, width, way) for name, (width, way) in buses.items()]


def bench_text(level, module, ports, results, cycles, seed):
    setup = LEVELS[level]
    lines = ["`timescale 1ns/1ps", "module scan_flush_tb;"]
    connections = []
    inputs = []
    for name, width, way in port_buses(ports):
        lines.append("  %s [%d:0] %s;" % ("reg" if way == "input" else "wire", width - 1, name))
        connections.append("    .%s(%s)" % (name, name))
        if way == "input":
            inputs.append(name)
    lines.append("  %s dut (\n%s\n  );" % (module, ",\n".join(connections)))

    lines.append("  integer cycle;")
    lines.append("  integer random_state;")
    lines.append("  initial begin")
    for name in sorted(inputs):
        lines.append("    %s = 0;" % name)
    for name in setup["enables"]:
        lines.append("    %s = 1;" % name)
    for name in setup.get("resets", []):
        lines.append("    %s = 1;" % name)
    lines.append("    random_state = %d;" % seed)
    lines.append("    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles)
    for result in results:
        lines.append("      random_state = random_state * 1103515245 + 12345;")
        lines.append("      %s = random_state[16];" % result["input"])
    lines.append("      #1;")
    for name in setup["clocks"]:
        lines.append("      %s = 1;" % name)
    lines.append("      #2.5;")
    for name in setup["clocks"]:
        lines.append("      %s = 0;" % name)
    lines.append("      #1.4;")
    # One line a cycle: the bits shifted in at the edge, then the outputs after it
    inputs_text = " ".join("%b" for _ in results)
    outputs_text = " ".join("%b" for _ in results)
    arguments = ", ".join(r["input"] for r in results) + ", " + ", ".join(r["output"] for r in results)
    lines.append('      $display("SHIFT %%0d %s | %s", cycle, %s);' % (inputs_text, outputs_text, arguments))
    lines.append("      #0.1;")
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def tile_stand_in(module, tile_chains):
    """Shift register model of the tile's chains, with lengths and parities from the
    tile-level run, for the top's simulation."""
    buses = port_buses(module["ports"])
    lines = ["module qrd_tile ("]
    lines.append(",\n".join("  " + name for name, _, _ in buses))
    lines.append(");")
    for name, width, way in buses:
        lines.append("  %s [%d:0] %s;" % (way, width - 1, name))
    lines.append("  assign scan_en_out = scan_en_in;")
    driven = {"scan_en_out"}
    for chain in tile_chains:
        source, sink = chain["input"], chain["output"]
        register = re.sub(r"\W", "_", source) + "_chain"
        lines.append("  reg [%d:0] %s;" % (chain["length"] - 1, register))
        if chain["length"] > 1:
            lines.append("  always @(posedge clk) if (scan_en_in) %s <= {%s[%d:0], %s};"
                         % (register, register, chain["length"] - 2, source))
        else:
            lines.append("  always @(posedge clk) if (scan_en_in) %s <= %s;" % (register, source))
        lines.append("  assign %s = %s[%d] ^ 1'b%d;" % (sink, register, chain["length"] - 1, chain["parity"]))
        driven.add(re.sub(r"\[\d+\]$", "", sink))
    for name, width, way in buses:
        if way == "output" and name not in driven:
            lines.append("  assign %s = 0;" % name)
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def observe(stream, output):
    """The delay and polarity at which an output follows its input, if any."""
    cycles = len(stream)
    for length in range(1, cycles - 32):
        for parity in (0, 1):
            if all(output[t - 1] == str(int(stream[t - length]) ^ parity)
                   for t in range(length, cycles)):
                return "follows its input after %d shifts, %s" % (length, "inverted" if parity else "true")
    return "follows no delay of its input"


def compare(results, log_path, cycles):
    streams = [[] for _ in results]
    outputs = [[] for _ in results]
    with open(log_path) as handle:
        for line in handle:
            if not line.startswith("SHIFT "):
                continue
            left, right = line[6:].split("|")
            values = left.split()[1:]
            observed = right.split()
            for k in range(len(results)):
                streams[k].append(values[k])
                outputs[k].append(observed[k])
    if len(streams[0]) != cycles:
        return ["simulation stopped after %d of %d cycles" % (len(streams[0]), cycles)]
    problems = []
    for k, result in enumerate(results):
        if result["status"] != "ok":
            result["observed"] = observe(streams[k], outputs[k])
            continue
        length = result["length"]
        flip = {"0": "1", "1": "0"} if result["parity"] else {"0": "0", "1": "1"}
        first_known = next((t for t, bit in enumerate(outputs[k]) if bit in "01"), None)
        result["first_known"] = first_known
        mismatches = 0
        first_bad = None
        for t in range(length, cycles):
            expected = flip[streams[k][t - length]]
            if outputs[k][t - 1] != expected:
                mismatches += 1
                if first_bad is None:
                    first_bad = t
        result["mismatches"] = mismatches
        if mismatches:
            inverted = all(outputs[k][t - 1] == {"0": "1", "1": "0"}.get(flip[streams[k][t - length]])
                           for t in range(length, cycles))
            reason = "inverted" if inverted else "first at shift %d" % first_bad
            problems.append("chain %s -> %s: %d of %d shifted bits wrong (%s)"
                            % (result["input"], result["output"], mismatches, cycles - length, reason))
        elif first_known is not None and first_known + 1 < length:
            problems.append("chain %s -> %s: output known after %d shifts, before its %d flops"
                            % (result["input"], result["output"], first_known + 1, length))
    return problems


# Main

def main():
    parser = argparse.ArgumentParser(description="Scan flush of one level's netlist")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--netlist", help="gate netlist (default: written from the level's latest database)")
    parser.add_argument("--odb", help="database to write the netlist from")
    parser.add_argument("--build", required=True, help="work folder")
    parser.add_argument("--tile-chains", help="chains.json of the tile run (top level only)")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    setup = LEVELS[arguments.level]
    root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    cell_dir = os.path.join(flow_home, "platforms/asap7/verilog/stdcell")
    model_files = sorted(os.path.join(cell_dir, name) for name in os.listdir(cell_dir)
                         if name.startswith("asap7sc7p5t_") and name.endswith(".v")) if os.path.isdir(cell_dir) else []
    if not model_files:
        fail("no ASAP7 cell models in %s" % cell_dir)
    physical_cells = os.path.join(cell_dir, "empty.v")
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            fail("%s not found" % tool)

    # Netlist
    netlist = arguments.netlist
    if not netlist:
        odb = arguments.odb
        if not odb:
            for stage in STAGES:
                candidate = os.path.join(root, setup["results"], stage)
                if os.path.exists(candidate):
                    odb = candidate
                    break
        if not odb or not os.path.exists(odb):
            fail("no database of %s under %s" % (setup["module"], setup["results"]))
        if not shutil.which("openroad"):
            fail("openroad not found")
        netlist = os.path.join(build, "netlist.v")
        script = os.path.join(root, "tests/scan/write_netlist.tcl")
        run = subprocess.run(["openroad", "-no_init", "-exit", script], cwd=build,
                             env=dict(os.environ, SCAN_ODB=os.path.abspath(odb), SCAN_NETLIST=netlist),
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=900)
        with open(os.path.join(build, "write_netlist.log"), "w") as handle:
            handle.write(run.stdout)
        if run.returncode != 0 or not os.path.exists(netlist):
            fail("openroad could not write the netlist of %s (log in %s)" % (odb, build))
        print("netlist written from %s" % os.path.relpath(odb, root))
    modules = read_netlist(netlist, setup["module"])
    top = modules[setup["module"]]

    # Chains in the netlist
    cell_outputs = read_cell_ports(model_files)
    macros = {}
    macro_chains = {}
    sources = []
    if arguments.level == "top":
        if not arguments.tile_chains or not os.path.exists(arguments.tile_chains):
            fail("the top needs the tile run's chains (--tile-chains)")
        with open(arguments.tile_chains) as handle:
            tile_run = json.load(handle)
        if "qrd_tile" not in modules:
            tile_module = read_netlist(tile_run["netlist"], "qrd_tile")["qrd_tile"]
        else:
            tile_module = modules["qrd_tile"]
        macros["qrd_tile"] = tile_module
        macro_chains["qrd_tile"] = {chain["input"]: {"output": chain["output"], "length": chain["length"],
                                                     "parity": chain["parity"]}
                                    for chain in tile_run["chains"]}
        stand_in = os.path.join(build, "qrd_tile_chains.v")
        with open(stand_in, "w") as handle:
            handle.write(tile_stand_in(tile_module, tile_run["chains"]))
        sources.append(stand_in)
        for name in ("fakeram_256x64.v", "fakeram7_128x64.v"):
            sources.append(os.path.join(root, "rtl/models", name))
    graph = Graph(top, cell_outputs, macros)
    results, problems, flop_count = trace_chains(graph, arguments.level, setup["chains"], macro_chains)
    print("%s: %d scan flops of its own, %d chains" % (setup["module"], flop_count, len(results)))
    for result in results:
        print("  %-14s -> %-14s %6d flops, parity %s, %d buffers and inverters, %s"
              % (result["input"], result["output"], result["length"],
                 "inverting" if result["parity"] else "true", result["buffers"], result["status"]))

    # Simulation netlist: every threshold voltage takes the RVT model
    sim_netlist = os.path.join(build, "netlist_sim.v")
    with open(netlist) as source, open(sim_netlist, "w") as target:
        text = source.read()
        if arguments.level == "top":
            text = re.sub(r"\bmodule\s+qrd_tile\b.*?\bendmodule\b", "", text, flags=re.S)
        target.write(rename_clashes(VT_SUFFIX.sub("_ASAP7_75t_R", text)))
    longest = max([r["length"] for r in results if r["status"] == "ok"] or [1])
    cycles = longest + 256
    bench = os.path.join(build, "scan_flush_tb.v")
    with open(bench, "w") as handle:
        handle.write(bench_text(arguments.level, setup["module"], top["ports"], results, cycles, arguments.seed))
    compile_log = os.path.join(build, "compile.log")
    command = ["iverilog", "-g2005-sv", "-o", os.path.join(build, "scan.vvp"), "-s", "scan_flush_tb",
               bench, sim_netlist] + sources + delayed_register_models(model_files, build) + [physical_cells]
    with open(compile_log, "w") as handle:
        run = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
    if run.returncode != 0:
        fail("iverilog exit %d, log in %s" % (run.returncode, compile_log))
    sim_log = os.path.join(build, "sim.log")
    with open(sim_log, "w") as handle:
        run = subprocess.run(["vvp", "-n", os.path.join(build, "scan.vvp")], stdout=handle,
                             stderr=subprocess.STDOUT, timeout=3600)
    if run.returncode != 0:
        fail("vvp exit %d, log in %s" % (run.returncode, sim_log))
    problems += compare(results, sim_log, cycles)
    for result in results:
        if result["status"] == "ok":
            print("  %-14s -> %-14s flushed %d shifts: %d wrong bits"
                  % (result["input"], result["output"], cycles - result["length"], result.get("mismatches", -1)))
        else:
            print("  %-14s -> %-14s in simulation %s" % (result["input"], result["output"], result.get("observed")))

    with open(os.path.join(build, "chains.json"), "w") as handle:
        json.dump({"netlist": os.path.abspath(netlist), "flops": flop_count,
                   "chains": [{key: value for key, value in r.items() if key != "path"} for r in results]},
                  handle, indent=1)
    if problems:
        for problem in problems:
            print("  " + problem)
        fail("%s: %d problems" % (setup["module"], len(problems)))
    print("SCAN PASS %s: %d chains, %d flops on them, every chain flushed %d shifts"
          % (setup["module"], len(results), sum(r["length"] for r in results), cycles - longest))


if __name__ == "__main__":
    main()
