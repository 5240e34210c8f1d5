#!/usr/bin/env python3
"""Formal proofs that mutants left by the bench change no port after reset."""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
REGISTER_CELLS = ("$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe")
UNRESET_CELLS = ("$dff", "$dffe")


def run(command, log, cwd, timeout):
    with open(log, "w") as out:
        return subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode


def name_of(wire):
    return re.sub(r"[^A-Za-z0-9_]", "_", wire)


def escaped(wire):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", wire):
        return wire
    return "\\" + wire + " "


# One copy of the RTL, flattened, with every register wire as an output
def elaborate(proof, source, module, folder, timeout):
    files = " ".join(str(source / name) for name in proof["files"])
    parameters = " ".join(f"-G {key}={value}" for key, value in proof.get("parameters", {}).items())
    script = folder / f"{module}.ys"
    shared = module.replace("_top", "_shared")
    kept = "".join(f" w:{wire} %ci1 %d" for wire in proof.get("lemmas", {}))
    boxes = "".join(f"read_verilog -sv -lib {ROOT / box}\n" for box in proof.get("boxes", []))

    # Kit cells with a model of their function. The latch's undefined branch
    # is dropped here, in the models alone, so that its data input is the
    # plain enable.
    cells = ""
    if proof.get("cells"):
        cells = ("".join(f"read_verilog -sv {ROOT / cell}\n" for cell in proof["cells"])
                 + "proc\nopt_expr -mux_undef\nopt_clean\n")

    # Gated flops become enabled flops of the ungated clock. That is exact
    # here, because the inputs change only at rising edges, so the enable that
    # the latch holds through the high phase is its value at the edge.
    script.write_text(
        f"{boxes}"
        f"{cells}"
        f"read_slang {files} --top {proof['top']} {parameters}\n"
        f"hierarchy -top {proof['top']}\n"
        "proc\n"
        "flatten\n"
        "opt_clean\n"
        "formalff -declockgate\n"
        "opt_clean\n"
        "cutpoint -blackbox\n"
        "memory -nomap\n"
        "memory_map\n"
        "opt -fast\n"
        "opt_dff\n"
        "opt_clean\n"
        f"rename -top {module}\n"
        f"write_json {module}_ports.json\n"
        "design -save elaborated\n"
        "expose -dff\n"
        f"write_json {module}.json\n"
        f"write_rtlil {module}.il\n"
        "design -load elaborated\n"
        "dffunmap\n"
        "splitnets -driver\n"
        f"expose -evert-dff *{kept}\n"
        "opt_clean\n"
        + "".join(f"expose -dff w:{wire}\n" for wire in proof.get("lemmas", {}))
        + f"rename -top {shared}\n"
        f"write_json {shared}.json\n"
        f"write_rtlil {shared}.il\n")
    status = run(["yosys", "-q", "-s", script.name], folder / f"{module}.log", folder, timeout)
    if status != 0:
        raise RuntimeError(f"synthesis of {module} failed, see {folder / (module + '.log')}")
    ports = json.loads((folder / f"{module}_ports.json").read_text())["modules"][module]["ports"]
    design = json.loads((folder / f"{module}.json").read_text())["modules"][module]

    # Every register must now be on one clock input, with no latch left
    inputs = {bit for info in design["ports"].values() if info["direction"] == "input" for bit in info["bits"]}
    clocks = set()
    for name, cell in design["cells"].items():
        if "latch" in cell["type"].lower():
            raise RuntimeError(f"{module} keeps the latch {name}, a clock gate that was not taken apart")
        if cell["type"].startswith("$") and "CLK" in cell["connections"]:
            clocks.update(cell["connections"]["CLK"])
    if len(clocks) > 1 or not clocks <= inputs:
        raise RuntimeError(f"the registers of {module} are not all on one clock input, see {folder / (module + '.json')}")

    reset_bits = set()
    unreset_bits = set()
    for cell in design["cells"].values():
        if cell["type"] in REGISTER_CELLS:
            target = unreset_bits if cell["type"] in UNRESET_CELLS else reset_bits
            target.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
    registers = {}
    for port, info in design["ports"].items():
        if info["direction"] != "output":
            continue
        bits = info["bits"]
        held = [isinstance(bit, int) and (bit in reset_bits or bit in unreset_bits) for bit in bits]
        loose = [isinstance(bit, int) and bit in unreset_bits for bit in bits]
        if any(held):
            registers[port] = {"width": len(bits), "held": held, "unreset": loose}
    return ports, registers


def same(wire, flags):
    signal = name_of(wire)
    if all(flags):
        return f"gold__{signal} == gate__{signal}"
    return f"((gold__{signal} ^ gate__{signal}) & {mask(flags)}) == '0"


def mask(flags):
    value = sum(1 << index for index, flag in enumerate(flags) if flag)
    return f"{len(flags)}'h{value:x}"


def reset_prologue(lines):
    lines.append("  // Reset: two edges at the start, and every later pulse at least two edges long")
    lines.append("  logic [1:0] age = 2'd0;")
    lines.append("  logic rst_1 = 1'b0;")
    lines.append("  logic rst_2 = 1'b0;")
    lines.append("  always_ff @(posedge clk) begin")
    lines.append("    if (age != 2'd3) age <= age + 2'd1;")
    lines.append("    rst_1 <= rst;")
    lines.append("    rst_2 <= rst_1;")
    lines.append("  end")
    lines.append("  always_comb begin")
    lines.append("    if (age < 2'd2) assume (rst);")
    lines.append("    if (rst_1 && !rst_2) assume (rst);")
    lines.append("  end")
    lines.append("")


def wrapper(proof, gold_ports, gold_registers, gate_registers, env_text):
    lines = ["module proof_top ("]
    inputs = [(port, info) for port, info in gold_ports.items() if info["direction"] == "input"]
    outputs = [(port, info) for port, info in gold_ports.items() if info["direction"] == "output"]
    lines.append(",\n".join(f"  input logic [{len(info['bits']) - 1}:0] {port}" for port, info in inputs))
    lines.append(");")
    lines.append("")
    reset_prologue(lines)
    copies = ["gold"] if proof["kind"] == "invariant" else ["gold", "gate"]
    registers = {"gold": gold_registers, "gate": gate_registers}
    overrides = proof.get("gate_inputs", {})
    for copy in copies:
        for port, info in outputs:
            lines.append(f"  logic [{len(info['bits']) - 1}:0] {copy}_{port};")
        for wire, info in registers[copy].items():
            if wire not in gold_ports:
                lines.append(f"  logic [{info['width'] - 1}:0] {copy}__{name_of(wire)};")
        lines.append("")
    for copy in copies:
        connections = []
        for port, info in inputs:
            value = overrides.get(port, port) if copy == "gate" else port
            connections.append(f"    .{escaped(port)}({value})")
        for port, info in outputs:
            connections.append(f"    .{escaped(port)}({copy}_{port})")
        for wire in registers[copy]:
            if wire not in gold_ports:
                connections.append(f"    .{escaped(wire)}({copy}__{name_of(wire)})")
        lines.append(f"  {copy}_top {copy} (")
        lines.append(",\n".join(connections))
        lines.append("  );")
        lines.append("")
    # Outputs of registers are also reachable under the register names
    for copy in copies:
        for wire in registers[copy]:
            if wire in gold_ports:
                width = registers[copy][wire]["width"]
                lines.append(f"  wire [{width - 1}:0] {copy}__{name_of(wire)} = {copy}_{wire};")
    lines.append("")
    if proof["kind"] == "miter":
        paired = [wire for wire in gold_registers if wire in gate_registers
                  and gold_registers[wire]["width"] == gate_registers[wire]["width"]]
        lines.append("  // Both copies power up alike, and registers without a reset hold the same")
        lines.append("  // values in both once the first reset edge has passed")
        lines.append("  always_comb begin")
        lines.append("    if (age == 2'd0) begin")
        for wire in paired:
            held = [a and b for a, b in zip(gold_registers[wire]["held"], gate_registers[wire]["held"])]
            lines.append(f"      assume ({same(wire, held)});")
        lines.append("    end")
        lines.append("    if (age == 2'd1) begin")
        for wire in paired:
            both = [a and b for a, b in zip(gold_registers[wire]["unreset"], gate_registers[wire]["unreset"])]
            if any(both):
                lines.append(f"      assume ({same(wire, both)});")
        lines.append("    end")
        lines.append("  end")
        lines.append("")
        lines.append("  // Ports")
        lines.append("  always_comb begin")
        for port, info in outputs:
            lines.append(f"    port_{port}: assert (gold_{port} == gate_{port});")
        lines.append("  end")
        lines.append("")
    if env_text:
        lines.append("  // Environment and properties of this proof")
        lines.append(env_text.rstrip())
        lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Both copies read one set of registers. Each step checks that the two copies
# load the same values into them, so by induction the real copies hold equal
# registers, apart from the listed ones, which keep their own registers and a
# condition under which they may differ.
def shared_wrapper(proof, folder, gold_ports, gold_registers, gate_registers, env_text):
    designs = {}
    for copy in ("gold", "gate"):
        module = f"{copy}_shared"
        designs[copy] = json.loads((folder / f"{module}.json").read_text())["modules"][module]["ports"]
    inputs = [(port, info) for port, info in gold_ports.items() if info["direction"] == "input"]
    outputs = [(port, info) for port, info in gold_ports.items() if info["direction"] == "output"]
    states = {}
    for port, info in designs["gold"].items():
        if port.endswith(".q") and info["direction"] == "input":
            states[port[:-2]] = len(info["bits"])
    gate_states = {port[:-2]: len(info["bits"]) for port, info in designs["gate"].items()
                   if port.endswith(".q") and info["direction"] == "input"}
    if states != gate_states:
        missing = sorted(set(states) ^ set(gate_states))
        raise RuntimeError(f"the copies' registers do not pair up: {missing[:10]}")
    lemmas = proof.get("lemmas", {})
    overrides = proof.get("gate_inputs", {})

    lines = ["module proof_top ("]
    lines.append(",\n".join(f"  input logic [{len(info['bits']) - 1}:0] {port}" for port, info in inputs))
    lines.append(");")
    lines.append("")
    reset_prologue(lines)
    for wire, width in states.items():
        signal = name_of(wire)
        lines.append(f"  logic [{width - 1}:0] state__{signal};")
        lines.append(f"  logic [{width - 1}:0] gold_next__{signal};")
        lines.append(f"  logic [{width - 1}:0] gate_next__{signal};")
        lines.append(f"  wire [{width - 1}:0] gold__{signal} = state__{signal};")
        lines.append(f"  wire [{width - 1}:0] gate__{signal} = state__{signal};")
    lines.append("  always_ff @(posedge clk) begin")
    for wire in states:
        lines.append(f"    state__{name_of(wire)} <= gold_next__{name_of(wire)};")
    lines.append("  end")
    lines.append("")
    for copy in ("gold", "gate"):
        for port, info in outputs:
            if port not in states:
                lines.append(f"  logic [{len(info['bits']) - 1}:0] {copy}_{port};")
        for wire in lemmas:
            lines.append(f"  logic [{gold_registers[wire]['width'] - 1}:0] {copy}__{name_of(wire)};")
    lines.append("")
    for copy in ("gold", "gate"):
        connections = []
        for port, info in inputs:
            value = overrides.get(port, port) if copy == "gate" else port
            connections.append(f"    .{escaped(port)}({value})")
        for port, info in designs[copy].items():
            if port.endswith(".q") and info["direction"] == "input":
                connections.append(f"    .{escaped(port)}(state__{name_of(port[:-2])})")
            elif port.endswith(".d") and info["direction"] == "output":
                connections.append(f"    .{escaped(port)}({copy}_next__{name_of(port[:-2])})")
            elif port in lemmas:
                connections.append(f"    .{escaped(port)}({copy}__{name_of(port)})")
            elif port in gold_ports and info["direction"] == "output" and port not in states:
                connections.append(f"    .{escaped(port)}({copy}_{port})")
        lines.append(f"  {copy}_shared {copy} (")
        lines.append(",\n".join(connections))
        lines.append("  );")
        lines.append("")
    # An output that is itself a register is read from the shared state
    for port, info in outputs:
        if port in states:
            lines.append(f"  wire [{len(info['bits']) - 1}:0] gold_{port} = state__{name_of(port)};")
            lines.append(f"  wire [{len(info['bits']) - 1}:0] gate_{port} = state__{name_of(port)};")
    lines.append("")
    lines.append("  // The listed registers power up alike, and those without a reset hold the")
    lines.append("  // same values once the first reset edge has passed")
    lines.append("  always_comb begin")
    lines.append("    if (age == 2'd0) begin")
    for wire in lemmas:
        lines.append(f"      assume ({same(wire, gold_registers[wire]['held'])});")
    lines.append("    end")
    lines.append("    if (age == 2'd1) begin")
    for wire in lemmas:
        both = [a and b for a, b in zip(gold_registers[wire]["unreset"], gate_registers[wire]["unreset"])]
        if any(both):
            lines.append(f"      assume ({same(wire, both)});")
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("  // Ports, next register values and the listed registers")
    lines.append("  always_comb begin")
    lines.append("    if (age != 2'd0) begin")
    for port, info in outputs:
        lines.append(f"      port_{port}: assert (gold_{port} == gate_{port});")
    lines.append("    end")
    for wire, width in states.items():
        signal = name_of(wire)
        reset_flags = [True] * width
        part = re.fullmatch(r"(.+)\[(\d+)(?::(\d+))?\]", wire)
        if wire in gold_registers and gold_registers[wire]["width"] == width:
            reset_flags = [not loose for loose in gold_registers[wire]["unreset"]]
        elif part and part.group(1) in gold_registers:
            high = int(part.group(2))
            low = int(part.group(3)) if part.group(3) else high
            loose = gold_registers[part.group(1)]["unreset"][low:high + 1]
            if len(loose) == width:
                reset_flags = [not flag for flag in loose]
        if any(reset_flags):
            lines.append(f"    next_reset_{signal}: assert (((gold_next__{signal} ^ gate_next__{signal}) & {mask(reset_flags)}) == '0);")
        if not all(reset_flags):
            lines.append(f"    if (age != 2'd0) next_{signal}: assert (gold_next__{signal} == gate_next__{signal});")
    for wire, condition in lemmas.items():
        lines.append(f"    lemma_{name_of(wire)}: assert ({same(wire, gold_registers[wire]['held'])} || ({condition}));")
    lines.append("  end")
    lines.append("")
    if env_text:
        lines.append("  // Environment and properties of this proof")
        lines.append(env_text.rstrip())
        lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def sby_file(mode, depth, timeout, design="top", top="proof_top.sv", engine="smtbmc yices"):
    return (
        "[options]\n"
        f"mode {mode}\n"
        f"depth {depth}\n"
        f"timeout {timeout}\n"
        "\n"
        "[engines]\n"
        f"{engine}\n"
        "\n"
        "[script]\n"
        f"read_rtlil gold_{design}.il\n"
        f"read_rtlil gate_{design}.il\n"
        + f"read -formal {top}\n"
        "prep -top proof_top\n"
        "flatten\n"
        "opt -fast\n"
        "\n"
        "[files]\n"
        f"gold_{design}.il\n"
        f"gate_{design}.il\n"
        f"{top}\n")


def sby_status(folder):
    log = folder / "logfile.txt"
    text = log.read_text() if log.exists() else ""
    verdict = "UNKNOWN"
    match = re.search(r"DONE \((\w+), rc=\d+\)", text)
    if match:
        verdict = match.group(1)
    steps = [int(step) for step in re.findall(r"Checking assertions in step (\d+)", text)]
    failed = re.findall(r"Assert failed in \S+: (.*)", text)
    return verdict, (max(steps) if steps else -1), failed, text


def prove(proof, out, timeout):
    folder = out / proof["name"]
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)

    # Mutated copy of the RTL, from the patch
    source = ROOT
    gate_source = folder / "mutated"
    gate_source.mkdir()
    for name in proof["files"]:
        target = gate_source / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / name, target)
    if "patch" in proof:
        status = run(["patch", "-p1", "-d", str(gate_source), "-i", str(ROOT / proof["patch"])],
                     folder / "patch.log", folder, 60)
        if status != 0:
            raise RuntimeError(f"the patch {proof['patch']} does not apply, see {folder / 'patch.log'}")

    gold_ports, gold_registers = elaborate(proof, source, "gold_top", folder, timeout)
    gate_registers = {}
    if proof["kind"] == "miter":
        _, gate_registers = elaborate(proof, gate_source, "gate_top", folder, timeout)
    else:
        (folder / "gate_top.il").write_text("")
        (folder / "gate_shared.il").write_text("")
    env_text = (ROOT / proof["env"]).read_text() if "env" in proof else ""
    (folder / "proof_top.sv").write_text(wrapper(proof, gold_ports, gold_registers, gate_registers, env_text))

    results = {}

    # Bounded search for a difference, with the port assertions alone
    bmc_depth = proof.get("bmc_depth", 20)
    start = time.time()
    (folder / "bmc.sby").write_text(sby_file("bmc", bmc_depth, timeout))
    run(["sby", "-f", "bmc.sby"], folder / "bmc.out", folder, timeout + 60)
    verdict, step, failed, _ = sby_status(folder / "bmc")
    results["bmc"] = (verdict, step, failed, time.time() - start)
    if verdict == "FAIL":
        return "FAIL", results, folder
    if verdict != "PASS":
        return "UNDECIDED", results, folder

    # Unbounded proof by induction: the invariant's own assertions, or the
    # copies on shared registers
    start = time.time()
    if proof["kind"] == "miter":
        (folder / "proof_shared.sv").write_text(
            shared_wrapper(proof, folder, gold_ports, gold_registers, gate_registers, env_text))
        (folder / "prove.sby").write_text(
            sby_file("prove", proof.get("induction_depth", 4), timeout, "shared", "proof_shared.sv",
                     proof.get("prove_engine", "smtbmc yices")))
    else:
        (folder / "prove.sby").write_text(sby_file("prove", proof.get("induction_depth", 4), timeout))
    run(["sby", "-f", "prove.sby"], folder / "prove.out", folder, timeout + 60)
    verdict, step, failed, _ = sby_status(folder / "prove")
    results["prove"] = (verdict, step, failed, time.time() - start)
    if verdict != "PASS":
        return "UNDECIDED", results, folder

    # Cases that the environment must still allow, so that the proof is not
    # empty
    if "cover_depth" in proof:
        start = time.time()
        (folder / "cover.sby").write_text(sby_file("cover", proof["cover_depth"], timeout))
        run(["sby", "-f", "cover.sby"], folder / "cover.out", folder, timeout + 60)
        verdict, step, failed, text = sby_status(folder / "cover")
        results["cover"] = (verdict, step, re.findall(r"Unreached cover statement at (.*)", text), time.time() - start)
        if verdict != "PASS":
            return "UNDECIDED", results, folder
    return "PASS", results, folder


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default="tests/cases/mutant_proofs.toml")
    parser.add_argument("--out", default="build/prove_mutants")
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only when every selected mutant comes out as a difference")
    arguments = parser.parse_args()

    cases = tomllib.loads((ROOT / arguments.cases).read_text())
    out = (ROOT / arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    verdicts = {}
    for proof in cases["proof"]:
        mutant = proof["mutant"]
        if arguments.only and mutant not in arguments.only and proof["name"] not in arguments.only:
            continue
        try:
            verdict, results, folder = prove(proof, out, arguments.timeout)
        except Exception as error:
            verdict, results, folder = "UNDECIDED", {}, out / proof["name"]
            print(f"proof {proof['name']}: {error}")
        for task, (state, step, failed, seconds) in results.items():
            print(f"proof {proof['name']} {task}: {state}, step {step}, {seconds:.0f} s"
                  + (f", failed: {'; '.join(failed)}" if failed else ""))
        bound = results.get("bmc", ("", -1, [], 0))[1]
        verdicts.setdefault(mutant, []).append((proof["name"], verdict, bound, folder))

    status = 0

    # Properties that the proofs above take as assumptions
    for lemma in cases.get("lemma", []):
        if arguments.only and lemma["name"] not in arguments.only:
            continue
        folder = out / lemma["name"]
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        start = time.time()
        try:
            # A patched lemma runs on a copy of its files
            source = ROOT
            if "patch" in lemma:
                source = folder / "source"
                for name in lemma["files"]:
                    (source / name).parent.mkdir(parents=True, exist_ok=True)
                    shutil.copy(ROOT / name, source / name)
                if run(["patch", "-p1", "-d", str(source), "-i", str(ROOT / lemma["patch"])],
                       folder / "patch.log", folder, 60) != 0:
                    raise RuntimeError(f"the patch {lemma['patch']} does not apply")
            run(["sby", "-f", "-d", str(folder / "proof"), str(ROOT / lemma["sby"])], folder / "sby.out", source,
                arguments.timeout + 60)
            verdict, _, failed, _ = sby_status(folder / "proof")
        except Exception as error:
            verdict, failed = "UNDECIDED", [str(error)]
        line = f"LEMMA {lemma['name']} {verdict}: {lemma['claim']} ({time.time() - start:.0f} s)"
        print(line + (f", failed: {'; '.join(failed)}" if failed else ""))
        if (verdict == "FAIL") != arguments.expect_fail or verdict not in ("PASS", "FAIL"):
            status = 1

    for mutant, parts in verdicts.items():
        states = [verdict for _, verdict, _, _ in parts]
        bound = min(step for _, _, step, _ in parts)
        if "FAIL" in states:
            overall = "FAIL"
            name, _, step, folder = next(part for part in parts if part[1] == "FAIL")
            detail = f"difference at the ports in cycle {step} ({name}, trace {folder / 'bmc/engine_0/trace.vcd'})"
        elif all(state == "PASS" for state in states):
            overall = "PASS"
            detail = f"proved by induction, no difference in the bounded search to cycle {bound}"
        else:
            overall = "UNDECIDED"
            detail = f"no difference to cycle {bound}, " + ", ".join(f"{name} {verdict}" for name, verdict, _, _ in parts)
        print(f"MUTANT {mutant} {overall}: {detail}")
        if arguments.expect_fail:
            if overall != "FAIL":
                status = 1
        elif overall != "PASS":
            status = 1
    if not verdicts and not cases.get("lemma"):
        print("no proof was selected")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
