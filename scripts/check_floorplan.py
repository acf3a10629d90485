#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py  Placed design held to the floorplan targets
# ----------------------------------------------------------------------------

import argparse
import bisect
import fnmatch
import json
import os
import re
import sys
from collections import defaultdict

# DEF orientation names of R0 and MY
ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

SRAM_Y_GRID = 2.16

SLICE_SIDES = {
    "north": ["scan_in*", "scan_out*"],
    "south": ["clk", "rst_n", "scan_en", "bist_*", "hold", "busy", "busy_in*", "mdreq_stall", "done",
              "slice_id*"],
    "west": ["lane0_in_*", "lane1_in_*", "chain_in_*", "mdreq_in_*", "mdrsp_out_*"],
    "east": ["lane0_out_*", "lane1_out_*", "chain_out_*", "mdreq_out_*", "mdrsp_in_*"],
}
TOP_SIDES = {
    "west": ["lz0_*", "lz1_*", "apb_*", "scan_*", "test_mode", "clk", "rst_n"],
    "east": ["wr_*", "md_*"],
}
# West and east partners of the pins that pass through the slice
PASS_PAIRS = [("lane0_in_", "lane0_out_"), ("lane1_in_", "lane1_out_"), ("chain_in_", "chain_out_"),
              ("mdreq_in_", "mdreq_out_"), ("mdrsp_out_", "mdrsp_in_")]
PASS_PREFIXES = tuple(prefix for pair in PASS_PAIRS for prefix in pair)
CHAIN_PREFIXES = PASS_PREFIXES[4:]
# Least share of the edge's height that the chain pins must span
CHAIN_SPAN = 0.9


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None
    return sizes


def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [s.split() for s in match[1].split(";") if s.strip()]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(v) / units for v in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    rows = []
    for words in re.findall(r"^ROW\s+(.*?);", text, re.M):
        words = words.split()
        x, y = float(words[2]) / units, float(words[3]) / units
        count, step = int(words[6]), float(words[10]) / units
        rows.append((x, y, x + count * step))

    components = []
    for words in statements(text, "COMPONENTS"):
        if words[0] != "-":
            continue
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (float(words[index + 2]) / units, float(words[index + 3]) / units, words[index + 5])
        components.append((name, master, place))

    pins = {}
    for words in statements(text, "PINS"):
        if words[0] != "-":
            continue
        name = words[1]
        layer = None
        box = None
        place = None
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
                box = [float(words[index + k]) / units for k in (3, 4, 7, 8)]
            if word in ("PLACED", "FIXED"):
                place = (float(words[index + 2]) / units, float(words[index + 3]) / units)
        pins[name.replace("\\", "")] = (layer, place, box)

    nets = {}
    for words in statements(text, "NETS"):
        if words[0] != "-":
            continue
        net = words[1]
        for index, word in enumerate(words):
            if word == "(" and index + 2 < len(words):
                owner, pin = words[index + 1], words[index + 2]
                key = "PIN" if owner == "PIN" else owner.replace("\\", "")
                nets[(key, pin.replace("\\", ""))] = net
    return die, rows, components, pins, nets


def read_chains(path):
    chains = defaultdict(list)
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        chain, position, instance = line.split()[:3]
        chains[int(chain)].append(instance)
    return chains


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Result:
    def __init__(self):
        self.failures = []

    def check(self, rule, condition, detail):
        status = "pass" if condition else "FAIL"
        print(f"{status:<5} {rule:<18} {detail}")
        if not condition:
            self.failures.append(rule)


def pin_side(place, die, tolerance=0.2):
    x, y = place
    if abs(y - die[3]) <= tolerance:
        return "north"
    if abs(y - die[1]) <= tolerance:
        return "south"
    if abs(x - die[0]) <= tolerance:
        return "west"
    if abs(x - die[2]) <= tolerance:
        return "east"
    return "inside"


def expected_side(name, sides):
    for side, patterns in sides.items():
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return side
    return None


def check_pins(result, pins, die, sides, max_layer):
    wrong = []
    unplaced = []
    high = []
    for name, (layer, place, _box) in pins.items():
        if name in ("VDD", "VSS"):
            continue
        if place is None:
            unplaced.append(name)
            continue
        side = pin_side(place, die)
        want = expected_side(name, sides)
        if side != want:
            wrong.append(f"{name} on {side}, wants {want}")
        if layer not in LAYER_ORDER or LAYER_ORDER.index(layer) > LAYER_ORDER.index(max_layer):
            high.append(f"{name} on {layer}")
    result.check("pins placed", not unplaced, f"{len(unplaced)} unplaced {unplaced[:3]}")
    result.check("pin sides", not wrong, f"{len(wrong)} on a wrong edge {wrong[:3]}")
    result.check("pin layers", not high, f"{len(high)} above {max_layer} {high[:3]}")


def trace_chains(chains, components, nets, port_base):
    # Follows each SI back through buffers and inverter pairs, which repair
    # may have put in, to the QN of the flop before it or to the chain's
    # scan_in port. An odd number of inverters would change the chain's
    # recorded polarity, so it counts as broken too.
    masters = {name.replace("\\", ""): master for name, master, _ in components}
    members = defaultdict(list)
    for (owner, pin), net in nets.items():
        members[net].append((owner, pin))
    broken = []
    for chain, names in chains.items():
        previous = ("PIN", f"scan_in[{port_base + chain}]")
        for name in names:
            name = name.replace("\\", "")
            net = nets.get((name, "SI"))
            inversions = 0
            for _hop in range(16):
                if net is None or previous in members[net]:
                    break
                drivers = [owner for owner, pin in members[net]
                           if pin == "Y" and masters.get(owner, "").startswith(("BUF", "HB", "INV"))]
                if not drivers:
                    net = None
                    break
                inversions += masters[drivers[0]].startswith("INV")
                net = nets.get((drivers[0], "A"))
            if net is None or previous not in members[net] or inversions % 2:
                broken.append(name)
            previous = (name, "QN")
    return broken


def check_chains(result, chains, components, expected, sync_first, nets, port_base):
    flops = {name.replace("\\", "") for name, master, _ in components if master.startswith("SDF")}
    lengths = [len(chains[k]) for k in sorted(chains)]
    result.check("scan chains", len(chains) == expected, f"{len(chains)} chains, {expected} wanted")
    balanced = bool(lengths) and max(lengths) - min(lengths) <= 1
    result.check("scan balance", balanced, f"lengths {lengths}")
    stitched = {name.replace("\\", "") for chain in chains.values() for name in chain}
    result.check("scan coverage", stitched == flops,
                 f"{len(stitched)} stitched of {len(flops)} scan flops")
    ends = [chain[-1] for chain in chains.values() if chain and sync_first in chain[-1]]
    result.check("scan chain ends", not ends, f"{len(ends)} end on a synchroniser's first stage")
    broken = trace_chains(chains, components, nets, port_base)
    result.check("scan wiring", not broken, f"{len(broken)} flops whose SI is not wired to the chain {broken[:3]}")


def area_of(components, sizes):
    cells = 0.0
    macros = 0.0
    for _name, master, _place in components:
        if master not in sizes:
            raise SystemExit(f"no size for {master}")
        width, height = sizes[master]
        if master.startswith(("fakeram", "junco_slice")):
            macros += width * height
        else:
            cells += width * height
    return cells, macros


def box_of(place, size):
    x, y, orient = place
    width, height = size
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_keepouts(result, rows, components, macro_boxes, halo_x, halo_y, row_height=0.27):
    intruding = []
    for box in macro_boxes:
        keepout = (box[0] - halo_x + 0.001, box[1] - halo_y + 0.001, box[2] + halo_x - 0.001, box[3] + halo_y - 0.001)
        for x0, y, x1 in rows:
            if overlaps(keepout, (x0, y, x1, y + row_height)):
                intruding.append((x0, y))
    result.check("keep-outs", not intruding, f"{len(intruding)} rows inside a macro keep-out")


def check_taps(result, components, sizes, tap_prefix, distance):
    taps = defaultdict(list)
    cells = []
    for _name, master, place in components:
        if place is None or master.startswith(("fakeram", "junco_slice")):
            continue
        centre = place[0] + sizes[master][0] / 2
        if master.startswith(tap_prefix):
            taps[round(place[1], 3)].append(centre)
        else:
            cells.append((round(place[1], 3), centre))
    for row in taps.values():
        row.sort()
    far = 0
    for y, x in cells:
        row = taps.get(y, [])
        index = bisect.bisect_left(row, x)
        nearest = min((abs(row[i] - x) for i in (index - 1, index) if 0 <= i < len(row)), default=float("inf"))
        if nearest > distance:
            far += 1
    result.check("taps", far == 0, f"{far} of {len(cells)} cells farther than {distance} um from a tap in their row")


# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
def check_slice(args, result, die, rows, components, pins, sizes):
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + 0.27)
    cells, macros = area_of(components, sizes)
    utilization = 100.0 * (cells + macros) / ((core[2] - core[0]) * (core[3] - core[1]))
    result.check("utilization", abs(utilization - args.utilization) <= args.tolerance,
                 f"{utilization:.1f}% against {args.utilization} +/- {args.tolerance}")

    srams = [(name, master, place) for name, master, place in components if master.startswith("fakeram")]
    boxes = {}
    for name, master, place in srams:
        boxes[name] = (master, ORIENT[place[2]], box_of(place, sizes[master]))
    staging = sorted((v for v in boxes.values() if v[0] == "fakeram_256x128"), key=lambda v: v[2][0])
    lower = sorted((v for v in boxes.values() if v[0] != "fakeram_256x128"), key=lambda v: v[2][0])
    result.check("macro count", len(staging) == 2 and len(lower) == 2, f"{len(staging)} staging, {len(lower)} others")
    if len(staging) == 2 and len(lower) == 2:
        orients = [v[1] for v in staging] + [v[1] for v in lower]
        result.check("macro orientation", orients == ["R0", "MY", "R0", "MY"],
                     f"west to east {orients}, wants R0 MY at both edges")
        # The SRAMs stand on a 2.16 um grid so that their pins meet the M4
        # tracks, so an edge SRAM may lie up to one grid step inside the core.
        north = all(-0.001 <= core[3] - v[2][3] < SRAM_Y_GRID for v in staging)
        south = all(-0.001 <= v[2][1] - core[1] < SRAM_Y_GRID for v in lower)
        result.check("macro edges", north and south, "staging on the north edge, validity and metadata on the south")
        # Back to back, apart by at least the M4 wide-metal spacing of their
        # obstructions (0.072 um) and by less than 0.2 um
        gaps = [staging[1][2][0] - staging[0][2][2], lower[1][2][0] - lower[0][2][2]]
        adjacent = all(0.072 <= gap < 0.2 for gap in gaps)
        result.check("macro pairs", adjacent,
                     f"gaps {', '.join(f'{gap:.3f}' for gap in gaps)} um, each pair back to back, 0.072 to 0.2 um apart")
    check_keepouts(result, rows, components, [v[2] for v in boxes.values()], args.halo, args.halo)
    check_taps(result, components, sizes, "TAPCELL", args.tap_distance)

    check_pins(result, pins, die, SLICE_SIDES, args.max_layer)
    check_pairs(result, pins)
    check_pass_order(result, pins, die)


# Each west pin of a pass-through pair has its east partner at its height and
# on its layer, so that the hop to the next slice runs straight across the
# gap, and no east pin is left without a west partner.
def check_pairs(result, pins):
    uneven = []
    for west, east in PASS_PAIRS:
        for name, (layer, place, _box) in pins.items():
            if name.startswith(west) and place:
                partner = pins.get(east + name[len(west):])
                if not partner or not partner[1] or abs(partner[1][1] - place[1]) > 0.01 or partner[0] != layer:
                    uneven.append(name)
            elif name.startswith(east) and west + name[len(east):] not in pins:
                uneven.append(name)
    result.check("pair heights", not uneven, f"{len(uneven)} pass-through pins without a partner at equal height "
                 f"on their layer {uneven[:3]}")


# Both lanes' control fields stand at the south end of the edges, below every
# data and offset pin, and lane 0's data and offset below lane 1's. Every
# pass-through bus runs in bit order from south to north, and the chains span
# the edges' height. The top builds each lane's wide path and the write port
# bit by bit at the heights of these pins.
def check_pass_order(result, pins, die):
    heights = defaultdict(list)
    buses = defaultdict(list)
    chains = []
    for name, (_layer, place, _box) in pins.items():
        if not place or not name.startswith(PASS_PREFIXES):
            continue
        lane = re.match(r"lane([01])_(?:in|out)_(data|offset)?", name)
        if lane:
            heights[f"lane{lane[1]} data" if lane[2] else "control"].append(place[1])
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if bit:
            buses[bit[1]].append((int(bit[2]), place[1]))
        if name.startswith(CHAIN_PREFIXES):
            chains.append(place[1])
    bands = ("control", "lane0 data", "lane1 data")
    crossed = [f"{lower} above {upper}" for lower, upper in zip(bands, bands[1:])
               if heights[lower] and heights[upper] and max(heights[lower]) >= min(heights[upper])]
    missing = [band for band in bands if not heights[band]]
    result.check("lane bands", not missing and not crossed,
                 f"no pins of {missing}" if missing else f"{crossed}")

    unordered = []
    for bus, bits in sorted(buses.items()):
        bits.sort()
        if any(upper[1] <= lower[1] for lower, upper in zip(bits, bits[1:])):
            unordered.append(bus)
    result.check("bit order", bool(buses) and not unordered,
                 f"{len(unordered)} of {len(buses)} pass-through buses out of bit order {unordered[:3]}")

    height = die[3] - die[1]
    span = max(chains) - min(chains) if chains else 0.0
    result.check("chain span", span >= CHAIN_SPAN * height,
                 f"chain pins over {span:.1f} um of {height:.1f} um, at least {100 * CHAIN_SPAN:.0f}% wanted")


def check_top(args, result, die, rows, components, pins, sizes):
    slices = sorted(((place, sizes[master]) for _n, master, place in components if master == "junco_slice"),
                    key=lambda item: item[0][0])
    result.check("slice count", len(slices) == args.num_slices, f"{len(slices)} slices, {args.num_slices} wanted")
    orients = {ORIENT[place[2]] for place, _size in slices}
    result.check("slice orientation", orients == {"R0"}, f"{sorted(orients)}")
    if not slices:
        return
    boxes = [box_of(place, size) for place, size in slices]
    gaps = [boxes[0][0] - die[0], die[2] - boxes[-1][2]]
    gaps += [b[0] - a[2] for a, b in zip(boxes, boxes[1:])]
    gaps += [min(b[1] for b in boxes) - die[1], die[3] - max(b[3] for b in boxes)]
    result.check("gaps", all(0 <= gap <= args.max_gap + 0.001 for gap in gaps),
                 f"{min(gaps):.2f} to {max(gaps):.2f} um, at most {args.max_gap}")
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    result.check("aspect", abs(aspect - 4.0) <= 0.1, f"{aspect:.3f}, wants 4:1")
    check_keepouts(result, rows, components, boxes, args.top_halo_x, args.top_halo_y)
    check_taps(result, components, sizes, "TAPCELL", args.tap_distance)
    check_pins(result, pins, die, TOP_SIDES, args.max_layer)


# ----------------------------------------------------------------------------
# End-region budget of the top
# ----------------------------------------------------------------------------
# Read from the synthesized netlist and the slice outline, before any layout
def check_budget():
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
    import floorplan

    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["budget"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="standard cell LEFs")
    parser.add_argument("--slice-outline", required=True)
    parser.add_argument("--num-slices", type=int, required=True)
    parser.add_argument("--slice-gap", type=float, default=6.0)
    parser.add_argument("--channel", type=float, default=12.0)
    parser.add_argument("--wide-gaps", type=int, nargs="*", default=[])
    parser.add_argument("--top-halo-x", type=float, default=3.0)
    parser.add_argument("--top-halo-y", type=float, default=1.0)
    parser.add_argument("--density", type=float, required=True, help="the top's placement density")
    parser.add_argument("--growth", type=float, required=True, help="placed area over synthesized area")
    parser.add_argument("--expect-failures", help="a case that must overfill exactly these regions")
    args = parser.parse_args()

    outline = json.load(open(args.slice_outline))
    slices, die_w, _die_h = floorplan.top_slices(args.num_slices, outline["die"][2], outline["die"][3],
                                                 args.channel, args.slice_gap, args.wide_gaps)
    lines, failures = floorplan.end_budget(args.netlist, args.lef, slices, die_w,
                                           (args.top_halo_x, args.top_halo_y), args.density, args.growth)
    print(f"budget: {args.netlist}, {args.num_slices} slices, density {args.density}, growth {args.growth}")
    print("\n".join(lines))
    for region, detail in failures:
        print(f"FAIL  {region}: {detail}")

    regions = [region for region, _ in failures]
    if args.expect_failures:
        expected = [line.strip() for line in open(args.expect_failures)
                    if line.strip() and not line.startswith("#")]
        if sorted(expected) != sorted(regions):
            print(f"the case overfilled {regions}, expected {expected}")
            sys.exit(1)
        print(f"the case overfilled {len(expected)} regions as expected")
        return
    if failures:
        sys.exit(1)
    print("end regions hold their units")


def main():
    if sys.argv[1:2] == ["budget"]:
        check_budget()
        return
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["slice", "top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--num-slices", type=int, default=8)
    parser.add_argument("--utilization", type=float, default=54.0)
    parser.add_argument("--tolerance", type=float, default=3.0)
    parser.add_argument("--halo", type=float, default=2.0)
    parser.add_argument("--top-halo-x", type=float, default=3.0)
    parser.add_argument("--top-halo-y", type=float, default=1.0)
    parser.add_argument("--max-gap", type=float, default=12.0)
    parser.add_argument("--tap-distance", type=float, default=30.0)
    parser.add_argument("--max-layer", required=True)
    parser.add_argument("--routing-layers", required=True, help="the flow's setting, as M2-M6")
    parser.add_argument("--scan-chains", type=int, default=4)
    parser.add_argument("--scan-port-base", type=int, default=0, help="first scan_in bit of these chains")
    parser.add_argument("--sync-first", default="stage1_q")
    parser.add_argument("--expect-failures", help="a case that must fail on exactly these rules")
    args = parser.parse_args()

    result = Result()
    die, rows, components, pins, nets = read_def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    print(f"{args.level}: {args.def_file}, die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, "
          f"{len(components)} instances")

    top_layer = args.routing_layers.split("-")[-1]
    result.check("routing layers", top_layer == args.max_layer,
                 f"flow routes {args.routing_layers}, wants up to {args.max_layer}")
    if args.level == "slice":
        check_slice(args, result, die, rows, components, pins, sizes)
    else:
        check_top(args, result, die, rows, components, pins, sizes)
    check_chains(result, read_chains(args.chains), components, args.scan_chains, args.sync_first,
                 nets, args.scan_port_base)

    if args.expect_failures:
        expected = [line.strip() for line in open(args.expect_failures)
                    if line.strip() and not line.startswith("#")]
        if sorted(expected) != sorted(result.failures):
            print(f"the case failed on {result.failures}, expected {expected}")
            sys.exit(1)
        print(f"the case failed as expected on {len(expected)} rules")
        return
    if result.failures:
        print(f"{len(result.failures)} failed: {', '.join(result.failures)}")
        sys.exit(1)
    print("floorplan checks passed")


if __name__ == "__main__":
    main()
