#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_ready_latency.py  Ready-latency bound from testbench logs
# ----------------------------------------------------------------------------
"""Reads the READY_LATENCY line of each testbench log and fails when a
latency is above the bound, when a line is missing or malformed, or when no
log measured a fill at all."""

import argparse
import re
import sys

LINE = re.compile(r"^READY_LATENCY max (\d+) cycles over (\d+) fills\s*$")


def read_log(path):
    """Returns (latency, fills) of one log, or raises ValueError."""
    try:
        with open(path, errors="replace") as log:
            lines = [line for line in log if line.startswith("READY_LATENCY")]
    except OSError as error:
        raise ValueError(f"cannot read ({error.strerror})") from error
    if not lines:
        raise ValueError("no READY_LATENCY line")
    if len(lines) > 1:
        raise ValueError(f"{len(lines)} READY_LATENCY lines")
    match = LINE.match(lines[0])
    if not match:
        raise ValueError(f"unreadable line: {lines[0].strip()!r}")
    latency, fills = int(match.group(1)), int(match.group(2))
    if fills == 0 and latency != 0:
        raise ValueError(f"a latency of {latency} over no fills")
    return latency, fills


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+", help="testbench logs")
    parser.add_argument("--limit", type=int, default=4, help="largest latency allowed, in cycles")
    args = parser.parse_args()

    failed = False
    total_fills = 0
    print(f"{'log':60s} {'fills':>6s} {'max':>4s}  verdict")
    for path in args.logs:
        try:
            latency, fills = read_log(path)
        except ValueError as error:
            print(f"{path:60s} {'-':>6s} {'-':>4s}  FAIL: {error}")
            failed = True
            continue
        total_fills += fills
        verdict = "ok"
        if latency > args.limit:
            verdict = f"FAIL: above {args.limit} cycles"
            failed = True
        print(f"{path:60s} {fills:6d} {latency:4d}  {verdict}")

    if total_fills == 0:
        print("FAIL: no log measured a fill, so nothing was checked")
        failed = True
    print("ready latency check " + ("FAILED" if failed else "passed"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
