#!/usr/bin/env python3
# ============================================================================
# base_digest.py : digests of the release 2.0 base top
# ============================================================================

import argparse
import csv
import hashlib
import os
import sys


def digest(path, build):
    with open(path, "rb") as handle:
        data = handle.read()
    for folder in sorted({build, os.path.realpath(build)}, key=len, reverse=True):
        data = data.replace(folder.encode(), b"<build>")
    return hashlib.sha256(data).hexdigest()


def manifest_rows(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"base_digest: no rows in {path}")
    return [(row["release"], row["file"], row["sha256"]) for row in rows]


def read_reference(path):
    entries = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"base_digest: {path}:{number}: cannot parse '{line}'")
            kind, name, value = fields
            entries[(kind, name)] = value
    return entries


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser()
parser.add_argument("mode", choices=["write", "check"])
parser.add_argument("reference")
parser.add_argument("--build", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--manifest")
parser.add_argument("--run", default="")
args = parser.parse_args()

build = os.path.abspath(args.build)
for path in (args.netlist, args.def_file):
    if not os.path.isfile(path):
        sys.exit(f"FAIL  base comparison: no file {path}")

measured = {
    ("netlist", "6_final.v"): digest(args.netlist, build),
    ("def", "6_final.def"): digest(args.def_file, build),
}

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------
if args.mode == "write":
    if not args.manifest:
        sys.exit("base_digest: write needs --manifest")
    with open(args.reference, "w") as handle:
        handle.write("# Release 2.0 base top, written by scripts/eco/base_digest.py\n")
        handle.write(f"# from {args.run}; the build folder's path is read as <build>\n")
        for (kind, name), value in measured.items():
            handle.write(f"{kind:8s} {name:28s} {value}\n")
        for release, name, value in manifest_rows(args.manifest):
            handle.write(f"{'handoff':8s} {name:28s} {value}\n")
    print(f"base_digest: wrote {args.reference}")
    sys.exit(0)

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
reference = read_reference(args.reference)
failed = 0
for key, value in measured.items():
    if key not in reference:
        print(f"FAIL  base {key[0]} {key[1]}: not in {args.reference}")
        failed = 1
    elif reference[key] != value:
        print(f"FAIL  base {key[0]} {key[1]}: {value[:16]} against release 2.0's {reference[key][:16]}")
        failed = 1
    else:
        print(f"PASS  base {key[0]} {key[1]}: {value[:16]}, as release 2.0")
if args.manifest:
    rows = manifest_rows(args.manifest)
    listed = {name: value for (kind, name), value in reference.items() if kind == "handoff"}
    differ = [name for release, name, value in rows if listed.get(name) != value]
    missing = sorted(set(listed) - {name for release, name, value in rows})
    if differ or missing:
        print(f"FAIL  base hand-off: {len(differ)} files differ, {len(missing)} missing: {' '.join((differ + missing)[:5])}")
        failed = 1
    else:
        print(f"PASS  base hand-off: {len(rows)} files as release 2.0")
sys.exit(failed)
