#!/usr/bin/env python3
# Four-state reset simulation
import argparse
import json
import os
import re
import subprocess
import sys

CONTROL_OUTPUTS = "smp_ready,ref_ready,apb_pready,apb_pslverr,apb_irq,gate_cmd,hall_out_valid"


def fail(message):
    print(f"four_state: FAIL, {message}")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as output:
        if subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode:
            fail(f"{command[0]} failed, see {log}")


parser = argparse.ArgumentParser()
parser.add_argument("source", nargs="+", help="netlist or RTL files")
parser.add_argument("--top", required=True)
parser.add_argument("--liberty", action="append", required=True, help="Liberty of every cell and macro, for the port list")
parser.add_argument("--model", action="append", default=[], help="simulation models of the cells and macros")
parser.add_argument("--clock", action="append", default=[], help="NAME=PERIOD_NS")
parser.add_argument("--reset", action="append", default=[], help="active-low reset port")
parser.add_argument("--outputs", default=CONTROL_OUTPUTS)
parser.add_argument("--cycles", type=int, default=8, help="slow clock cycles after the last release before checking")
parser.add_argument("--work", required=True)
args = parser.parse_args()
clocks = dict((name, float(period)) for name, period in (item.split("=") for item in args.clock or ["clk_core=7.5", "clk_apb=20"]))
resets = args.reset or ["rst_core_n", "rst_apb_n"]
os.makedirs(args.work, exist_ok=True)
for path in args.source + args.model + args.liberty:
    if not os.path.isfile(path):
        fail(f"cannot read {path}")

# Read the top level ports
ports_json = os.path.join(args.work, "ports.json")
libraries = "; ".join(f"read_liberty -lib {path}" for path in args.liberty)
netlists = [path for path in args.source if path.endswith(".v")]
designs = [path for path in args.source if not path.endswith(".v")]
reads = "; ".join([f"read_verilog {path}" for path in netlists] + ([f"read_slang {' '.join(designs)} --top {args.top}"] if designs else []))
run(["yosys", "-q", "-p", f"{libraries}; {reads}; hierarchy -top {args.top}; proc; write_json {ports_json}"],
    os.path.join(args.work, "ports.log"))
ports = json.load(open(ports_json))["modules"][args.top]["ports"]
outputs = args.outputs.split(",")
for name in outputs + resets + list(clocks):
    if name not in ports:
        fail(f"no port {name} on {args.top}")

# Write the testbench
slow = max(clocks.values())
release = [4 * slow + 3.1 * index for index in range(len(resets))]
check_from = max(release) + args.cycles * slow
finish = check_from + 20 * slow
lines = ["`timescale 1ns/1ps", "module four_state_tb;"]
for name, port in ports.items():
    kind = "reg" if port["direction"] == "input" else "wire"
    value = " = 0" if kind == "reg" else ""
    lines.append(f"  {kind} [{len(port['bits']) - 1}:0] {name}{value};")
lines.append(f"  {args.top} dut ({', '.join(f'.{name}({name})' for name in ports)});")
lines.append("  integer unknown = 0;")
for name, period in clocks.items():
    lines.append(f"  always #{period / 2} {name} = ~{name};")
lines.append("  initial begin")
for name, time in zip(resets, release):
    lines.append(f"    #0 fork #{time} {name} = 1; join_none")
lines.append(f"    #{finish} $display(\"four_state: %0d unknown samples\", unknown);")
lines.append("    $finish;")
lines.append("  end")
fast_clock = min(clocks, key=clocks.get)
lines.append(f"  always @(negedge {fast_clock}) if ($realtime >= {check_from}) begin")
for name in outputs:
    lines.append(f"    if (^{name} === 1'bx) begin")
    lines.append("      unknown = unknown + 1;")
    lines.append(f"      if (unknown <= 20) $display(\"four_state: %t {name} = %b\", $realtime, {name});")
    lines.append("    end")
lines += ["  end", "endmodule"]
bench = os.path.join(args.work, "four_state_tb.sv")
with open(bench, "w") as output:
    output.write("\n".join(lines) + "\n")

# Simulate
print(f"four_state: resets {', '.join(resets)} released at {', '.join(f'{time:g}' for time in release)} ns, "
      f"outputs checked from {check_from:g} to {finish:g} ns on every falling edge of {fast_clock}")
simulation = os.path.join(args.work, "four_state.vvp")
run(["iverilog", "-g2012", "-o", simulation, "-s", "four_state_tb", bench] + args.model + args.source,
    os.path.join(args.work, "iverilog.log"))
result = subprocess.run(["vvp", "-n", simulation], capture_output=True, text=True)
print(result.stdout, end="")
count = re.search(r"four_state: (\d+) unknown samples", result.stdout)
if result.returncode or not count:
    fail("the simulation did not finish")
if int(count.group(1)):
    fail(f"{count.group(1)} samples of {', '.join(outputs)} were unknown after reset")
print(f"four_state: PASS, {', '.join(outputs)} known after reset")
