#!/usr/bin/env python3
"""Four-state reset check of the RTL or of a netlist."""

import argparse
import json
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

# Keep the checkout free of bytecode
sys.dont_write_bytecode = True

from check_scan_shift import ROOT, cell_models, macro_models, parameter, run_simulation, simulator

CHECK = "reset_x"


def finish(name, passed, figures):
    print(f"CHECK {name} {'PASS' if passed else 'FAIL'} {figures}")
    sys.exit(0 if passed else 1)


def rtl_files(copy_to=None):
    design = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / name for name in design["files"]]
    if copy_to is None:
        return [str(path) for path in files]
    copies = []
    for path in files:
        target = Path(copy_to) / path.relative_to(ROOT)
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(path, target)
        copies.append(str(target))
    return copies


def apply_patch(patch, folder):
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", str(folder), "-i", str(Path(patch).resolve())],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise ValueError(f"{patch} does not apply: {(result.stdout + result.stderr).strip().splitlines()[-1:]}")


def netlist_start(netlist, out):
    """Writes the netlist's counterpart of tests/cases/reset_x_start.sv."""
    text = Path(netlist).read_text(errors="replace")
    names = sorted(set(re.findall(r"(\\u_rst_(?:tree|noc|reg)\.(?:third|fourth)\S*)\s", text)))
    domains = sorted({re.match(r"\\u_rst_(\w+)\.", name).group(1) for name in names})
    if len(names) != 6 or domains != ["noc", "reg", "tree"]:
        raise ValueError(f"expected two registered reset stages in each of three domains, found {names}")
    paths = [f"reset_x_tb.gen_netlist.dut.{name} " for name in names]
    lines = ["// Written by scripts/check_reset_x.py from the netlist under check", "module reset_x_start;"]
    for path in paths:
        lines += ["  initial begin",
                  f"    force {path}.QN = 1'b0;",
                  f"    repeat (3) @(posedge {path}.CLK);",
                  f"    release {path}.QN;",
                  "  end"]
    lines.append("endmodule")
    start = out / "reset_x_start.sv"
    start.write_text("\n".join(lines) + "\n")
    return str(start)


def simulate(args, out, patch, echo=True):
    """Runs the bench and returns (passed, unknown outputs, figures)."""
    netlist = args.netlist is not None
    if netlist:
        files = cell_models([args.netlist], out) + macro_models() + [str(Path(args.netlist).resolve())]
        settings = parameter("NETLIST", 1)
    else:
        copy = None
        if patch:
            copy = Path(tempfile.mkdtemp(prefix="rtl_", dir=out))
        files = rtl_files(copy)
        if patch:
            apply_patch(patch, copy)
        # The clock gate wrapper instantiates a kit cell
        files = cell_models([], out) + macro_models() + files
        settings = parameter("NETLIST", 0) + parameter("LEAVES", args.leaves)
    # The reset synchronizers' registered stages start asserted (tests/cases/
    # reset_x_start.sv says why). In a netlist they are cells, whose outputs
    # are held asserted until each stage has been clocked three times.
    tops = ["reset_x_tb", "reset_x_start"]
    extra = [netlist_start(args.netlist, out) if netlist else str(ROOT / "tests/cases/reset_x_start.sv")]
    file_list = out / "files.f"
    file_list.write_text("\n".join(files + [str(ROOT / "tb/reset_x_tb.sv")] + extra) + "\n")

    command = simulator(netlist) + ["-f", str(file_list), "--seed", "1"] + settings
    for top in tops:
        command += ["--top", top]
    command.append(f"+idle_cycles={args.idle_cycles}")
    log = out / "sim.log"
    status, seconds = run_simulation(command, log, args.timeout)
    if status is None:
        return False, [], f"simulation timed out after {args.timeout} s, see {log}"

    unknown = []
    result = None
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("UNKNOWN "):
            unknown.append(line.split()[1])
            if echo:
                print(line)
        elif line.startswith("RESULT reset_x "):
            result = dict(field.split("=", 1) for field in line.split()[2:])
    if result is None or "failing" not in result:
        return False, unknown, f"simulation ended with status {status} and no result, see {log}"
    if int(result["failing"]) != len(unknown):
        return False, unknown, f"result line and UNKNOWN lines disagree, see {log}"
    view = "netlist" if netlist else ("patched RTL" if patch else "RTL")
    figures = (f"{view} outputs={result['outputs']} samples={result['samples']} unknown_outputs={len(unknown)} "
               f"unknown_samples={result['unknown']} idle_cycles={result['idle_cycles']} seconds={seconds:.0f}")
    return status == 0 and not unknown, unknown, figures


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check")
    parser.add_argument("--netlist", help="a netlist in place of the RTL")
    parser.add_argument("--patch", help="a patch applied to a copy of the RTL")
    parser.add_argument("--expect-unknown", metavar="OUTPUT",
                        help="pass only if the patch makes OUTPUT unknown, to show that the check catches it")
    parser.add_argument("--leaves", type=int, default=6)
    parser.add_argument("--idle-cycles", type=int, default=600)
    parser.add_argument("--out", default=str(ROOT / "build/checks/reset_x"))
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    name = f"{CHECK}_fault" if args.expect_unknown else CHECK
    if args.netlist and args.patch:
        finish(name, False, "a patch applies to the RTL only")
    if args.expect_unknown and not (args.patch and re.fullmatch(r"[\w*]+", args.expect_unknown)):
        finish(name, False, "--expect-unknown needs a patch and an output name, with * for any characters")
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    if not args.expect_unknown:
        try:
            passed, unknown, figures = simulate(args, out, args.patch)
        except (OSError, ValueError, RuntimeError) as error:
            finish(name, False, f"can't run: {error}")
        if unknown:
            figures += " including " + ",".join(unknown[:4])
        finish(name, passed, figures)

    # A planted fault must make an output unknown that is known without it
    try:
        clean_folder = out / "clean"
        clean_folder.mkdir()
        _, clean_unknown, _ = simulate(args, clean_folder, None, echo=False)
        patched_folder = out / "patched"
        patched_folder.mkdir()
        passed, unknown, figures = simulate(args, patched_folder, args.patch)
    except (OSError, ValueError, RuntimeError) as error:
        finish(name, False, f"can't run: {error}")
    pattern = args.expect_unknown.replace("*", r"\w*")
    caught = [output for output in unknown if re.fullmatch(pattern, output) and output not in clean_unknown]
    finish(name, bool(caught) and not passed,
           f"{'caught' if caught else 'missed'} {args.expect_unknown} ({len(caught)} outputs), {figures}")

if __name__ == "__main__":
    main()
