#!/usr/bin/env python3
# Scan shift simulation
import argparse
import json
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
SCAN_DATA = ("SCD", "SI")


def fail(message):
    print(f"scan_shift: FAIL, {message}")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as output:
        if subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode:
            fail(f"{command[0]} failed, see {log}")


parser = argparse.ArgumentParser()
parser.add_argument("netlist", nargs="+")
parser.add_argument("--top", required=True)
parser.add_argument("--liberty", required=True)
parser.add_argument("--model", action="append", default=[], help="extra simulation models, such as the SRAMs")
parser.add_argument("--clocks", required=True, help="clock of each chain in order, comma separated")
parser.add_argument("--set", action="append", default=[], help="input held during shift, NAME=VALUE")
parser.add_argument("--work", required=True)
parser.add_argument("--period", type=float, default=40.0)
args = parser.parse_args()
os.makedirs(args.work, exist_ok=True)
hand_models = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cell_models.v")
for path in args.netlist + args.model + [args.liberty, hand_models]:
    if not os.path.isfile(path):
        fail(f"cannot read {path}")

# Write cell models from the Liberty, except the hand-written ones
hand_cells = re.findall(r"^module (\w+)", open(hand_models).read(), re.M)
models = os.path.join(args.work, "cell_models.v")
print(f"scan_shift: cell models from {args.liberty}, hand models for {' '.join(hand_cells)}")
run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {args.liberty}; delete {' '.join(hand_cells)}; "
     f"write_verilog -noattr {models}"], os.path.join(args.work, "models.log"))

# Read the netlist connectivity
netlist_json = os.path.join(args.work, "netlist.json")
reads = "; ".join(f"read_verilog {path}" for path in args.netlist)
run(["yosys", "-q", "-p", f"read_liberty -lib {args.liberty}; {reads}; write_json {netlist_json}"],
    os.path.join(args.work, "netlist.log"))
module = json.load(open(netlist_json))["modules"].get(args.top)
if module is None:
    fail(f"no module {args.top} in the netlist")
cells = module["cells"]
loads = defaultdict(list)
drivers = {}
for name, cell in cells.items():
    for pin, bits in cell["connections"].items():
        for bit in bits:
            if cell.get("port_directions", {}).get(pin) == "output":
                drivers[bit] = (name, pin)
            else:
                loads[bit].append((name, pin))
port_bits = {}
for name, port in module["ports"].items():
    for index, bit in enumerate(port["bits"]):
        port_bits[(port["direction"], bit)] = f"{name}[{index}]" if len(port["bits"]) > 1 else name


def follow(bit, parity):
    """Scan inputs and chain outputs reached from a net through buffers and inverters."""
    found = []
    if port_bits.get(("output", bit), "").startswith("scan_out["):
        found.append(("port", port_bits[("output", bit)], parity))
    for name, pin in loads[bit]:
        kind = cells[name]["type"]
        if pin in SCAN_DATA:
            found.append(("flop", name, parity))
        elif BUFFER.match(kind):
            found += follow(cells[name]["connections"]["X"][0], parity)
        elif INVERTER.match(kind):
            found += follow(cells[name]["connections"]["Y"][0], parity ^ 1)
    return found


def clock_of(bit):
    """Clock port behind a clock pin, through buffers, inverters and clock gates."""
    while ("input", bit) not in port_bits:
        if bit not in drivers:
            return None
        name, _ = drivers[bit]
        kind = cells[name]["type"]
        if BUFFER.match(kind) or INVERTER.match(kind):
            bit = cells[name]["connections"]["A"][0]
        elif CLOCK_GATE.match(kind):
            bit = cells[name]["connections"]["CLK"][0]
        else:
            return None
    return port_bits[("input", bit)]


# Trace each chain from scan_in to scan_out
expected_clocks = args.clocks.split(",")
chains = []
for index, expected in enumerate(expected_clocks):
    start = [bit for (direction, bit), name in port_bits.items() if direction == "input" and name == f"scan_in[{index}]"]
    if not start:
        fail(f"no port scan_in[{index}]")
    flops = []
    clocks = set()
    found = follow(start[0], 0)
    while len(found) == 1 and found[0][0] == "flop" and len(flops) <= len(cells):
        _, name, parity = found[0]
        flops.append(name)
        clocks.add(clock_of(cells[name]["connections"]["CLK"][0]))
        connections = cells[name]["connections"]
        found = follow(connections["Q"][0], parity) + (follow(connections["Q_N"][0], parity ^ 1) if "Q_N" in connections else [])
    if len(found) != 1 or found[0][:2] != ("port", f"scan_out[{index}]"):
        fail(f"chain {index} breaks after {len(flops)} flops, next {found[:3]}")
    parity = found[0][2]
    print(f"scan_shift: chain {index}: {len(flops)} flops on {','.join(sorted(map(str, clocks)))}, "
          f"{'inverting' if parity else 'non-inverting'}")
    if clocks != {expected}:
        fail(f"chain {index} is clocked by {sorted(map(str, clocks))}, not {expected}")
    chains.append((index, len(flops), parity, expected))

# Write the testbench, one shift phase per clock
random.seed(1)
patterns = {index: [random.randint(0, 1) for _ in range(length + 64)] for index, length, _, _ in chains}
held = dict(item.split("=") for item in args.set)
half = args.period / 2
lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
connections = []
for name, port in module["ports"].items():
    width = len(port["bits"])
    kind = "reg" if port["direction"] == "input" else "wire"
    value = f" = {held.get(name, 0)}" if kind == "reg" else ""
    lines.append(f"  {kind} [{width - 1}:0] {name}{value};")
    connections.append(f".{name}({name})")
lines.append(f"  {args.top} dut ({', '.join(connections)});")
lines.append("  initial begin")
lines.append(f"    #{args.period};")
for clock in dict.fromkeys(expected_clocks):
    members = [chain for chain in chains if chain[3] == clock]
    for cycle in range(max(len(patterns[chain[0]]) for chain in members)):
        for index, _, _, _ in members:
            if cycle < len(patterns[index]):
                lines.append(f"    scan_in[{index}] = {patterns[index][cycle]};")
        lines.append(f"    #{half} {clock} = 1; #{half / 2};")
        for index, _, _, _ in members:
            lines.append(f'    $display("out {index} {cycle} %b", scan_out[{index}]);')
        lines.append(f"    #{half / 2} {clock} = 0;")
lines += ["    $finish;", "  end", "endmodule"]
bench = os.path.join(args.work, "scan_shift_tb.v")
with open(bench, "w") as output:
    output.write("\n".join(lines) + "\n")

# Simulate
simulation = os.path.join(args.work, "scan_shift.vvp")
print(f"scan_shift: simulating {len(chains)} chains in Icarus")
run(["iverilog", "-g2012", "-o", simulation, bench, models, hand_models] + args.model + args.netlist,
    os.path.join(args.work, "iverilog.log"))
result = subprocess.run(["vvp", "-n", simulation], capture_output=True, text=True)
samples = defaultdict(dict)
for match in re.finditer(r"^out (\d+) (\d+) (\S+)$", result.stdout, re.M):
    samples[int(match.group(1))][int(match.group(2))] = match.group(3)

# Check every bit arrives after exactly the chain length
failures = 0
for index, length, parity, clock in chains:
    pattern = patterns[index]
    wrong = [cycle for cycle in range(length - 1, len(pattern))
             if samples[index].get(cycle) != str(pattern[cycle - length + 1] ^ parity)]
    checked = len(pattern) - length + 1
    print(f"scan_shift: chain {index} on {clock}: {checked - len(wrong)} of {checked} bits arrived after {length} clocks")
    failures += bool(wrong)
if failures:
    fail(f"{failures} of {len(chains)} chains did not shift")
print(f"scan_shift: PASS, {len(chains)} chains shift on their clocks")
