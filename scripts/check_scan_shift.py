#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched netlist."""

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = "scan_shift"
CELL_SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")


def finish(passed, figures):
    print(f"CHECK {CHECK} {'PASS' if passed else 'FAIL'} {figures}")
    sys.exit(0 if passed else 1)


# Netlist reading

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def instances(text):
    """Yields (master, name, body) for every cell instance of a netlist."""
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}
    for match in pattern.finditer(text):
        if match.group(1) not in keywords:
            yield match.group(1), match.group(2), match.group(3)


def plain(name):
    """An instance name as the flow's chain list spells it, without escapes."""
    return name.replace("\\", "")


def top_ports(text, top):
    """Direction and width of each port of module top."""
    start = re.search(rf"\bmodule\s+{top}\b", text)
    if not start:
        raise ValueError(f"the netlist has no module {top}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = {}
    # The keyword must end at a word boundary, so that an instance named
    # input10000 is no port
    for direction, msb, lsb, names in re.findall(
            r"\b(input|output|inout)\b\s*(?:wire\s*)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", body):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip().lstrip("\\")] = (direction, width)
    return ports


# Cell models
# The kit ships Verilog models of its RVT cells only. The LVT and SLVT cells
# have the same functions, so each one used gets a wrapper around its RVT
# twin, written into the run folder.

def kit_model_dir():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return Path(flow_home) / "platforms/asap7/verilog/stdcell"


def model_ports(model_files):
    ports = {}
    for path in model_files:
        text = strip_comments(path.read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)\bendmodule", text, re.S):
            name, order, body = match.groups()
            directions = {}
            for direction, names in re.findall(r"\b(input|output)\s+([^;]+);", body):
                for pin in names.split(","):
                    directions[pin.strip()] = direction
            pins = [pin.strip() for pin in (order or "").split(",") if pin.strip()]
            ports[name] = [(pin, directions.get(pin, "input")) for pin in pins]
    return ports


def cell_models(netlists, folder):
    """Model files for every kit cell of the netlists, wrappers included."""
    model_dir = kit_model_dir()
    model_files = sorted(model_dir.glob("asap7sc7p5t_*_RVT_*.v")) + [model_dir / "empty.v"]
    missing = [str(path) for path in model_files if not path.is_file()]
    if not model_files[:-1] or missing:
        raise FileNotFoundError(f"kit cell models missing in {model_dir}")
    ports = model_ports(model_files)

    masters = set()
    for netlist in netlists:
        for master, _, _ in instances(strip_comments(Path(netlist).read_text())):
            if CELL_SUFFIX.match(master):
                masters.add(master)

    lines = ["`timescale 1ns/10ps", "// LVT and SLVT cells as their RVT twins"]
    unknown = []
    for master in sorted(masters):
        base, flavour = CELL_SUFFIX.match(master).groups()
        twin = f"{base}_ASAP7_75t_R"
        if twin not in ports:
            unknown.append(master)
            continue
        if flavour == "R":
            continue
        pins = ports[twin]
        lines.append(f"module {master} ({', '.join(pin for pin, _ in pins)});")
        for pin, direction in pins:
            lines.append(f"  {direction} {pin};")
        connections = ", ".join(f".{pin}({pin})" for pin, _ in pins)
        lines.append(f"  {twin} u_twin ({connections});")
        lines.append("endmodule")
    if unknown:
        raise ValueError(f"no kit model for {len(unknown)} cells, first {unknown[0]}")
    wrapper = Path(folder) / "cell_flavours.v"
    wrapper.write_text("\n".join(lines) + "\n")
    return [str(path) for path in model_files] + [str(wrapper)]


def macro_models():
    return sorted(str(path) for path in (ROOT / "macros").glob("*.sv"))


# Simulator command

def simulator(netlist):
    """The simulator command line from the environment, with the netlist options."""
    command = os.environ.get("SIM", "").strip()
    if not command:
        raise RuntimeError("SIM is not set; run the check through make")
    words = shlex.split(command)
    if netlist:
        options = os.environ.get("SIM_NETLIST_OPTIONS")
        if options is None:
            raise RuntimeError("SIM_NETLIST_OPTIONS is not set; run the check through make")
        words += shlex.split(options)
    return words


def parameter(name, value):
    option = os.environ.get("SIM_PARAMETER", "").strip()
    if not option:
        raise RuntimeError("SIM_PARAMETER is not set; run the check through make")
    return shlex.split(option) + [f"{name}={value}"]


def run_simulation(command, log, timeout):
    """Exit status and seconds of a simulation, with None for a time-out."""
    started = time.monotonic()
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT,
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        status = None
    except FileNotFoundError as error:
        raise RuntimeError(f"no simulator: {error}") from error
    return status, time.monotonic() - started


# Chains

def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            raise ValueError(f"{path}:{number}: not 'chain position domain instance': {line}")
        chain, position, domain, name = int(fields[0]), int(fields[1]), fields[2], fields[3]
        entry = chains.setdefault(chain, {"domain": domain, "flops": []})
        if entry["domain"] != domain:
            raise ValueError(f"{path}:{number}: chain {chain} is in {entry['domain']} and {domain}")
        if position != len(entry["flops"]):
            raise ValueError(f"{path}:{number}: chain {chain} position {position} out of order")
        entry["flops"].append(name)
    return chains


def inversions(chains, cells):
    """Inversions from scan_in up to each flop, from the output pin that each flop drives."""
    for index, chain in chains.items():
        count = 0
        chain["inverted"] = []
        for name in chain["flops"]:
            if name not in cells:
                raise ValueError(f"chain {index}: {name} is not in the netlist")
            master, body, _ = cells[name]
            if not re.search(r"\.SI\s*\(", body):
                raise ValueError(f"chain {index}: {name} ({master}) has no scan input")
            if re.search(r"\.QN\s*\(", body):
                count += 1
            elif not re.search(r"\.Q\s*\(", body):
                raise ValueError(f"chain {index}: {name} ({master}) drives neither Q nor QN")
            chain["inverted"].append(count & 1)
        chain["inversions"] = count


# Patterns
# Chain c is driven with 0011 repeated, started c places along, and with the
# complement from cycle phase + c on. A chain that is longer or shorter by a
# multiple of four, or that is swapped with another, still misses the
# expected bits around its own change of phase.

def driven(chain, cycle, phase):
    bit = ((cycle - 1 + chain) >> 1) & 1
    return bit ^ 1 if cycle > phase + chain else bit


def expected(chain, cycle, length, inverted, phase):
    source = cycle - length + 1
    if source < 1:
        return None
    return driven(chain, source, phase) ^ inverted


def observed_length(chain, seen, inverted, phase, longest):
    """The chain length that explains the outputs seen, if one does."""
    for length in range(1, 2 * longest + 2):
        compared = 0
        for cycle, value in seen.items():
            want = expected(chain, cycle, length, inverted, phase)
            if want is None:
                continue
            if value != str(want):
                break
            compared += 1
        else:
            if compared > 0:
                return length
    return None


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--top", default="cru")
    parser.add_argument("--out", default=str(ROOT / "build/checks/scan_shift"))
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # Netlist and chain list
    try:
        text = strip_comments(Path(args.netlist).read_text())
        ports = top_ports(text, args.top)
        cells = {plain(name): (master, body, name) for master, name, body in instances(text)}
        chains = read_chains(args.chains)
        inversions(chains, cells)
    except (OSError, ValueError) as error:
        finish(False, f"unreadable input: {error}")

    needed = ["clk_tree", "clk_noc", "clk_reg", "scan_clk", "rst_tree_n", "rst_noc_n", "rst_reg_n",
              "test_mode", "scan_en", "scan_in", "scan_out"]
    absent = [name for name in needed if name not in ports]
    if absent:
        finish(False, f"netlist lacks ports {' '.join(absent)}")
    width = ports["scan_in"][1]
    if ports["scan_out"][1] != width:
        finish(False, f"scan_in has {width} bits and scan_out {ports['scan_out'][1]}")
    unchained = sorted(set(range(width)) - set(chains))
    extra = sorted(set(chains) - set(range(width)))
    if unchained or extra:
        finish(False, f"chain list does not match the {width} scan ports: "
                      f"missing {unchained[:8]} extra {extra[:8]}")
    longest = max(len(chain["flops"]) for chain in chains.values())
    flops = sum(len(chain["flops"]) for chain in chains.values())

    # Wrapper that ties every functional input to 0 and reads every chain
    # flop at the end of the shift
    test_ports = {"clk_tree", "clk_noc", "clk_reg", "scan_clk", "rst_tree_n", "rst_noc_n", "rst_reg_n",
                  "test_mode", "scan_en", "scan_in", "scan_out"}
    connections = []
    for name, (direction, port_width) in ports.items():
        if name in test_ports:
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}({port_width}'d0)")
        else:
            connections.append(f".{name}()")
    snapshots = []
    for index in sorted(chains):
        pins = []
        for name in chains[index]["flops"]:
            _, body, raw = cells[name]
            pin = "QN" if re.search(r"\.QN\s*\(", body) else "Q"
            pins.append(f"dut.{raw} .{pin}")
        snapshots.append(f'    $display("FLOPS {index} %b", {{{", ".join(pins)}}});')
    wrapper = out / "scan_shift_dut.v"
    wrapper.write_text(
        "// The netlist with its functional inputs tied low\n"
        "module scan_shift_dut (\n"
        "  input clk_tree, clk_noc, clk_reg, scan_clk,\n"
        "  input rst_tree_n, rst_noc_n, rst_reg_n,\n"
        "  input test_mode, scan_en, snapshot,\n"
        f"  input [{width - 1}:0] scan_in,\n"
        f"  output [{width - 1}:0] scan_out\n"
        ");\n"
        f"  {args.top} dut (\n    " + ",\n    ".join(connections) + "\n  );\n"
        "  always @(posedge snapshot) begin\n" + "\n".join(snapshots) + "\n  end\n"
        "endmodule\n")

    # Simulation
    phase = 4 * ((longest + 3) // 4) + 4
    cycles = 2 * phase + width + longest
    log = out / "sim.log"
    try:
        files = cell_models([args.netlist], out) + macro_models()
        file_list = out / "files.f"
        file_list.write_text("\n".join(files + [str(Path(args.netlist).resolve()), str(wrapper),
                                                str(ROOT / "tb/scan_shift_tb.sv")]) + "\n")
        command = simulator(netlist=True) + ["-f", str(file_list), "--top", "scan_shift_tb", "--seed", "1"]
        command += parameter("CHAINS", width) + [f"+cycles={cycles}", f"+phase={phase}"]
        status, seconds = run_simulation(command, log, args.timeout)
    except (OSError, ValueError, RuntimeError) as error:
        finish(False, f"can't run: {error}")
    if status is None:
        finish(False, f"simulation timed out after {args.timeout} s, see {log}")

    # Outputs by cycle
    seen = {chain: {} for chain in range(width)}
    held = {}
    done = None
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("SHIFT "):
            fields = line.split()
            if len(fields) != 3 or not fields[1].isdigit() or len(fields[2]) != width:
                finish(False, f"unparsed line in {log}: {line[:80]}")
            cycle, bits = int(fields[1]), fields[2]
            for chain in range(width):
                seen[chain][cycle] = bits[width - 1 - chain].lower()
        elif line.startswith("FLOPS "):
            fields = line.split()
            if len(fields) != 3 or not fields[1].isdigit():
                finish(False, f"unparsed line in {log}: {line[:80]}")
            held[int(fields[1])] = fields[2].lower()
        elif line.startswith("RESULT scan_shift"):
            done = line
    if status != 0 or done is None or f"cycles={cycles}" not in done:
        finish(False, f"simulation ended with status {status} and no result, see {log}")
    if any(len(outputs) != cycles for outputs in seen.values()):
        finish(False, f"simulation gave fewer than {cycles} cycles of outputs, see {log}")
    if sorted(held) != sorted(chains) or any(len(held[index]) != len(chains[index]["flops"]) for index in chains):
        finish(False, f"simulation did not read back every chain flop, see {log}")

    # Comparison
    failing = []
    for index in sorted(chains):
        chain = chains[index]
        length = len(chain["flops"])
        inverted = chain["inversions"] & 1
        misses = 0
        unknown = 0
        compared = 0
        first = None
        for cycle, value in seen[index].items():
            want = expected(index, cycle, length, inverted, phase)
            if want is None:
                continue
            compared += 1
            if value != str(want):
                misses += 1
                unknown += value not in "01"
                if first is None:
                    first = cycle
        if misses:
            other = observed_length(index, seen[index], inverted, phase, longest)
            flipped = observed_length(index, seen[index], inverted ^ 1, phase, longest)
            if other is not None:
                reason = f"behaves as {other} stages"
            elif flipped is not None:
                reason = f"behaves as {flipped} stages with the other polarity"
            else:
                reason = "matches no chain length"
            print(f"chain {index} {chain['domain']} {length} flops, {chain['inversions']} inverting: "
                  f"{misses} of {compared} cycles wrong ({unknown} unknown), first at cycle {first}, {reason}")
            failing.append(index)
            continue

        # Each flop holds the bit driven as many cycles ago as its position
        wrong = [position for position in range(length)
                 if held[index][position] != str(driven(index, cycles - position, phase) ^ chain["inverted"][position])]
        if wrong:
            print(f"chain {index} {chain['domain']}: {len(wrong)} flops hold the wrong bit after the shift, "
                  f"first {chain['flops'][wrong[0]]} at position {wrong[0]}")
            failing.append(index)

    figures = (f"chains={width} flops={flops} longest={longest} cycles={cycles} "
               f"failing={len(failing)} seconds={seconds:.0f}")
    finish(not failing, figures)


if __name__ == "__main__":
    main()
