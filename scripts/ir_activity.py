#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_activity.py  Workload activity renamed onto one level's netlist
# ----------------------------------------------------------------------------

import argparse
import re
import sys

CELL_LINE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
PORT_LINE = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;")
NET_LINE = re.compile(r"^\s*\((\S+)\s+\(T0 (\d+)\)\s+\(T1 (\d+)\).*\(TC (\d+)\)\)\s*$")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


# ----------------------------------------------------------------------------
# RTL activity
# ----------------------------------------------------------------------------
def read_rtl_saif(path):
    """Returns the time steps of the file and a map of dotted names to
    (T0, T1, TC)."""
    activity = {}
    scopes = []
    duration = None
    depth_of_scope = []
    depth = 0
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("(DURATION"):
                duration = int(text.split()[1].rstrip(")"))
            if text.startswith("(INSTANCE"):
                scopes.append(unescape(text.split(None, 1)[1]))
                depth_of_scope.append(depth)
                depth += 1
                continue
            match = NET_LINE.match(line)
            if match:
                name = ".".join(scopes + [unescape(match.group(1))])
                activity[name] = tuple(int(match.group(index)) for index in (2, 3, 4))
                continue
            depth += text.count("(") - text.count(")")
            while depth_of_scope and depth <= depth_of_scope[-1]:
                scopes.pop()
                depth_of_scope.pop()
    if duration is None:
        sys.exit(f"{path}: no DURATION")
    return duration, activity


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def read_netlist(path, module):
    """Returns the port bits of the module and its instances as
    (cell, name, pins)."""
    ports = []
    instances = []
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == module
                continue
            if not inside:
                continue
            if line.startswith("endmodule"):
                break
            port = PORT_LINE.match(line)
            if port:
                if port.group(2):
                    high, low = int(port.group(3)), int(port.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports.append(f"{port.group(5)}[{bit}]")
                else:
                    ports.append(port.group(5))
                continue
            cell = CELL_LINE.match(line)
            if cell and cell.group(1) not in ("wire", "input", "output", "assign"):
                current = [cell.group(1), unescape(cell.group(2).lstrip("\\")), set()]
                instances.append(current)
            if current is not None:
                current[2].update(re.findall(r"\.(\w+)\(", line))
                if line.rstrip().endswith(");"):
                    current = None
    if not instances:
        sys.exit(f"{path}: no module {module} with instances")
    return ports, instances


# ----------------------------------------------------------------------------
# SAIF of the netlist
# ----------------------------------------------------------------------------
def entry(pin, counts, duration, invert=False):
    zero, one, toggles = counts
    high = min(one, duration)
    if invert:
        high = duration - high
    return f"({escape(pin)} (T0 {duration - high}) (T1 {high}) (TC {toggles}))"


def translate(scope, ports, instances, activity, blocks, duration, lines, counts):
    """Appends the netlist's entries under one RTL scope and counts what was
    found."""
    names = [name for name in ports if f"{scope}.{name}" in activity]
    counts["ports"] += len(ports)
    counts["ports_found"] += len(names)
    lines.append("(NET")
    lines.extend(entry(name, activity[f"{scope}.{name}"], duration) for name in names)
    lines.append(")")

    for cell, name, pins in instances:
        if cell in blocks:
            found = [port for port in blocks[cell] if f"{scope}.{name}.{port}" in activity]
            lines.append(f"(INSTANCE {escape(name)} (NET")
            lines.extend(entry(port, activity[f"{scope}.{name}.{port}"], duration) for port in found)
            lines.append("))")
            continue

        # Registers keep their RTL name ahead of the '$' that synthesis adds,
        # and some flops have only an inverted output. A netlist written from
        # the layout is flat, with '/' between the kept modules' names.
        rtl_name = name.replace("/", ".")
        output = "QN" if "QN" in pins else "Q" if "Q" in pins else None
        if output is not None and "CLK" in pins:
            counts["registers"] += 1
            key = f"{scope}.{rtl_name.split('$')[0]}"
            if key in activity:
                counts["registers_found"] += 1
                lines.append(f"(INSTANCE {escape(name)} (NET {entry(output, activity[key], duration, output == 'QN')}))")
            continue

        # Clock gates stand for the gclk output of their wrapper.
        if "GCLK" in pins and rtl_name.endswith(".u_icg"):
            key = f"{scope}.{rtl_name[:-len('.u_icg')]}.gclk"
            counts["gates"] += 1
            if key in activity:
                counts["gates_found"] += 1
                lines.append(f"(INSTANCE {escape(name)} (NET {entry('GCLK', activity[key], duration)}))")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("saif", help="SAIF of the workload window, RTL names")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--scope", action="append", required=True,
                        help="RTL instance, dotted, that the netlist stands for")
    parser.add_argument("--block", action="append", default=[],
                        help="NETLIST:MODULE of a hardened block seen at its pins")
    parser.add_argument("--window", nargs=2, type=float, required=True, metavar=("START_NS", "END_NS"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    _, activity = read_rtl_saif(args.saif)
    ports, instances = read_netlist(args.netlist, args.module)
    blocks = {}
    for block in args.block:
        path, module = block.split(":")
        blocks[module] = read_netlist(path, module)[0]

    # The simulator counts the time ahead of the window as T0, while T1 and
    # the toggle counts start with the window, so the window is the duration.
    duration = int(round((args.window[1] - args.window[0]) * 1000))
    if duration <= 0:
        sys.exit(f"empty window {args.window}")

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', f'(DESIGN "{args.module}")',
             '(PROGRAM_NAME "ir_activity.py")', "(DIVIDER / )", "(TIMESCALE 1 ps)", f"(DURATION {duration})"]
    status = 0
    for scope in args.scope:
        if not any(key.startswith(scope + ".") for key in activity):
            print(f"{args.saif}: no instance {scope}", file=sys.stderr)
            status = 1
            continue
        counts = dict.fromkeys(("ports", "ports_found", "registers", "registers_found", "gates", "gates_found"), 0)
        parts = scope.split(".")
        lines.extend(f"(INSTANCE {escape(part)}" for part in parts)
        translate(scope, ports, instances, activity, blocks, duration, lines, counts)
        lines.extend(")" for _ in parts)
        print(f"{scope}: ports {counts['ports_found']}/{counts['ports']}, "
              f"registers {counts['registers_found']}/{counts['registers']}, "
              f"clock gates {counts['gates_found']}/{counts['gates']}")
    lines.append(")")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
