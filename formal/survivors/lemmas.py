#!/usr/bin/env python3
# Invariant to lemma list

import argparse
import sys


def fail(message):
    print(f"lemmas: {message}", file=sys.stderr)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("invariant", help="invariant written by abc 'inv_get; write_blif'")
parser.add_argument("map", help="map of the AIG that pdr proved, from write_aiger -map")
parser.add_argument("output")
args = parser.parse_args()

# Name each latch of the AIG
latches = {}
for line in open(args.map):
    fields = line.split()
    if fields and fields[0] == "latch":
        latches.setdefault(int(fields[1]), (fields[3], int(fields[2])))

# Join the continued lines of the BLIF file
lines = []
for line in open(args.invariant):
    line = line.rstrip("\n")
    if lines and lines[-1].endswith("\\"):
        lines[-1] = lines[-1][:-1] + " " + line
    else:
        lines.append(line)

# Read the one cover, whose cubes are the states the invariant excludes
names = None
cubes = []
for line in lines:
    fields = line.split()
    if not fields or fields[0].startswith("#"):
        continue
    if fields[0] == ".names":
        if names is not None:
            fail("the invariant holds more than one cover")
        names = fields[1:-1]
    elif names is not None and not fields[0].startswith("."):
        if len(fields) != 2 or fields[1] != "1" or len(fields[0]) != len(names):
            fail(f"cannot read the cube '{line}'")
        cubes.append(fields[0])
if names is None:
    fail("no cover in the invariant")

# Write each cube as the literals of named register bits
with open(args.output, "w") as handle:
    handle.write("# States that the invariant of a proof excludes\n")
    for cube in cubes:
        literals = []
        for name, value in zip(names, cube):
            if value == "-":
                continue
            if not name.startswith("pi") or int(name[2:]) not in latches:
                fail(f"{name} is not a latch of the map")
            register, bit = latches[int(name[2:])]
            literals.append(("" if value == "1" else "!") + f"{register}@{bit}")
        handle.write(" ".join(literals) + "\n")
print(f"lemmas: {len(cubes)} excluded states written to {args.output}")
