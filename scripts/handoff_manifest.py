#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_manifest.py  Extraction corners and manifest of a hand-off
# ----------------------------------------------------------------------------

import argparse
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

VIEWS = [
    (r"\.gds$", "layout"),
    (r"\.lef$", "abstract"),
    (r"_slow\.lib$", "timing model, SS"),
    (r"_typical\.lib$", "timing model, TT"),
    (r"_fast\.lib$", "timing model, FF"),
    (r"\.v$", "final netlist"),
    (r"\.spef$", "parasitics"),
    (r"\.func\.sdc$", "constraints, func mode"),
    (r"\.shift\.sdc$", "constraints, shift mode"),
]


# ============================================================================
# Extraction corners of the kit's rules
# ============================================================================
def extraction_models(rules):
    """Model indices of an OpenRCX rules file, from its DensityRate line and model blocks."""
    rate = None
    blocks = []
    with open(rules) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "DensityRate":
                rate = int(words[1])
            elif len(words) == 2 and words[0] == "DensityModel":
                blocks.append(int(words[1]))
    if rate is None or not blocks:
        raise SystemExit(f"{rules}: no DensityRate line or no DensityModel block, so its corners are unknown")
    if rate != len(blocks):
        raise SystemExit(f"{rules}: DensityRate gives {rate} models, the file holds {len(blocks)}")
    return blocks


def extraction(args):
    models = extraction_models(args.rules)
    name = Path(args.rules).name
    if len(models) != 1:
        # The final stage extracts model 0 alone, and nothing else writes a SPEF.
        print(f"{name} offers {len(models)} extraction corners (models {models}); the final stage extracts "
              "model 0 only, so the hand-off cannot give one SPEF for each")
        return 1
    print(f"{name} offers one extraction corner (model {models[0]}): the hand-off has one SPEF, "
          "which serves the SS, TT and FF timing alike")
    Path(args.out).write_text(json.dumps({"rules": name, "models": models}) + "\n")
    return 0


# ============================================================================
# Stages up to date
# ============================================================================
def fresh(args):
    if len(args.keys) != len(args.outputs):
        raise SystemExit("fresh: each stage key needs its output")
    stale = []
    for key, output in zip(args.keys, args.outputs):
        stage = Path(key).stem
        if not Path(output).is_file():
            stale.append(f"{stage} (no {output})")
        elif not Path(key).is_file() or Path(key).stat().st_mtime > Path(output).stat().st_mtime:
            stale.append(f"{stage} (inputs changed since {output} was written)")
    if stale:
        print(f"{args.target}: the layout is not up to date, and the hand-off starts no layout stage:")
        for line in stale:
            print(f"  {line}")
        return 1
    return 0


# ============================================================================
# Manifest
# ============================================================================
def git(*arguments):
    # No optional locks, so that reading the state never rewrites the index
    command = ["git", "--no-optional-locks", *arguments]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"{' '.join(command)} failed: {result.stderr.strip()}")
    return result.stdout


def view_of(name):
    for pattern, view in VIEWS:
        if re.search(pattern, name):
            return view
    raise SystemExit(f"{name}: no view is known for this file")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def write(args):
    folder = Path(args.dir)
    missing = [name for name in args.files if not (folder / name).is_file() or (folder / name).stat().st_size == 0]
    if missing:
        raise SystemExit(f"no manifest: {', '.join(missing)} missing or empty in {folder}")

    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    files = []
    for name in args.files:
        path = folder / name
        files.append({"name": name, "view": view_of(name), "bytes": path.stat().st_size, "sha256": digest(path)})
    readback = [Path(path).read_text().strip() for path in args.readback]
    keys = {Path(path).stem: Path(path).read_text().split()[0] for path in args.keys}

    manifest = {
        "design": args.design,
        "level": args.level,
        "commit": commit,
        "dirty": bool(changes),
        "changes": changes,
        "stage_keys": keys,
        "extraction": json.loads(Path(args.extraction).read_text()),
        "files": files,
        "readback": readback,
    }
    temporary = Path(args.out).with_suffix(".tmp")
    temporary.write_text(json.dumps(manifest, indent=2) + "\n")
    temporary.replace(args.out)

    state = f"dirty, {len(changes)} changes" if changes else "clean"
    print(f"{args.out}: {args.design} at {commit[:12]} ({state})")
    for entry in files:
        print(f"  {entry['name']:<28} {entry['bytes']:>12,} B  {entry['sha256']}  {entry['view']}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    corners = commands.add_parser("extraction", help="count the extraction corners of an OpenRCX rules file")
    corners.add_argument("rules")
    corners.add_argument("--out", required=True)
    stages = commands.add_parser("fresh", help="fail where a stage key is newer than its output")
    stages.add_argument("--keys", nargs="+", required=True)
    stages.add_argument("--outputs", nargs="+", required=True)
    stages.add_argument("--target", required=True)
    listing = commands.add_parser("write", help="write the manifest of a hand-off folder")
    listing.add_argument("--dir", required=True)
    listing.add_argument("--design", required=True)
    listing.add_argument("--level", required=True)
    listing.add_argument("--files", nargs="+", required=True)
    listing.add_argument("--keys", nargs="+", required=True, help="stage keys of the layout")
    listing.add_argument("--extraction", required=True)
    listing.add_argument("--readback", nargs="+", required=True, help="summaries of the passed read-backs")
    listing.add_argument("--out", required=True)
    args = parser.parse_args()
    return {"extraction": extraction, "fresh": fresh, "write": write}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
