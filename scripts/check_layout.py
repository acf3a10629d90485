#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_layout.py  Final layouts held to utilization, gap and Vt targets
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

MACRO_PREFIXES = ("fakeram", "junco_slice")
PHYSICAL_PREFIXES = ("FILLER", "TAPCELL", "DECAP")
ROW_HEIGHT = 0.27
SLOW_VT = "_SL"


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


class Layout:
    """Die, rows and components of a DEF, read up to the end of COMPONENTS."""

    def __init__(self, path):
        self.path = path
        self.die = None
        self.rows = []
        self.components = []
        units = None
        statement = ""
        in_components = False
        for line in open(path):
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(v) / units for v in re.findall(r"-?\d+", line)]
                self.die = numbers[:4]
            elif line.startswith("ROW "):
                words = line.split()
                x, y = float(words[3]) / units, float(words[4]) / units
                count, step = int(words[7]), float(words[11]) / units
                self.rows.append((x, y, x + count * step))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    self.add_component(statement.split(), units)
                    statement = ""
        if self.die is None or not self.rows or not self.components:
            raise ValueError(f"{path}: no die, rows or components")

    def add_component(self, words, units):
        if words[0] != "-":
            return
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (float(words[index + 2]) / units, float(words[index + 3]) / units, words[index + 5])
        self.components.append((words[1].replace("\\", ""), words[2], place))

    def core(self):
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[1] for r in self.rows) + ROW_HEIGHT)


def box_of(place, size):
    x, y, orient = place
    width, height = size
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Result:
    def __init__(self):
        self.failures = []

    def check(self, rule, condition, detail):
        status = "pass" if condition else "FAIL"
        print(f"{status:<5} {rule:<26} {detail}")
        if not condition:
            self.failures.append(rule)

    def note(self, rule, detail):
        print(f"{'note':<5} {rule:<26} {detail}")


def areas(layout, sizes):
    cells = 0.0
    macros = 0.0
    missing = set()
    for _name, master, _place in layout.components:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if master.startswith(MACRO_PREFIXES):
            macros += width * height
        elif not master.startswith("FILLER"):
            cells += width * height
    if missing:
        raise ValueError(f"{layout.path}: no LEF size for {' '.join(sorted(missing)[:5])}")
    return cells, macros


def check_utilization(result, level, stage, layout, sizes, args):
    # The floorplan sizes the core for the cells and the macros together, so
    # the target is held by that ratio. The share of the free area is shown
    # beside it.
    cells, macros = areas(layout, sizes)
    core = layout.core()
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    whole = 100.0 * (cells + macros) / core_area
    free = 100.0 * cells / (core_area - macros)
    detail = (f"{whole:5.1f}% of the core with macros, cells {free:5.1f}% of the core less macros "
              f"({cells:.0f} and {macros:.0f} of {core_area:.0f} um2)")
    if level == "slice" and stage == "placed":
        result.check(f"utilization {level} {stage}", abs(whole - args.utilization) <= args.tolerance,
                     f"{detail}, target {args.utilization} +/- {args.tolerance}")
    else:
        result.note(f"utilization {level} {stage}", detail)


def check_gaps(result, stage, layout, sizes, args):
    slices = sorted((box_of(place, sizes[master]) for _name, master, place in layout.components
                     if master == "junco_slice" and place), key=lambda box: box[0])
    result.check(f"slice count {stage}", len(slices) == args.num_slices,
                 f"{len(slices)} slices, {args.num_slices} wanted")
    if not slices:
        return
    die = layout.die
    gaps = [("west channel", slices[0][0] - die[0])]
    gaps += [(f"gap {index}-{index + 1}", right[0] - left[2])
             for index, (left, right) in enumerate(zip(slices, slices[1:]))]
    gaps += [("east channel", die[2] - slices[-1][2]),
             ("south channel", min(box[1] for box in slices) - die[1]),
             ("north channel", die[3] - max(box[3] for box in slices))]
    wide = [f"{name} {width:.3f}" for name, width in gaps if not 0 <= width <= args.max_gap + 0.0005]
    listed = ", ".join(f"{name} {width:.3f}" for name, width in gaps)
    result.check(f"gaps {stage}", not wide, f"at most {args.max_gap} um: {listed}")


def check_threshold(result, level, layout, sizes, args):
    count = 0
    area = 0.0
    slow_count = 0
    slow_area = 0.0
    for _name, master, _place in layout.components:
        if master.startswith(MACRO_PREFIXES + PHYSICAL_PREFIXES):
            continue
        width, height = sizes[master]
        count += 1
        area += width * height
        if master.endswith(SLOW_VT):
            slow_count += 1
            slow_area += width * height
    if count == 0:
        result.check(f"slvt {level}", False, "no standard cells")
        return
    share = 100.0 * slow_count / count
    detail = (f"{slow_count} of {count} cells ({share:.1f}%), "
              f"{slow_area:.1f} of {area:.1f} um2 ({100.0 * slow_area / area:.1f}%), at most {args.slvt_limit}% of cells")
    result.check(f"slvt {level}", share <= args.slvt_limit, detail)


# ----------------------------------------------------------------------------
# Clock-path slew
# ----------------------------------------------------------------------------
LIMIT_LINE = re.compile(r"^\s*set_max_transition\s+(.*-clock_path.*)$")


def clock_slew_limits(sdc_files):
    limits = []
    for path in sdc_files:
        for line in open(path):
            match = LIMIT_LINE.match(line)
            if match:
                numbers = [float(word) for word in match[1].split() if re.fullmatch(r"[0-9.]+", word)]
                if numbers:
                    limits.append((numbers[0], path))
    return limits


def check_clock_slew(result, args):
    limits = clock_slew_limits(args.sdc)
    if not limits:
        result.note("clock slew", f"no set_max_transition -clock_path in {len(args.sdc)} constraint files, "
                                  "so clock slew is not limited and not measured")
        return
    limit = min(value for value, _path in limits)
    if not args.slew:
        result.check("clock slew", False, f"limit {limit} ps set, but no slew report given")
        return
    for path in args.slew:
        pins = []
        complete = False
        header = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["session"]:
                header = " ".join(words[1:])
            elif words[:1] == ["pin"]:
                pins.append((float(words[2]), words[1]))
            elif words[:1] == ["end"]:
                complete = True
        name = Path(path).parent.name
        if not complete or not pins:
            result.check(f"clock slew {name}", False, f"{path} not read to its end")
            continue
        over = sorted((pin for pin in pins if pin[0] > limit), reverse=True)
        worst = max(pins)
        listed = " ".join(f"{pin} {slew:.1f}" for slew, pin in over[:3])
        result.check(f"clock slew {name}", not over,
                     f"{header}: {len(pins)} clock pins, worst {worst[0]:.1f} ps at {worst[1]}, "
                     f"{len(over)} over {limit} ps {listed}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-placed", help="placed slice DEF")
    parser.add_argument("--slice-final", help="final slice DEF")
    parser.add_argument("--top-placed", help="placed top DEF")
    parser.add_argument("--top-final", help="final top DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--num-slices", type=int, default=6)
    parser.add_argument("--utilization", type=float, default=54.0)
    parser.add_argument("--tolerance", type=float, default=3.0)
    parser.add_argument("--max-gap", type=float, default=12.0)
    parser.add_argument("--slvt-limit", type=float, default=25.0)
    parser.add_argument("--sdc", nargs="*", default=[], help="constraint files searched for a clock-path slew limit")
    parser.add_argument("--slew", nargs="*", default=[], help="clock pin slew reports of every level, mode and corner")
    parser.add_argument("--expect-failures", help="a case that must fail on exactly these rules")
    args = parser.parse_args()

    result = Result()
    try:
        sizes = read_lef_sizes(args.lef)
    except OSError as error:
        result.check("inputs", False, str(error))
        sys.exit(1)

    layouts = [("slice", "placed", args.slice_placed), ("slice", "final", args.slice_final),
               ("top", "placed", args.top_placed), ("top", "final", args.top_final)]
    for level, stage, path in layouts:
        if path is None:
            continue
        try:
            layout = Layout(path)
            print(f"{level} {stage}: {path}, die {layout.die[2] - layout.die[0]:.3f} x "
                  f"{layout.die[3] - layout.die[1]:.3f} um, {len(layout.components)} instances")
            check_utilization(result, level, stage, layout, sizes, args)
            if level == "top":
                check_gaps(result, stage, layout, sizes, args)
            if stage == "final":
                check_threshold(result, level, layout, sizes, args)
        except (OSError, ValueError, KeyError) as error:
            result.check(f"input {level} {stage}", False, f"not read: {error}")

    try:
        check_clock_slew(result, args)
    except (OSError, ValueError) as error:
        result.check("clock slew", False, f"not read: {error}")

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
    print("layout checks passed")


if __name__ == "__main__":
    main()
