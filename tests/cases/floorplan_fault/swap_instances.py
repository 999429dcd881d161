#!/usr/bin/env python3
"""Writes a copy of a placed DEF in which two instances have traded names, and so places."""

import argparse
import sys


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    with open(args.source) as source:
        text = source.read()
    first, second = escaped(args.first), escaped(args.second)
    for name in (first, second):
        if f"- {name} " not in text:
            print(f"no instance {name} in {args.source}")
            return 1
    text = text.replace(first, "\0").replace(second, first).replace("\0", second)
    with open(args.output, "w") as output:
        output.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
