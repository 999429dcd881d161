#!/usr/bin/env python3
"""Links a build folder's release files into a new folder, as they are or with one byte of the member's routed DEF changed."""

import argparse
import os
import shutil
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "checks"))
from release_hashes import FILES  # noqa: E402

CHANGED = "fxdm_member/final.def"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--good", action="store_true", help="link every file unchanged")
    parser.add_argument("build")
    parser.add_argument("output")
    args = parser.parse_args()

    shutil.rmtree(args.output, ignore_errors=True)
    for name in FILES:
        source = os.path.realpath(os.path.join(args.build, name))
        if not os.path.isfile(source):
            sys.exit(f"{args.build} has no {name}")
        target = os.path.join(args.output, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        if args.good or name != CHANGED:
            os.symlink(source, target)
            continue

        # One digit of the first placed component moves by one, so the DEF
        # stays well formed and only its checksum can tell.
        with open(source, "rb") as original:
            data = bytearray(original.read())
        start = data.index(b"COMPONENTS ")
        place = data.index(b"+ PLACED ( ", start) + len(b"+ PLACED ( ")
        old = data[place]
        data[place] = ord("0") + (old - ord("0") + 1) % 10
        with open(target, "wb") as copy:
            copy.write(data)
        print(f"{name} byte {place}: {chr(old)} -> {chr(data[place])}")


if __name__ == "__main__":
    main()
