#!/usr/bin/env python3
"""Checksums of a release's synthesized netlists and routed DEFs: writes the table from a build folder, or checks a build folder against it."""

import argparse
import hashlib
import os
import re
import sys

# Paths under the build folder: the partitions, then the base, eco and metal revisions of the top
FILES = [
    f"{level}/{name}"
    for level in ("fxdm_member", "fxdm_demux", "fxdm_top", "eco/fxdm_top", "metal/fxdm_top")
    for name in ("synth.v", "final.def")
]
ENTRY = re.compile(r"^([0-9a-f]{64})  (\S+)$")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def write(args):
    missing = [name for name in FILES if not os.path.isfile(os.path.join(args.build, name))]
    if missing:
        sys.exit(f"cannot write the table: {args.build} has no {', '.join(missing)}")
    print(f"# sha256 of release {args.release}'s synthesized netlists and routed DEFs, by path under the build folder")
    print(f"# Written by make release-hashes RELEASE={args.release} RELEASE_RUN={args.run} RELEASE_COMMIT={args.commit} "
          f"(checks/release_hashes.py) from the build folder of run {args.run}, commit {args.commit}")
    for name in FILES:
        print(f"{digest(os.path.join(args.build, name))}  {name}")


def read_table(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL the check cannot run: no table {path}")
    table = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            match = ENTRY.match(line)
            if not match or match.group(2) in table:
                sys.exit(f"FAIL the check cannot run: {path} line {number} is not an entry: {line!r}")
            table[match.group(2)] = match.group(1)
    if sorted(table) != sorted(FILES):
        sys.exit(f"FAIL the check cannot run: {path} lists {sorted(table)}, not {sorted(FILES)}")
    return table


def check(args):
    table = read_table(args.table)
    if not os.path.isdir(args.build):
        sys.exit(f"FAIL the check cannot run: no build folder {args.build}")
    failures = 0
    for name in FILES:
        path = os.path.join(args.build, name)
        if not os.path.isfile(path):
            print(f"FAIL {name}: missing from {args.build}")
            failures += 1
            continue
        found = digest(path)
        if found != table[name]:
            print(f"FAIL {name}: sha256 {found} differs from the table's {table[name]}")
            failures += 1
        else:
            print(f"PASS {name}")
    print(f"release hashes of {args.build}: {len(FILES) - failures} of {len(FILES)} files equal to {args.table}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="print the table of a build folder")
    writer.add_argument("--release", required=True, help="the release that the table records")
    writer.add_argument("--run", required=True, help="the run that built the folder")
    writer.add_argument("--commit", required=True, help="the commit that the run built")
    writer.add_argument("build")
    checker = commands.add_parser("check", help="compare a build folder with the table")
    checker.add_argument("--table", required=True)
    checker.add_argument("build")
    args = parser.parse_args()
    if args.command == "write":
        write(args)
        return 0
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
