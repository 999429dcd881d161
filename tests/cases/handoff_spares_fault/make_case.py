#!/usr/bin/env python3
"""Mirrors the repository and the built levels of a hand-off in a new folder, as they are or without one spare table."""

import argparse
import os
import shutil
import sys

LEVELS = ["fxdm_member", "fxdm_demux", "fxdm_top"]
MISSING = "fxdm_member/views/fxdm_member_spares.txt"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--good", action="store_true", help="keep every file of the levels")
    parser.add_argument("--level", action="append", help="a level folder to mirror; the base hand-off's by default")
    parser.add_argument("--missing", default=MISSING, help="the table to leave out, under the build folder")
    parser.add_argument("repository")
    parser.add_argument("build")
    parser.add_argument("output")
    args = parser.parse_args()

    repository = os.path.realpath(args.repository)
    build = os.path.realpath(args.build)
    levels = args.level or LEVELS
    missing = args.missing
    if not os.path.isfile(os.path.join(build, missing)):
        sys.exit(f"{args.build} has no {missing} to leave out")
    shutil.rmtree(args.output, ignore_errors=True)
    os.makedirs(args.output)

    # The repository's own files are links; its build folder is the mirror.
    for entry in os.listdir(repository):
        if entry not in ("build", ".git"):
            os.symlink(os.path.join(repository, entry), os.path.join(args.output, entry))

    # Folders are made anew and files are links, so that removing a file
    # leaves the built one in place.
    for level in levels:
        for folder, _, files in os.walk(os.path.join(build, level)):
            target = os.path.join(args.output, "build", os.path.relpath(folder, build))
            os.makedirs(target, exist_ok=True)
            for name in files:
                os.symlink(os.path.join(folder, name), os.path.join(target, name))
    if not args.good:
        os.unlink(os.path.join(args.output, "build", missing))
        print(f"build/{missing} left out")


if __name__ == "__main__":
    main()
