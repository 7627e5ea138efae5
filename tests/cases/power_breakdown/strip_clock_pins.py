#!/usr/bin/env python3
# Activity without clock pins
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("activity")
parser.add_argument("output")
parser.add_argument("--pins", default="CLK,A_CLK")
args = parser.parse_args()

# Drop every line that names one of the pins
pins = re.compile(r'^set "::so::activity\(.*\.(%s)\)"' % "|".join(map(re.escape, args.pins.split(","))))
kept = dropped = 0
with open(args.activity) as source, open(args.output, "w") as output:
    for line in source:
        if pins.match(line):
            dropped += 1
            continue
        output.write(line)
        kept += 1
print(f"strip_clock_pins: dropped {dropped} lines, kept {kept}, wrote {args.output}")
