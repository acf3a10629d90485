#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# chunks_summary.py  Ready-low spread of the chunks run over seeds
# ----------------------------------------------------------------------------
"""Reads logs of the testbench's chunks run, named TILES.SEED.log as the
bench-chunks target names them, and prints for every slice count and tile
count the spread of each decoder's ready-low cycles and B a cycle over the
seeds. Fails on a log that is missing a figure or its verdict, that holds an
error other than a decoder's ready-low count, or that repeats a draw."""

import argparse
import math
import os
import re
import statistics
import sys

NAME = re.compile(r"^(\d+)\.(\d+)\.log$")
HEADER = re.compile(r"^test (\S+), (\d+) slices, clk ")
FIGURE = re.compile(r"^FIGURE (\S+) (-?\d+(?:\.\d+)?)\s*$")
CHECKED = re.compile(r"^tiles checked (\d+), ")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)(?: \((\d+) errors in test (\S+)\))?\s*$")
REFUSAL = re.compile(r"^ERROR: cycle \d+ \(.*\): chunks: LZ([01]) ready low for (\d+) cycles once both lanes ran\s*$")

FIGURES = {
    "chunks_count": int,
    "chunks_window_cycles": int,
    "chunks_bytes_per_cycle": float,
    "chunks_bytes_per_cycle_lane0": float,
    "chunks_bytes_per_cycle_lane1": float,
    "chunks_ready_low_cycles_lane0": int,
    "chunks_ready_low_cycles_lane1": int,
    "chunks_counted_cycles_lane0": int,
    "chunks_counted_cycles_lane1": int,
    "chunks_write_beats_per_cycle": float,
    "chunks_evicted_tiles": int,
}


def read_log(path):
    """Returns the draw of one log as a dict, or raises ValueError."""
    match = NAME.match(os.path.basename(path))
    if not match:
        raise ValueError("name is not TILES.SEED.log")
    draw = {"path": path, "tiles": int(match.group(1)), "seed": int(match.group(2))}
    try:
        with open(path, errors="replace") as log:
            lines = log.read().splitlines()
    except OSError as error:
        raise ValueError(f"cannot read ({error.strerror})") from error

    figures = {}
    refusals = {}
    errors = []
    verdicts = []
    for line in lines:
        if match := HEADER.match(line):
            if match.group(1) != "chunks":
                raise ValueError(f"test {match.group(1)}, not chunks")
            draw["slices"] = int(match.group(2))
        elif match := FIGURE.match(line):
            name = match.group(1)
            if name in FIGURES:
                if name in figures:
                    raise ValueError(f"{name} given twice")
                figures[name] = FIGURES[name](match.group(2))
        elif match := CHECKED.match(line):
            draw["checked"] = int(match.group(1))
        elif line.startswith("ERROR"):
            if match := REFUSAL.match(line):
                refusals[int(match.group(1))] = int(match.group(2))
            else:
                errors.append(line)
        elif match := VERDICT.match(line):
            verdicts.append(match)
        elif line.startswith(("FIGURE", "BENCH")):
            raise ValueError(f"malformed line: {line}")

    # Lines
    if "slices" not in draw:
        raise ValueError("no test line")
    missing = sorted(set(FIGURES) - set(figures))
    if missing:
        raise ValueError("no " + ", ".join(missing))
    if "checked" not in draw:
        raise ValueError("no tiles-checked line")
    if len(verdicts) != 1:
        raise ValueError(f"{len(verdicts)} verdict lines")
    if errors:
        raise ValueError(f"error other than a refusal: {errors[0]}")

    # Consistency
    refused = [figures[f"chunks_ready_low_cycles_lane{lane}"] for lane in (0, 1)]
    counted = [figures[f"chunks_counted_cycles_lane{lane}"] for lane in (0, 1)]
    for lane in (0, 1):
        if refusals.get(lane, 0) != refused[lane]:
            raise ValueError(f"decoder {lane} refused {refused[lane]}, error line says {refusals.get(lane, 0)}")
        if counted[lane] <= refused[lane]:
            raise ValueError(f"decoder {lane} counted {counted[lane]} cycles with {refused[lane]} refused")
    verdict = verdicts[0]
    expected = sum(1 for count in refused if count)
    if verdict.group(1) == "PASS" and expected:
        raise ValueError("passes with refusals")
    if verdict.group(1) == "FAIL" and int(verdict.group(2) or 0) != expected:
        raise ValueError(f"fails with {verdict.group(2)} errors, {expected} refusal lines")
    if not draw["tiles"] <= draw["checked"] <= draw["tiles"] + 3:
        raise ValueError(f"{draw['checked']} tiles checked for a job of {draw['tiles']}")

    # B a cycle from the counts, against the two decimals that the log gives
    rate = [32.0 * (counted[lane] - refused[lane]) / counted[lane] for lane in (0, 1)]
    for lane in (0, 1):
        if abs(rate[lane] - figures[f"chunks_bytes_per_cycle_lane{lane}"]) > 0.0051:
            raise ValueError(f"decoder {lane} B a cycle does not match its counts")
    if abs(rate[0] + rate[1] - figures["chunks_bytes_per_cycle"]) > 0.0101:
        raise ValueError("B a cycle does not match the counts")

    draw.update(refused=refused, counted=counted, rate=rate, total=rate[0] + rate[1],
                window=figures["chunks_window_cycles"], writes=figures["chunks_write_beats_per_cycle"],
                evicted=figures["chunks_evicted_tiles"], chunks=figures["chunks_count"])
    return draw


def percentile(values, fraction):
    """Nearest-rank percentile."""
    ordered = sorted(values)
    return ordered[max(0, math.ceil(fraction * len(ordered)) - 1)]


def spread(values, digits=0):
    low, high = min(values), max(values)
    return f"{low:.{digits}f}" if low == high else f"{low:.{digits}f} to {high:.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("logs", nargs="+", help="chunks logs, TILES.SEED.log")
    arguments = parser.parse_args()

    # Logs
    draws = {}
    failed = 0
    for path in arguments.logs:
        try:
            draw = read_log(path)
        except ValueError as error:
            print(f"{path}: {error}", file=sys.stderr)
            failed += 1
            continue
        key = (draw["slices"], draw["tiles"])
        seeds = draws.setdefault(key, {})
        if draw["seed"] in seeds:
            print(f"{path}: seed {draw['seed']} also in {seeds[draw['seed']]['path']}", file=sys.stderr)
            failed += 1
            continue
        seeds[draw["seed"]] = draw

    # Groups
    print(f"{'N':>2} {'Tiles':>5} {'Draws':>5}  {'Dec':>3}  {'Refused min/med/p95/max':>23}  {'Draws refused':>13}"
          f"  {'B a cycle':>15}  {'Counted cycles':>15}")
    notes = []
    for (slices, tiles), seeds in sorted(draws.items()):
        group = list(seeds.values())
        for lane in (0, 1):
            refused = [draw["refused"][lane] for draw in group]
            print(f"{slices:>2} {tiles:>5} {len(group):>5}  {lane:>3}  "
                  f"{min(refused):>5} {statistics.median(refused):>5g} {percentile(refused, 0.95):>5} {max(refused):>5}"
                  f"  {sum(1 for count in refused if count):>13}"
                  f"  {spread([draw['rate'][lane] for draw in group], 3):>15}"
                  f"  {spread([draw['counted'][lane] for draw in group]):>15}")
        worst = min(group, key=lambda draw: (draw["total"], -sum(draw["refused"])))
        both = sum(1 for draw in group if all(draw["refused"]))
        notes.append(f"N {slices}, {tiles} tiles, seeds {min(seeds)} to {max(seeds)}: "
                     f"B a cycle {min(draw['total'] for draw in group):.3f} to {max(draw['total'] for draw in group):.3f}, "
                     f"worst seed {worst['seed']} ({worst['refused'][0]} and {worst['refused'][1]} refused, "
                     f"{worst['total']:.2f}), both decoders refused in {both}, "
                     f"tiles evicted {spread([draw['evicted'] for draw in group])}, "
                     f"write beats a cycle {spread([draw['writes'] for draw in group], 2)}, "
                     f"window {spread([draw['window'] for draw in group])} cycles")
        for lane in (0, 1):
            ranked = sorted(group, key=lambda draw: (-draw["refused"][lane], draw["seed"]))[:5]
            notes.append(f"  decoder {lane} worst seeds: "
                         + ", ".join(f"{draw['seed']} ({draw['refused'][lane]})" for draw in ranked))
    print()
    for line in notes:
        print(line)

    if failed:
        print(f"{failed} of {len(arguments.logs)} logs failed", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
