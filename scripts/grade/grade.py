#!/usr/bin/env python3
"""Graded views of the IHP SG13G2 kit: derates, transition limits, clock rule."""
import argparse
import os
import re
import sys

OCV = 0.05
AGING = 0.07
EARLY_CELL = 0.95
LATE_NET = 1.05
EARLY_NET = 0.95
DATA_TRANSITION_NS = 0.8
CLOCK_TRANSITION_NS = 0.4
CLOCK_LAYERS = ("Metal4", "Metal5")
CLOCK_SCALE = 2.0
SRAM = "RM_IHPSG13_1P_64x64_c2_bm_bist"
CORNERS = {
    "stdcell": ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"],
    "sram": ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m55C"],
}

TRANSITION = re.compile(r'^(\s*(?:default_)?max_transition\s*:\s*)("?)([0-9.eE+-]+)("?)(\s*;.*)$')


def kit_libraries(kit):
    for corner in CORNERS["stdcell"]:
        yield os.path.join(kit, "sg13g2_stdcell", "lib", f"sg13g2_stdcell_{corner}.lib")
    for corner in CORNERS["sram"]:
        yield os.path.join(kit, "sg13g2_sram", "lib", f"{SRAM}_{corner}.lib")


def grade_liberty(source, target):
    """Copy a Liberty file with every transition limit clamped to the data limit."""
    clamped = 0
    checked = []
    with open(source) as kit_file, open(target, "w") as graded:
        for line in kit_file:
            match = TRANSITION.match(line)
            if match:
                kit_value = float(match.group(3))
                value = min(kit_value, DATA_TRANSITION_NS)
                if value < kit_value:
                    clamped += 1
                    line = f"{match.group(1)}{match.group(2)}{value:g}{match.group(4)}{match.group(5)}\n"
                checked.append((kit_value, value))
            graded.write(line)
    return clamped, checked


def lef_rules(tech_lef, layers):
    """Minimum width and spacing of each routing layer, as the technology LEF states them."""
    rules = {}
    layer = None
    in_table = False
    with open(tech_lef) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
                in_table = False
                continue
            if layer not in layers:
                continue
            if words[0] == "WIDTH" and len(words) == 3:
                rules.setdefault(layer, {})["width"] = float(words[1])
            elif words[0] == "SPACINGTABLE":
                in_table = True
            elif in_table and words[0] == "WIDTH" and float(words[1]) == 0.0:
                rules[layer]["spacing"] = float(words[2])
                in_table = False
            elif words[0] == "SPACING" and len(words) == 3 and "spacing" not in rules.get(layer, {}):
                rules.setdefault(layer, {})["spacing"] = float(words[1])
    return rules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/flow/grade")
    args = parser.parse_args()
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    tech_lef = os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef")
    os.makedirs(os.path.join(args.out, "lib"), exist_ok=True)
    failures = []

    # Derive the derates
    late_cell = round((1.0 + OCV) * (1.0 + AGING), 6)
    derates = {"late cell": late_cell, "early cell": EARLY_CELL, "late net": LATE_NET, "early net": EARLY_NET}
    for name, value in derates.items():
        tightens = value >= 1.0 if name.startswith("late") else value <= 1.0
        print(f"grade: derate {name:10s} {value:.4f} against the kit's 1.0 {'tightens' if tightens else 'LOOSENS'}")
        if not tightens:
            failures.append(f"derate {name} {value}")

    # Write the timing fragment
    with open(os.path.join(args.out, "grade.tcl"), "w") as fragment:
        fragment.write("# Grade derates and limits, written by scripts/grade/grade.py\n\n")
        fragment.write(f"# Derate cells late for OCV ({OCV:g}) and aging ({AGING:g}), and early for OCV\n")
        fragment.write(f"set_timing_derate -late -cell_delay {late_cell:g}\n")
        fragment.write(f"set_timing_derate -early -cell_delay {EARLY_CELL:g}\n")
        fragment.write(f"set_timing_derate -late -net_delay {LATE_NET:g}\n")
        fragment.write(f"set_timing_derate -early -net_delay {EARLY_NET:g}\n\n")
        fragment.write("# Limit transitions on data and clock paths\n")
        fragment.write(f"set_max_transition {DATA_TRANSITION_NS:g} [current_design]\n")
        fragment.write(f"set_max_transition {CLOCK_TRANSITION_NS:g} -clock_path [all_clocks]\n")

    # Copy the Liberty views with clamped limits
    for source in kit_libraries(kit):
        target = os.path.join(args.out, "lib", os.path.basename(source))
        clamped, checked = grade_liberty(source, target)
        loosened = [pair for pair in checked if pair[1] > pair[0] or pair[1] > DATA_TRANSITION_NS]
        print(f"grade: {os.path.basename(source)}: {len(checked)} limits read, {clamped} clamped to "
              f"{DATA_TRANSITION_NS:g} ns, {len(loosened)} loosened")
        if loosened or not checked:
            failures.append(f"{target}: {len(loosened)} loosened, {len(checked)} read")

    # Double the clock layers' width and spacing
    rules = lef_rules(tech_lef, CLOCK_LAYERS)
    widths = []
    spacings = []
    for layer in CLOCK_LAYERS:
        rule = rules.get(layer, {})
        if "width" not in rule or "spacing" not in rule:
            failures.append(f"{layer}: width or spacing not found in {tech_lef}")
            continue
        width = CLOCK_SCALE * rule["width"]
        spacing = CLOCK_SCALE * rule["spacing"]
        print(f"grade: clock rule {layer} width {width:g} (LEF {rule['width']:g}), "
              f"spacing {spacing:g} (LEF {rule['spacing']:g})")
        if width < rule["width"] or spacing < rule["spacing"]:
            failures.append(f"{layer} rule loosened")
        widths.append(f"{layer}:{width:g}")
        spacings.append(f"{layer}:{spacing:g}")
    with open(os.path.join(args.out, "clock_ndr.tcl"), "w") as fragment:
        fragment.write("# Clock routing rule, written by scripts/grade/grade.py\n\n")
        fragment.write("# Double the technology LEF's width and spacing on the clock layers\n")
        fragment.write(f"create_ndr -name clock_double -width {{{' '.join(widths)}}} -spacing {{{' '.join(spacings)}}}\n")

    if failures:
        for failure in failures:
            print(f"grade: FAIL {failure}")
        return 1
    print("grade: every graded value is at least as tight as the kit's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
