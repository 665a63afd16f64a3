#!/usr/bin/env python3
"""Compare a rebuilt abstract's size and PIN sections with the committed one.

The pins and the outline are the integration contract, so a layout that moves a pin or changes the size fails
here, before the committed abstract is renewed. Obstructions are not compared: they follow the routing.
"""

import argparse
import re
import sys

PIN = re.compile(r"^  PIN (\S+)\n(.*?)^  END \1\n", re.M | re.S)
SIZE = re.compile(r"^\s*SIZE (.+?) ;", re.M)


def sections(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"abstract_pins: FAIL cannot read {path}: {error}")
    size = SIZE.findall(text)
    pins = {name: body for name, body in PIN.findall(text)}
    if len(size) != 1 or not pins:
        sys.exit(f"abstract_pins: FAIL {path} has {len(size)} SIZE lines and {len(pins)} PIN sections")
    return size[0], pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("built", help="abstract written from this build")
    parser.add_argument("reference", help="committed abstract")
    arguments = parser.parse_args()

    built_size, built = sections(arguments.built)
    reference_size, reference = sections(arguments.reference)
    problems = []
    if built_size != reference_size:
        problems.append(f"size {built_size} against {reference_size}")
    missing = sorted(set(reference) - set(built))
    extra = sorted(set(built) - set(reference))
    changed = sorted(name for name in set(built) & set(reference) if built[name] != reference[name])
    if missing:
        problems.append(f"{len(missing)} pins missing, first {missing[:3]}")
    if extra:
        problems.append(f"{len(extra)} pins added, first {extra[:3]}")
    if changed:
        problems.append(f"{len(changed)} pins changed, first {changed[:3]}")
    if problems:
        sys.exit(f"abstract_pins: FAIL {arguments.built} against {arguments.reference}: " + "; ".join(problems))
    print(f"abstract_pins: size {built_size} and all {len(built)} PIN sections equal {arguments.reference}")


if __name__ == "__main__":
    main()
