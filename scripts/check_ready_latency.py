#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_ready_latency.py  Ready-latency bound of every slice from bench logs
# ----------------------------------------------------------------------------
"""Reads the READY_LATENCY lines of testbench logs, one line a slice in each
log, and prints the worst latency of every slice over all logs. Fails when a
latency is above the bound, when a slice was never filled, or when a log has
a missing, repeated or malformed line."""

import argparse
import re
import sys

LINE = re.compile(r"^READY_LATENCY slice (\d+) of (\d+) max (\d+) cycles over (\d+) fills\s*$")


def read_log(path):
    """Returns (slices, {slice: (latency, fills)}) of one log, or raises ValueError."""
    try:
        with open(path, errors="replace") as log:
            lines = [line for line in log if line.startswith("READY_LATENCY")]
    except OSError as error:
        raise ValueError(f"cannot read ({error.strerror})") from error
    if not lines:
        raise ValueError("no READY_LATENCY line")

    slices = None
    results = {}
    for line in lines:
        match = LINE.match(line)
        if not match:
            raise ValueError(f"unreadable line: {line.strip()!r}")
        slice_index, count, latency, fills = (int(group) for group in match.groups())
        if slices is None:
            slices = count
        if count != slices:
            raise ValueError(f"lines for {slices} and for {count} slices")
        if slice_index >= count:
            raise ValueError(f"slice {slice_index} of {count}")
        if slice_index in results:
            raise ValueError(f"two lines for slice {slice_index}")
        if fills == 0 and latency != 0:
            raise ValueError(f"slice {slice_index}: a latency of {latency} over no fills")
        results[slice_index] = (latency, fills)

    missing = [index for index in range(slices) if index not in results]
    if missing:
        raise ValueError(f"no line for slice {', '.join(str(index) for index in missing)}")
    return slices, results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+", help="testbench logs")
    parser.add_argument("--limit", type=int, default=4, help="largest latency allowed, in cycles")
    args = parser.parse_args()

    failed = False
    slices = None
    worst = {}
    fills = {}

    print(f"{'log':60s} {'slices':>6s} {'fills':>6s} {'max':>4s}  verdict")
    for path in args.logs:
        try:
            count, results = read_log(path)
            if slices is not None and count != slices:
                raise ValueError(f"{count} slices, other logs {slices}")
        except ValueError as error:
            print(f"{path:60s} {'-':>6s} {'-':>6s} {'-':>4s}  FAIL: {error}")
            failed = True
            continue
        slices = count
        for index, (latency, filled) in results.items():
            fills[index] = fills.get(index, 0) + filled
            if filled:
                worst[index] = max(worst.get(index, 0), latency)
        log_fills = sum(filled for _, filled in results.values())
        log_worst = max(latency for latency, _ in results.values())
        print(f"{path:60s} {count:6d} {log_fills:6d} {log_worst:4d}  read")

    if slices is None:
        print("FAIL: no log could be read")
        failed = True
    else:
        print()
        print(f"{'slice':>5s} {'fills':>6s} {'max':>4s}  verdict")
        for index in range(slices):
            verdict = "ok"
            if fills.get(index, 0) == 0:
                verdict = "FAIL: never filled"
                failed = True
            elif worst[index] > args.limit:
                verdict = f"FAIL: above {args.limit} cycles"
                failed = True
            shown = str(worst[index]) if index in worst else "-"
            print(f"{index:5d} {fills.get(index, 0):6d} {shown:>4s}  {verdict}")

    print("ready latency check " + ("FAILED" if failed else "passed"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
