#!/usr/bin/env python3
# Equivalence job writer

import argparse
import json
import os
import re
import shutil
import subprocess
import sys


def say(text):
    print(f"equiv: {text}", flush=True)


def fail(text):
    print(f"equiv: error: {text}", file=sys.stderr, flush=True)
    sys.exit(1)


def def_to_verilog(def_path, lefs, run_dir, verilog):
    script = os.path.join(run_dir, "def_to_verilog.tcl")
    with open(script, "w") as out:
        for lef in lefs:
            out.write(f"read_lef {lef}\n")
        out.write(f"read_def {def_path}\n")
        out.write(f"write_verilog {verilog}\n")
    log = os.path.join(run_dir, "def_to_verilog.log")
    say(f"writing the netlist of {def_path}")
    with open(log, "w") as out:
        status = subprocess.run(["openroad", "-no_init", "-exit", script], stdout=out, stderr=subprocess.STDOUT)
    if status.returncode != 0 or not os.path.isfile(verilog):
        fail(f"the layout tool could not write the netlist of {def_path}, see {log}")


def remove_outputs(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        fail(f"no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            fail(f"the netlist has no port {port}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # Turn each declaration into a wire, so that the chain's last stage still has a load to name
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s*(?:\[[^\]]*\])?\s*)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            fail(f"no output declaration of {port} in the netlist")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--remove-output", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[])
    parser.add_argument("--hints")
    parser.add_argument("--wall", type=int, required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    with open(args.design) as source:
        design = json.load(source)
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]
    run_dir = os.path.realpath(args.run)
    run_name = os.path.basename(run_dir)
    os.makedirs(run_dir, exist_ok=True)
    if not os.path.isfile(args.netlist):
        fail(f"no netlist {args.netlist}")

    # Convert a layout database to a netlist
    netlist = os.path.join(run_dir, "netlist.v")
    full = os.path.join(run_dir, "netlist_full.v")
    if args.netlist.endswith(".def"):
        def_to_verilog(os.path.realpath(args.netlist), args.lef, run_dir, full)
    else:
        shutil.copyfile(args.netlist, full)

    # Take the scan outputs off the netlist's copy
    with open(full) as source:
        text = source.read()
    text = remove_outputs(text, top, args.remove_output)
    with open(netlist, "w") as out:
        out.write(text)
    os.remove(full)
    say(f"netlist {args.netlist} copied to {netlist} without {', '.join(args.remove_output)}")

    # Write the job, with paths below the working folder
    holds = {}
    for hold in args.hold:
        name, value = hold.split("=")
        holds[name] = int(value)
    reference = [f"'{run_name}/reference.v'", f"'{run_name}/reference.v.boxes'"]
    candidate = [f"'{run_name}/netlist.v'", f"'{run_name}/reference.v.boxes'"]
    lines = [
        "input_paths:",
        f"  - [{', '.join(reference)}]",
        f"  - [{', '.join(candidate)}]",
        f"verilog_design1_top: {top}",
        f"verilog_design2_top: {top}",
        f"liberty_files: [{', '.join(os.path.realpath(lib) for lib in args.lib)}]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: [{', '.join(clocks)}]",
        "control_rule: off",
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in holds.items()) + "}",
    ]
    if args.hints and os.path.isdir(args.hints):
        lines.append(f"hints: [{os.path.realpath(args.hints)}]")
    else:
        say("no synthesis stages, so the search runs without hints")
    lines += [
        f"report_json: {run_name}/report.json",
        f"log_file: {run_name}/eqcheck.log",
        f"trace_vcd: {run_name}/difference.vcd",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
    ]
    job = os.path.join(run_dir, "job.yaml")
    with open(job, "w") as out:
        out.write("\n".join(lines) + "\n")
    say(f"wrote {job} for clocks {', '.join(clocks)}, holding {', '.join(args.hold)}, within {args.wall} s")


if __name__ == "__main__":
    main()
