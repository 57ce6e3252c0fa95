"""Fit of wire capacitance and resistance per um of each routing layer to an extraction.

Reads a routed DEF (the length of each signal net on each layer and its via count) and a SPEF of the same layout
(each net's total capacitance and the sum of its resistors), and prints the least-squares fit that flow/layer_rc.tcl
takes its values from. Usage: calibrate_rc.py ROUTED.def EXTRACTED.spef
"""
import re
import sys

import numpy as np

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
POINT = re.compile(r"\(\s*([-\d\*]+)\s+([-\d\*]+)[^)]*\)")


def routed_lengths(def_path):
    lengths, vias = {}, {}
    current = None
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                current = text.split()[1].replace("\\", "")
                lengths[current] = np.zeros(len(LAYERS))
                vias[current] = 0
                continue
            match = re.match(r"(\+ ROUTED|NEW)\s+(\S+)\s+(.*)", text)
            if not match or current is None or match.group(2) not in LAYERS or "RECT" in match.group(3):
                continue
            rest = match.group(3)
            points = POINT.findall(rest)
            if POINT.sub("", rest).replace(";", "").split():
                vias[current] += 1
            if len(points) >= 2:
                (x0, y0), (x1, y1) = points[0], points[1]
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                lengths[current][LAYERS.index(match.group(2))] += (abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))) / 1000.0
    return lengths, vias


def extracted(spef_path):
    names, capacitance, resistance = {}, {}, {}
    section = None
    net = None
    with open(spef_path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1].replace("\\", "")
                    continue
                section = None
            if line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1])
                capacitance[net] = float(fields[2])
                resistance[net] = 0.0
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    resistance[net] += float(fields[3])
    return capacitance, resistance


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    lengths, vias = routed_lengths(sys.argv[1])
    capacitance, resistance = extracted(sys.argv[2])
    rows = [net for net in lengths if net in capacitance and lengths[net].sum() >= 5.0]
    if not rows:
        sys.exit("no routed net of the DEF is in the SPEF")
    length = np.array([lengths[net] for net in rows])
    count = np.array([vias[net] for net in rows])
    cap_fit = np.linalg.lstsq(length, np.array([capacitance[net] for net in rows]), rcond=None)[0]
    res_fit = np.linalg.lstsq(np.column_stack([length, count]), np.array([resistance[net] for net in rows]), rcond=None)[0]
    print(f"nets fitted: {len(rows)}")
    for index, layer in enumerate(LAYERS):
        print(f"{layer}: {cap_fit[index] * 1e3:.4f} fF/um, {res_fit[index]:.4f} ohm/um, routed {length[:, index].sum():.0f} um")
    print(f"via: {res_fit[-1]:.2f} ohm; {count.sum() / length.sum():.4f} vias per um of routed wire")


if __name__ == "__main__":
    main()
