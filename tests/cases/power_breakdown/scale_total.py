#!/usr/bin/env python3
# Sign-off report with a changed total
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("output")
parser.add_argument("--factor", type=float, default=1.05)
args = parser.parse_args()

# Scale power_mw and leave the rest as it was
with open(args.report) as source:
    report = json.load(source)
before = report["figures"]["power_mw"]
report["figures"]["power_mw"] = before * args.factor
with open(args.output, "w") as output:
    json.dump(report, output, indent=1)
print(f"scale_total: power_mw {before:.3f} to {report['figures']['power_mw']:.3f} mW, wrote {args.output}")
