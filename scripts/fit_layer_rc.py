#!/usr/bin/env python3
"""Fit per-unit-length R and C of Metal2 to Metal5 to an extraction.

Reads a SPEF written without pin capacitance and the per-net layer lengths of scripts/layer_lengths.tcl, and fits,
by least squares over nets of 20 um or more, each net's total wire capacitance against its length per layer and
its total resistance against its length per layer and its via count. Signal nets and clock-rule nets are fitted
apart. flow/lib/parasitics.tcl carries the result of run rebuild-2.

Usage: fit_layer_rc.py ROUTED_typ.spef lengths.txt
"""
import sys

import numpy as np

LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")


def read_spef(path):
    names, cap, res = {}, {}, {}
    net, section = None, None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and not line.startswith(("*PORTS", "*D_NET", "*POWER", "*GROUND")):
                    key, value = line.split(None, 1)
                    names[key] = value.strip().replace("\\", "")
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith("*D_NET"):
                _, key, total = line.split()
                net = names.get(key, key)
                cap[net] = float(total) * 1000.0
                res[net] = 0.0
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section, net = None, None
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) == 4:
                    res[net] += float(fields[3])
    return cap, res


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    cap, res = read_spef(sys.argv[1])
    rows, caps, ohms, ruled = [], [], [], []
    with open(sys.argv[2]) as lengths:
        for line in lengths:
            fields = line.split()
            if len(fields) != 8:
                sys.exit(f"fit_layer_rc: FAIL, unparsed line: {line.strip()}")
            name = fields[0].replace("\\", "")
            per_layer = [float(value) for value in fields[2:6]]
            if name not in cap or sum(per_layer) < 20.0:
                continue
            rows.append(per_layer + [int(fields[6])])
            caps.append(cap[name])
            ohms.append(res[name])
            ruled.append(fields[7] == "1")
    if not rows:
        sys.exit("fit_layer_rc: FAIL, no net of the lengths is in the SPEF")
    matrix, caps, ohms, ruled = np.array(rows), np.array(caps), np.array(ohms), np.array(ruled)
    for kind, mask in (("signal", ~ruled), ("clock rule", ruled)):
        if mask.sum() < 10:
            print(f"fit_layer_rc: {kind}: only {mask.sum()} nets, no fit")
            continue
        c_fit = np.linalg.lstsq(matrix[mask][:, :4], caps[mask], rcond=None)[0]
        r_fit = np.linalg.lstsq(matrix[mask], ohms[mask], rcond=None)[0]
        error = np.median(np.abs(matrix[mask][:, :4] @ c_fit - caps[mask]) / caps[mask])
        print(f"fit_layer_rc: {kind}: {mask.sum()} nets, median capacitance error {error:.3f}, {r_fit[4]:.2f} ohm a via")
        for layer, c_value, r_value in zip(LAYERS, c_fit, r_fit):
            print(f"fit_layer_rc: {kind}: {layer} {r_value:.3f} ohm/um {c_value:.4f} fF/um")


if __name__ == "__main__":
    main()
