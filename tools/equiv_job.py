#!/usr/bin/env python3
"""Equivalence job for eqcheck"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path


def slow_libraries(platform_dir):
    """Every slow-corner library that a netlist of the flow can hold, SRAMs last."""
    lib_dir = Path(platform_dir) / "lib" / "NLDM"
    found = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("SEQ", "INVBUF", "SIMPLE", "AO", "OA"):
            found += sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_2*.lib*"))
    found += [lib_dir / "fakeram7_64x256.lib", lib_dir / "fakeram_256x128.lib"]
    missing = [str(path) for path in found if not path.is_file()]
    if missing or len(found) < 17:
        sys.exit(f"equiv_job: libraries missing in {lib_dir}: {missing}")
    return [str(path.resolve()) for path in found]


def without_outputs(text, top, ports):
    """The netlist with the named outputs of the top turned into inner wires."""
    header = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        sys.exit(f"equiv_job: module {top} not found in the netlist")
    body_end = text.index("endmodule", header.end())
    body = text[header.end():body_end]
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) != len(names) - len(ports):
        sys.exit(f"equiv_job: ports {ports} are not all in the header of {top}")
    for port in ports:
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", body, flags=re.M)
        if count != 1:
            sys.exit(f"equiv_job: no single output declaration of {port} in {top}")
    head = text[:header.start()] + f"module {top}(" + ", ".join(kept) + ");"
    return head + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized or placed netlist")
    parser.add_argument("--design", required=True, help="design description with the RTL file list")
    parser.add_argument("--work", required=True, help="folder for the job, outside any link")
    parser.add_argument("--stages", help="synthesis stages, as hints")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="INPUT=VALUE")
    parser.add_argument("--remove-port", action="append", default=[], help="scan outputs")
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--budget", type=int, default=3600, help="wall-clock budget in seconds")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--synth", default="gatesyn")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    args = parser.parse_args()

    # Read the RTL file list
    design = json.loads(Path(args.design).read_text())
    sources = [str(Path(name).resolve()) for name in design["files"]]
    for name in sources:
        if not Path(name).is_file():
            sys.exit(f"equiv_job: {name} from {args.design} is missing")
    print(f"equiv_job: {args.top}, {len(sources)} RTL files, netlist {args.netlist}")

    # Lay out the working folder
    work = Path(args.work).resolve()
    inputs = work / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)
    libraries = slow_libraries(args.platform)

    # Write the reference
    reference = inputs / "ref.v"
    command = [args.synth, "ref", "--top", args.top, "-o", str(reference), "--findings", str(inputs / "ref.findings")]
    command += [word for lib in libraries for word in ("--lib", lib)]
    command += [word for box in args.blackbox for word in ("--blackbox", box)]
    command += [word for port in args.remove_port for word in ("--remove-port", port)]
    print("equiv_job: writing the reference")
    result = subprocess.run(command + sources, cwd=work)
    if result.returncode != 0:
        sys.exit(f"equiv_job: the reference was refused (exit {result.returncode})")

    # Copy the netlist without the scan outputs
    netlist = Path(args.netlist).read_text()
    (inputs / "net.v").write_text(without_outputs(netlist, args.top, args.remove_port))

    # Copy the stages
    hints = []
    if args.stages:
        shutil.copytree(Path(args.stages).resolve(), inputs / "stages")
        hints = ["in/stages"]

    # Choose how an x of the RTL is read
    # An x that the RTL leaves open may take any value in the netlist; eqcheck prints that it was let off.
    findings = (inputs / "ref.findings").read_text().split("\n")
    open_values = sorted({line.split()[0] for line in findings if line.split()[:1] and line.split()[0] in
                          ("x", "undriven", "full_case", "parallel_case")})
    golden_x = "dont_care" if open_values else "free"
    if open_values:
        print(f"equiv_job: the reference has {', '.join(open_values)}, so golden_x is dont_care")

    # Write the job
    holds = dict(item.split("=", 1) for item in args.hold)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libraries) + "]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in args.clock) + "]",
    ]
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if holds:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in holds.items()) + "}")
    if hints:
        lines.append("hints: [" + ", ".join(f"'{hint}'" for hint in hints) + "]")
    lines += [
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (work / "job.yaml").write_text("\n".join(lines) + "\n")
    print(f"equiv_job: wrote {work / 'job.yaml'}")


if __name__ == "__main__":
    main()
