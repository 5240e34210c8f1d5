#!/usr/bin/env python3
"""Clock controllers' testbench on a routed netlist of the CRU."""

import argparse
import os
import re
import shlex
import shutil
import sys
from pathlib import Path

# Keep the checkout free of bytecode
sys.dont_write_bytecode = True

from check_scan_shift import (CELL_SUFFIX, ROOT, cell_models, instances, kit_model_dir, macro_models, model_ports,
                              plain, run_simulation, simulator, strip_comments, top_ports)

CHECK = "occ_netlist"

# Domain clock port, the controller's mux, and the reset synchronizer whose
# clock pin is a sink of that domain's tree
DOMAINS = [
    ("clk_tree", "u_occ_tree.u_mux", "u_rst_tree.u_first"),
    ("clk_noc", "u_occ_noc.u_mux", "u_rst_noc.u_first"),
    ("clk_reg", "u_mux_reg", "u_rst_reg.u_first"),
]

TESTER_PORTS = ["clk_tree", "clk_noc", "clk_reg", "scan_clk", "rst_tree_n", "rst_noc_n", "rst_reg_n",
                "test_mode", "scan_en", "occ_tree_pulses", "occ_noc_pulses"]

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


def finish(passed, figures):
    print(f"CHECK {CHECK} {'PASS' if passed else 'FAIL'} {figures}")
    sys.exit(0 if passed else 1)


# Netlist reading

def connections(body):
    return {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)}


class Netlist:
    def __init__(self, path, top):
        text = strip_comments(Path(path).read_text())
        self.ports = top_ports(text, top)
        ports = model_ports(sorted(kit_model_dir().glob("asap7sc7p5t_*_RVT_*.v")))
        self.cells = {}
        self.drivers = {}
        for master, name, body in instances(text):
            match = CELL_SUFFIX.match(master)
            base = match.group(1) if match else master
            pins = ports.get(f"{base}_ASAP7_75t_R", []) if match else []
            outputs = {pin for pin, direction in pins if direction == "output"}
            cell = (plain(name), base, connections(body))
            self.cells[plain(name)] = cell
            for pin, net in cell[2].items():
                if pin in outputs and net:
                    self.drivers[net] = cell

    def through_buffers(self, net):
        """The net behind a chain of buffers and inverters, with the hops and the inversions."""
        hops = 0
        inversions = 0
        while net in self.drivers and (BUFFER.match(self.drivers[net][1]) or INVERTER.match(self.drivers[net][1])):
            _, base, pins = self.drivers[net]
            inversions += 1 if INVERTER.match(base) else 0
            net = pins.get("A", "")
            hops += 1
            if hops > 200:
                raise ValueError(f"a buffer loop through {net}")
        return net, hops, inversions

    def cone_reaches(self, net, prefix, depth):
        """True if the register prefix drives net through at most depth gates."""
        cell = self.drivers.get(net)
        if cell is None:
            return False
        if re.match(re.escape(prefix) + r"($|[.$\[])", cell[0]):
            return True
        if depth == 0 or cell[1].startswith(("DFF", "SDF", "ICG")):
            return False
        return any(self.cone_reaches(source, prefix, depth - 1) for source in cell[2].values()
                   if source not in self.ports)


def find_root(netlist, port, mux, sink):
    """The output net of a controller: the gate behind the tree that feeds the domain's sink."""
    if sink not in netlist.cells:
        raise ValueError(f"the netlist has no {sink}")
    clock = netlist.cells[sink][2].get("CLK")
    if not clock:
        raise ValueError(f"{sink} has no clock pin")
    root, hops, inversions = netlist.through_buffers(clock)
    if inversions % 2:
        raise ValueError(f"the tree from {root} to {sink} inverts the clock")
    gate = netlist.drivers.get(root)
    if gate is None:
        raise ValueError(f"{root}, the root of {sink}'s clock, has no gate driving it")
    inputs = [net for pin, net in gate[2].items() if net != root]

    # Synthesis may make the mux's output OR two levels (a NAND ahead of the
    # output gate), so the port may come in one gate further back
    def reaches_port(net, depth):
        net = netlist.through_buffers(net)[0]
        if net == port:
            return True
        cell = netlist.drivers.get(net)
        if depth == 0 or cell is None or cell[1].startswith(("DFF", "SDF", "ICG")):
            return False
        return any(reaches_port(source, depth - 1) for pin, source in cell[2].items() if source != net)

    from_port = [net for net in inputs if reaches_port(net, 1)]
    if not from_port:
        raise ValueError(f"gate {gate[0]} ({gate[1]}) that drives {root} has no input from {port}")
    if not any(netlist.cone_reaches(net, f"{mux}.test_on", 3) for net in inputs):
        raise ValueError(f"gate {gate[0]} ({gate[1]}) that drives {root} does not take {mux}.test_on")
    return root, gate, hops


def reference(name):
    """A net of the netlist as a hierarchical name below dut."""
    return f"dut.{name} " if name.startswith("\\") else f"dut.{name}"


def write_wrapper(netlist, roots, path):
    connected = []
    for name, (direction, width) in netlist.ports.items():
        if name in TESTER_PORTS:
            connected.append(f".{name}({name})")
        elif direction == "input":
            connected.append(f".{name}({width}'d0)")
        else:
            connected.append(f".{name}()")
    probes = [f"  assign {port}_root = {reference(root)};" for port, root in roots.items()]
    Path(path).write_text(
        "// The routed netlist with its functional inputs tied low and the\n"
        "// controllers' output clock nets brought out\n"
        "module occ_dut (\n"
        "  input clk_tree, clk_noc, clk_reg, scan_clk,\n"
        "  input rst_tree_n, rst_noc_n, rst_reg_n,\n"
        "  input test_mode, scan_en,\n"
        "  input [2:0] occ_tree_pulses, occ_noc_pulses,\n"
        "  output clk_tree_root, clk_noc_root, clk_reg_root\n"
        ");\n"
        "  cru dut (\n    " + ",\n    ".join(connected) + "\n  );\n\n" + "\n".join(probes) + "\n"
        "endmodule\n")


# Runs

def simulate(files, plusargs, random_start, log, timeout):
    """Exit status, seconds, verdict lines, error lines and result lines of one run."""
    command = simulator(netlist=True) + ["-f", str(files), "--top", "occ_tb", "--seed", "1"]
    if random_start is not None:
        template = os.environ.get("SIM_RANDOM_START", "").strip()
        if "SEED" not in template or "MODULE" not in template:
            raise RuntimeError("SIM_RANDOM_START is not set; run the bench through make")
        seed, module = random_start
        command += [word.replace("SEED", str(seed)).replace("MODULE", module) for word in shlex.split(template)]
    status, seconds = run_simulation(command + plusargs, log, timeout)
    lines = log.read_text(errors="replace").splitlines() if log.exists() else []
    verdicts = [line for line in lines if line.startswith("BENCH")]
    errors = [line for line in lines if line.startswith("ERROR")]
    results = [line for line in lines if line.startswith("RESULT")]
    return status, seconds, verdicts, errors, results


def main():
    parser = argparse.ArgumentParser(description="Clock controllers' testbench on a routed netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="cru")
    parser.add_argument("--seeds", default="1,2,3,4", help="runs from an unknown start")
    parser.add_argument("--random-seeds", default="5", help="runs from a random start of every register")
    parser.add_argument("--out", default=str(ROOT / "build/handoff/occ_netlist"))
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # Controller outputs
    try:
        netlist = Netlist(args.netlist, args.top)
        absent = [name for name in TESTER_PORTS + ["scan_in", "scan_out"] if name not in netlist.ports]
        if absent:
            raise ValueError(f"the netlist lacks ports {' '.join(absent)}")
        roots = {}
        for port, mux, sink in DOMAINS:
            root, gate, hops = find_root(netlist, port, mux, sink)
            roots[port] = root
            print(f"PROBE {port}: output net {root} of {mux.split('.')[0]}, driven by {gate[0]} ({gate[1]}), "
                  f"{hops} buffers before {sink}.CLK")
        wrapper = out / "occ_dut_netlist.v"
        write_wrapper(netlist, roots, wrapper)
        files = out / "files.f"
        files.write_text("\n".join(cell_models([args.netlist], out) + macro_models() +
                                   [str(Path(args.netlist).resolve()), str(wrapper), str(ROOT / "tb/occ_tb.sv")]) + "\n")
    except (OSError, ValueError, RuntimeError) as error:
        finish(False, f"can't run: {error}")

    # The tester's sequence, which must pass from every start
    runs = [(f"unknown_seed{seed}", [f"+seed={seed}"], None) for seed in args.seeds.split(",") if seed]
    runs += [(f"random_seed{seed}", [f"+seed={seed}"], (seed, args.top)) for seed in args.random_seeds.split(",") if seed]
    failed = []
    seconds_total = 0.0
    for name, plusargs, random_start in runs:
        try:
            status, seconds, verdicts, errors, results = simulate(files, plusargs, random_start, out / f"{name}.log",
                                                                  args.timeout)
        except (OSError, RuntimeError) as error:
            finish(False, f"can't run: {error}")
        seconds_total += seconds
        if name == runs[0][0]:
            for line in results:
                print(line)
        for line in errors[:5]:
            print(line)
        if status != 0 or verdicts[-1:] != ["BENCH PASS"] or errors or not results:
            failed.append(name)
        print(f"RUN {name}: status {status}, {verdicts[-1] if verdicts else 'no verdict'}, {len(errors)} errors, "
              f"{seconds:.0f} s")

    # scan_en lowered while scan_clk is high, which must fail with runt
    # phases and wrong pulse counts
    name = "violate_scan_en"
    try:
        status, seconds, verdicts, errors, _ = simulate(files, runs[0][1] + ["+violate=scan_en"], None,
                                                        out / f"{name}.log", args.timeout)
    except (OSError, RuntimeError) as error:
        finish(False, f"can't run: {error}")
    seconds_total += seconds
    runts = [line for line in errors if " runt " in line]
    counts = [line for line in errors if "programmed" in line]
    for line in runts[:3] + counts[:3]:
        print(line)
    caught = bool(status not in (0, None) and verdicts[-1:] and verdicts[-1].startswith("BENCH FAIL")
                  and runts and counts)
    print(f"RUN {name}: status {status}, {verdicts[-1] if verdicts else 'no verdict'}, "
          f"{len(runts)} runt and {len(counts)} pulse count errors among the first {len(errors)} shown, "
          f"{seconds:.0f} s")

    finish(not failed and caught,
           f"runs={len(runs)} failed={','.join(failed) or 'none'} fault_case={'caught' if caught else 'missed'} "
           f"seconds={seconds_total:.0f}")


if __name__ == "__main__":
    main()
