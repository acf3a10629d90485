#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# equiv_job.py  Job file and netlist copy for the equivalence check
# ----------------------------------------------------------------------------
# The scan outputs exist only in the stitched netlist, so they are taken off
# a copy of it, as they are off the reference, and scan_en is held at 0.
# Where the reference leaves values open (reads past the end of an array, for
# example), an x of the reference may take any value (golden_x: dont_care);
# the findings that caused it are printed.

import argparse
import os
import re


def remove_output(text, port):
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    ports = [p.strip() for p in header[1].split(",")]
    kept = ", ".join(p for p in ports if p.replace("\\", "") != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    return re.sub(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;",
                  lambda m: f"{m[1]}wire{m[2] or ''} {port};", text, count=1, flags=re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--reset", action="append", default=[])
    parser.add_argument("--reset-cycles", type=int, default=8)
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--findings", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    for port in args.remove_port:
        text = remove_output(text, port)
    with open(os.path.join(args.work, "in", "net.v"), "w") as handle:
        handle.write(text)

    open_kinds = {"x", "undriven", "full_case", "parallel_case"}
    open_values = [line.strip() for line in open(args.findings) if line.split()[:1] and line.split()[0] in open_kinds]
    golden_x = "dont_care" if open_values else "free"
    for line in open_values:
        print(f"open value in the reference: {line}")

    constants = ", ".join(f"{c}: 0" for c in args.constant)
    libraries = ", ".join(f"'{lib}'" for lib in args.lib)
    clocks = ", ".join(f"'{c}'" for c in args.clock)
    resets = ", ".join(f"{r}: 0" for r in args.reset)
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{libraries}]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: [{clocks}]",
        f"constants: {{{constants}}}",
        f"reset: {{{resets}}}",
        f"reset_cycles: {args.reset_cycles}",
        "hints: ['in/stages']",
    ] + (["control_rule: off"] if len(args.clock) > 1 else []) + [
        "report_json: 'report.json'",
        f"budget_wall_s: {args.wall}",
    ]
    with open(os.path.join(args.work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")


if __name__ == "__main__":
    main()
