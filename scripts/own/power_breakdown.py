#!/usr/bin/env python3
# Power breakdown by group and unit

import argparse
import collections
import json
import re
import sys

HOLD_SHARE = 0.10
TOLERANCE = 0.01

GROUPS = [
    ("tree", "clock tree above the leaf level"),
    ("leaf", "clock leaf nets, tap and gate buffers"),
    ("delay", "clock balance delay cells"),
    ("gate", "clock gates"),
    ("register", "registers"),
    ("sram", "SRAMs"),
    ("hold", "hold buffers"),
    ("repair", "repair and port buffers"),
    ("logic", "other logic"),
]
CLOCK_NAMES = ("clock_", "clkbuf_", "clkleaf_", "clksplit_")
REPAIR_NAMES = re.compile(r"^(rebuffer|split|wire|input|output|place|fanout|load_slew|max_cap|max_length)\d+$|^eco_\d+_repeater_\d+$")
LOGIC_NAMES = re.compile(r"^_\d+_$")
PHYSICAL_NAMES = re.compile(r"^(FILLER|ANTENNA|TAP|DECAP)_")
PASS_CELLS = re.compile(r"^sg13g2_(buf|inv|dlygate)")
SINK_CELLS = re.compile(r"^sg13g2_antenna")
ENABLE_NAMES = re.compile(r"\$_S?DFFC?E_")


def say(message):
    print(f"power_breakdown: {message}", flush=True)


def fail(message):
    say(f"FAIL, {message}")
    sys.exit(1)


def read_tables(folder):
    cells = {}
    with open(f"{folder}/instances.tsv") as table:
        next(table)
        for line in table:
            name, cell, kind, internal, switching, leakage = line.rstrip("\n").split("\t")[:6]
            cells[name] = dict(cell=cell, kind=kind, internal=float(internal), switching=float(switching),
                               leakage=float(leakage))
    drives = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    nets = {}
    with open(f"{folder}/nets.tsv") as table:
        for line in table:
            # The database escapes some brackets that STA names give plain
            fields = line.rstrip("\n").replace("\\", "").split("\t")
            if len(fields) < 3 or len(fields) % 2 == 0:
                fail(f"unparsed net line: {line.strip()}")
            net, driver, driver_pin = fields[:3]
            loads = list(zip(fields[3::2], fields[4::2]))
            nets[net] = ((driver, driver_pin), loads)
            if driver != "-":
                drives[driver].append((driver_pin, net))
            for inst, pin in loads:
                inputs[inst].append((pin, net))
    registers = {}
    with open(f"{folder}/registers.tsv") as table:
        next(table)
        for line in table:
            name, clock_rate, q_rate, d_rate, clock_internal = line.rstrip("\n").split("\t")
            registers[name] = dict(clock_rate=float(clock_rate), q_rate=float(q_rate), d_rate=float(d_rate),
                                   clock_internal=float(clock_internal))
    return cells, nets, drives, inputs, registers


def is_clock_pin(cells, inst, pin):
    kind = cells.get(inst, {}).get("kind")
    return (kind in ("register", "gate") and pin == "CLK") or (kind == "macro" and pin == "A_CLK")


def classify(cells, nets, drives):
    unknown = []
    for name, cell in cells.items():
        kind = cell["kind"]
        clock_cell = kind == "clock" or name.startswith(CLOCK_NAMES)
        if kind == "macro":
            group = "sram"
        elif kind == "gate":
            group = "gate"
        elif kind == "register":
            group = "register"
        elif name.startswith("hold"):
            group = "hold"
        elif clock_cell and "_delay" in name:
            group = "delay"
        elif clock_cell and name.startswith(("clock_tap_", "clock_gate_buffer")):
            group = "leaf"
        elif clock_cell:
            group = "leaf"
            for pin, net in drives.get(name, []):
                for load, load_pin in nets[net][1]:
                    passes_on = not (is_clock_pin(cells, load, load_pin) or load == "PORT"
                                     or SINK_CELLS.match(cells.get(load, {}).get("cell", "")))
                    if passes_on:
                        group = "tree"
        elif REPAIR_NAMES.match(name):
            group = "repair"
        elif LOGIC_NAMES.match(name) or PHYSICAL_NAMES.match(name) or name.startswith("u_"):
            group = "logic"
        else:
            group = None
            unknown.append(f"{name} ({cell['cell']})")
        cell["group"] = group
    return unknown


def unit_of(name):
    return name.split(".")[0] if name.startswith("u_") else None


def assign_units(cells, nets, drives, inputs):
    # Clock cells: the unit of every register they clock, or the common tree
    sink_units = {}

    def clock_sinks(name, trail):
        if name in sink_units:
            return sink_units[name]
        units = set()
        for pin, net in drives.get(name, []):
            for load, load_pin in nets[net][1]:
                if load in trail or load == "PORT":
                    continue
                if is_clock_pin(cells, load, load_pin):
                    units.add(unit_of(load))
                elif cells.get(load, {}).get("group") in ("tree", "leaf", "delay"):
                    units |= clock_sinks(load, trail | {load})
        sink_units[name] = units
        return units

    sys.setrecursionlimit(100000)
    for name, cell in cells.items():
        if cell["group"] in ("tree", "leaf", "delay"):
            units = clock_sinks(name, {name})
            cell["unit"] = units.pop() if len(units) == 1 else "clock (common)"
            cell["how"] = "clock"

    # Named cells keep their unit
    for name, cell in cells.items():
        if "unit" not in cell and unit_of(name):
            cell["unit"] = unit_of(name)
            cell["how"] = "name"

    # Data cells: nearest registers in the fan-out cone, by vote of the sinks at the same depth
    def walk(frontier, next_cells, how):
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for name, unit in frontier:
                votes[name][unit] += 1
            frontier = []
            for name, counter in votes.items():
                unit = counter.most_common(1)[0][0]
                cells[name]["unit"] = unit
                cells[name]["how"] = how
                for other in next_cells(name):
                    if other in cells and "unit" not in cells[other]:
                        frontier.append((other, unit))

    def drivers_of(name):
        return [nets[net][0][0] for pin, net in inputs.get(name, [])]

    def loads_of(name):
        return [load for pin, net in drives.get(name, []) for load, load_pin in nets[net][1]]

    seeds = []
    for name, cell in cells.items():
        if cell["kind"] in ("register", "macro", "gate"):
            for pin, net in inputs.get(name, []):
                driver = nets[net][0][0]
                if not is_clock_pin(cells, name, pin) and driver in cells and "unit" not in cells[driver]:
                    seeds.append((driver, unit_of(name)))
    walk(seeds, drivers_of, "fan-out")

    # Cells that reach no register: nearest registers in the fan-in cone
    seeds = []
    for name, cell in cells.items():
        if cell.get("how") == "name" or cell["kind"] in ("register", "macro"):
            for other in loads_of(name):
                if other in cells and "unit" not in cells[other]:
                    seeds.append((other, cell["unit"]))
    walk(seeds, loads_of, "fan-in")

    for name, cell in cells.items():
        if "unit" not in cell and PHYSICAL_NAMES.match(name):
            cell["unit"] = "(physical cells)"
            cell["how"] = "physical"
        elif "unit" not in cell:
            cell["unit"] = "(ports only)"
            cell["how"] = "none"


def gated_registers(cells, nets, drives):
    gated = set()
    stack = [name for name, cell in cells.items() if cell["group"] == "gate"]
    seen = set(stack)
    while stack:
        name = stack.pop()
        for pin, net in drives.get(name, []):
            for load, load_pin in nets[net][1]:
                if load == "PORT" or load in seen:
                    continue
                if cells.get(load, {}).get("kind") == "register" and load_pin == "CLK":
                    gated.add(load)
                elif cells.get(load, {}).get("group") in ("tree", "leaf", "delay"):
                    seen.add(load)
                    stack.append(load)
    return gated


def reloads_itself(nets, inputs, cells, name, depth=3):
    # Own Q within a few logic levels before D, buffers and inverters not counted
    frontier = [(name, "D", 0)]
    seen = set()
    while frontier:
        inst, pin, level = frontier.pop()
        for load_pin, net in inputs.get(inst, []):
            if load_pin != pin:
                continue
            driver, driver_pin = nets[net][0]
            if (driver, driver_pin) == (name, "Q"):
                return True
            if driver not in cells or cells[driver]["kind"] != "cell" or driver in seen:
                continue
            seen.add(driver)
            step = 0 if PASS_CELLS.match(cells[driver]["cell"]) else 1
            if level + step <= depth:
                frontier.extend((driver, other_pin, level + step) for other_pin, _ in inputs.get(driver, []))
    return False


def mw(watts):
    return watts * 1e3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--signoff")
    args = parser.parse_args()

    cells, nets, drives, inputs, registers = read_tables(args.tables)
    say(f"read {len(cells)} cells, {len(nets)} nets, {len(registers)} registers")
    unknown = classify(cells, nets, drives)
    if unknown:
        for name in unknown[:10]:
            say(f"no group for {name}")
        fail(f"{len(unknown)} cells fit no group")
    assign_units(cells, nets, drives, inputs)
    missing = [name for name in registers if name not in cells]
    if missing:
        fail(f"{len(missing)} registers have no power row, first {missing[0]}")

    # Sum by group and unit
    parts = ("internal", "switching", "leakage")
    by_group = {key: dict.fromkeys(parts, 0.0) for key, _ in GROUPS}
    counts = collections.Counter()
    by_unit = collections.defaultdict(lambda: dict.fromkeys(parts, 0.0))
    unit_groups = collections.defaultdict(collections.Counter)
    how = collections.Counter()
    for name, cell in cells.items():
        counts[cell["group"]] += 1
        how[cell["how"]] += 1
        for part in parts:
            by_group[cell["group"]][part] += cell[part]
            by_unit[cell["unit"]][part] += cell[part]
        unit_groups[cell["unit"]][cell["group"]] += sum(cell[part] for part in parts)
    total = {part: sum(group[part] for group in by_group.values()) for part in parts}
    total_w = sum(total.values())
    if total_w <= 0:
        fail("the total power is zero")
    clock_internal = sum(registers[name]["clock_internal"] for name in registers)
    register_internal = sum(cells[name]["internal"] for name in registers)
    over = [name for name in registers if registers[name]["clock_internal"] > cells[name]["internal"] * 1.001 + 1e-12]

    lines = []
    lines.append(f"Power by group (mW, typical corner), {total_w * 1e3:.3f} mW in all")
    header = f"{'group':40s} {'cells':>6s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>9s} {'share':>6s}"
    lines.append(header)
    for key, title in GROUPS:
        group = by_group[key]
        group_w = sum(group.values())
        lines.append(f"{title:40s} {counts[key]:6d} {mw(group['internal']):9.3f} {mw(group['switching']):9.3f} "
                     f"{mw(group['leakage']):8.4f} {mw(group_w):9.3f} {100 * group_w / total_w:5.1f}%")
        if key == "register":
            rows = (("  clock pin internal", clock_internal), ("  data internal", register_internal - clock_internal),
                    ("  output switching", group["switching"]))
            for label, value in rows:
                lines.append(f"{label:40s} {'':6s} {'':9s} {'':9s} {'':8s} {mw(value):9.3f} {100 * value / total_w:5.1f}%")
    lines.append(f"{'total':40s} {sum(counts.values()):6d} {mw(total['internal']):9.3f} {mw(total['switching']):9.3f} "
                 f"{mw(total['leakage']):8.4f} {mw(total_w):9.3f} 100.0%")
    clock_w = sum(sum(by_group[key].values()) for key in ("tree", "leaf", "delay", "gate")) + clock_internal
    lines.append(f"Clock network with register clock pins: {mw(clock_w):.3f} mW ({100 * clock_w / total_w:.1f}%)")
    lines.append("")

    # Units
    lines.append("Power by unit (mW)")
    short = {"tree": "tree", "leaf": "leaf", "delay": "delay", "gate": "gate", "register": "reg", "sram": "sram",
             "hold": "hold", "repair": "repair", "logic": "logic"}
    lines.append(f"{'unit':16s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>9s} {'share':>6s}  "
                 + " ".join(f"{short[key]:>6s}" for key, _ in GROUPS))
    for unit in sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values())):
        row = by_unit[unit]
        unit_w = sum(row.values())
        lines.append(f"{unit:16s} {mw(row['internal']):9.3f} {mw(row['switching']):9.3f} {mw(row['leakage']):8.4f} "
                     f"{mw(unit_w):9.3f} {100 * unit_w / total_w:5.1f}%  "
                     + " ".join(f"{mw(unit_groups[unit][key]):6.2f}" for key, _ in GROUPS))
    lines.append(f"Units: a register, clock gate, SRAM or tie cell takes the unit in its name ({how['name']} cells). "
                 f"A clock cell takes the unit of every register it clocks, or goes to clock (common) "
                 f"({how['clock']} cells). Another cell takes the unit of the nearest registers in its fan-out cone, "
                 f"by majority at equal depth ({how['fan-out']} cells), else of the nearest in its fan-in cone "
                 f"({how['fan-in']} cells), else none ({how['none']} cells). Fill and antenna cells "
                 f"({how['physical']}) form their own row.")
    lines.append("")

    # Registers that hold their value
    gated = gated_registers(cells, nets, drives)
    stats = collections.defaultdict(collections.Counter)
    saving = collections.Counter()
    examples = collections.defaultdict(list)
    for name, register in registers.items():
        unit = unit_of(name) or cells[name]["unit"]
        stats[unit]["all"] += 1
        if name in gated:
            stats[unit]["gated"] += 1
            continue
        cycles = register["clock_rate"] / 2
        share = register["q_rate"] / cycles if cycles > 0 else 0.0
        if share >= HOLD_SHARE:
            stats[unit]["busy"] += 1
            continue
        kind = "reload" if reloads_itself(nets, inputs, cells, name) else "other"
        stats[unit][kind] += 1
        if ENABLE_NAMES.search(name):
            stats[unit]["enable"] += 1
        if register["q_rate"] == 0:
            stats[unit]["still"] += 1
        saving[unit] += register["clock_internal"]
        examples[(unit, kind)].append(name)
    lines.append(f"Registers by unit: ungated ones that hold are those whose Q toggles in under {HOLD_SHARE:.0%} "
                 f"of their clock cycles")
    lines.append(f"{'unit':16s} {'all':>6s} {'gated':>6s} {'busy':>6s} {'hold, reload':>12s} {'hold, other':>11s} "
                 f"{'enable':>6s} {'never':>6s} {'hold clock mW':>13s}")
    sums = collections.Counter()
    for unit in sorted(stats, key=lambda unit: -saving[unit]):
        row = stats[unit]
        sums.update(row)
        lines.append(f"{unit:16s} {row['all']:6d} {row['gated']:6d} {row['busy']:6d} {row['reload']:12d} "
                     f"{row['other']:11d} {row['enable']:6d} {row['still']:6d} {mw(saving[unit]):13.3f}")
    lines.append(f"{'total':16s} {sums['all']:6d} {sums['gated']:6d} {sums['busy']:6d} {sums['reload']:12d} "
                 f"{sums['other']:11d} {sums['enable']:6d} {sums['still']:6d} {mw(sum(saving.values())):13.3f}")
    lines.append("Gated registers sit behind a clock gate. Busy ones are ungated and toggle in at least "
                 f"{HOLD_SHARE:.0%} of cycles. Reload ones read their own Q within three logic levels before D "
                 "(enable flops and counter bits), other ones do not. Enable counts the holding registers that "
                 "synthesis named as enable flops ($_DFFE_, $_SDFFE_, $_SDFFCE_). Never counts those whose Q did not "
                 "toggle at all. The last column is the clock pin internal power of the holding registers.")
    lines.append("")

    # Compare with sign-off
    problems = []
    if over:
        problems.append(f"{len(over)} registers with a clock part above their internal power")
    if args.signoff:
        try:
            with open(args.signoff) as report:
                reference = float(json.load(report)["figures"]["power_mw"])
        except (OSError, ValueError, KeyError, TypeError) as error:
            fail(f"no power_mw in {args.signoff}: {error}")
        deviation = (mw(total_w) - reference) / reference
        comparison = (f"total {mw(total_w):.3f} mW against sign-off's power_mw {reference:.3f} mW, "
                      f"{100 * deviation:+.2f}% (limit {TOLERANCE:.0%})")
        if abs(deviation) > TOLERANCE:
            problems.append(comparison)
    else:
        comparison = f"total {mw(total_w):.3f} mW, no sign-off report given, so no comparison was made"
    lines.append(comparison)
    lines.append("")

    # Holding registers by name
    lines.append("Holding registers (first 20 of each unit and kind)")
    for (unit, kind), names in sorted(examples.items()):
        lines.append(f"{unit} {kind} {len(names)}: {' '.join(sorted(names)[:20])}")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    for line in lines[:len(GROUPS) + 6]:
        print(line)
    say(comparison)
    say(f"wrote {args.out}")
    if problems:
        fail("; ".join(problems))
    say(f"PASS, {comparison}")


if __name__ == "__main__":
    main()
