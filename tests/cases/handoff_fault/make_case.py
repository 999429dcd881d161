#!/usr/bin/env python3
"""Copies a hand-off folder, as it is or with one SDC that sources a file outside it."""

import argparse
import hashlib
import os
import shutil
import sys

# The line that the constraints carried before they were written out plainly
OUTSIDE = "source /opt/signoff/sdc.tcl"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--good", action="store_true", help="copy the folder unchanged")
    parser.add_argument("--sdc", default="fxdm_top_func_SS.sdc", help="constraints to change, inside the folder")
    parser.add_argument("folder")
    parser.add_argument("output")
    args = parser.parse_args()

    if not os.path.isfile(os.path.join(args.folder, "manifest.sha256")):
        sys.exit(f"{args.folder} is no hand-off folder")
    shutil.rmtree(args.output, ignore_errors=True)

    # Hard links keep the copy of the layout and parasitics cheap; a changed
    # file is written anew, so the folder itself is left as it was.
    shutil.copytree(args.folder, args.output, copy_function=os.link)
    if not args.good:
        path = os.path.join(args.output, args.sdc)
        with open(path) as source:
            lines = source.read().split("\n")
        os.unlink(path)
        lines.insert(1, OUTSIDE)
        with open(path, "w") as output:
            output.write("\n".join(lines))

        # The manifest follows, so that only the constraints are at fault.
        manifest = os.path.join(args.output, "manifest.sha256")
        with open(manifest) as source:
            entries = [line.split("  ", 1) for line in source.read().splitlines()]
        os.unlink(manifest)
        with open(manifest, "w") as output:
            for digest, name in entries:
                if name == args.sdc:
                    with open(path, "rb") as changed:
                        digest = hashlib.sha256(changed.read()).hexdigest()
                output.write(f"{digest}  {name}\n")
        print(f"{args.sdc} line 2: {OUTSIDE}")


if __name__ == "__main__":
    main()
