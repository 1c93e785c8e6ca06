"""Extracted against estimated wire RC, by the layer that carries most of each net.

The estimate is the kit's per-layer RC (setRC.tcl) times each net's routed length on that layer,
as scripts/rc_correlation.tcl writes it; the extraction is the net's total capacitance and
resistance in the SPEF of the same layout.
"""
import argparse
import re
import statistics
import sys

UNITS_PER_UM = 1000


def kit_rc(path):
    rc = {}
    for line in open(path):
        match = re.match(r"set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)", line)
        if match:
            rc[match.group(1)] = (float(match.group(2)) * 1000.0, float(match.group(3)))
    if not rc:
        sys.exit(f"rc correlation: FAIL, no layer RC in {path}")
    return rc


def spef_totals(path):
    names, capacitance, resistance = {}, {}, {}
    net = None
    section = None
    for line in open(path):
        if line.startswith("*NAME_MAP"):
            section = "map"
            continue
        if section == "map" and re.match(r"\*\d+ ", line):
            key, name = line.split(None, 1)
            names[key] = name.strip().replace("\\", "")
            continue
        if line.startswith("*D_NET"):
            section = "net"
            _, key, total = line.split()
            net = names.get(key, key.replace("\\", ""))
            capacitance[net] = float(total) * 1000.0
            resistance[net] = 0.0
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith("*END"):
            section = None
            net = None
        elif section == "res" and net is not None:
            fields = line.split()
            if len(fields) == 4:
                resistance[net] += float(fields[3])
    return capacitance, resistance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lengths", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--kit-rc", required=True)
    parser.add_argument("--shortest", type=float, default=20.0)
    args = parser.parse_args()

    rc = kit_rc(args.kit_rc)
    capacitance, resistance = spef_totals(args.spef)
    rows = []
    listed = 0
    for line in open(args.lengths):
        fields = line.split()
        listed += 1
        name = fields[0].replace("\\", "")
        lengths = {fields[i]: int(fields[i + 1]) / UNITS_PER_UM for i in range(1, len(fields), 2)}
        if name not in capacitance or sum(lengths.values()) < args.shortest:
            continue
        estimated_c = sum(length * rc[layer][1] for layer, length in lengths.items() if layer in rc)
        estimated_r = sum(length * rc[layer][0] for layer, length in lengths.items() if layer in rc)
        if estimated_c <= 0 or estimated_r <= 0:
            continue
        layer = max(lengths, key=lengths.get)
        rows.append((layer, sum(lengths.values()), capacitance[name] / estimated_c, resistance[name] / estimated_r))
    if not rows:
        sys.exit("rc correlation: FAIL, no net of the lengths file found in the SPEF")

    print(f"rc correlation: {len(rows)} of {listed} nets compared (at least {args.shortest:g} um)")
    print("layer  nets  median um  C ratio  C p90  R ratio")
    for layer in sorted({row[0] for row in rows}) + ["all"]:
        chosen = [row for row in rows if layer in ("all", row[0])]
        if len(chosen) < 5:
            continue
        c_ratios = sorted(row[2] for row in chosen)
        print(f"{layer:5} {len(chosen):5} {statistics.median(row[1] for row in chosen):10.1f}"
              f" {statistics.median(c_ratios):8.2f} {c_ratios[int(0.9 * len(c_ratios))]:6.2f}"
              f" {statistics.median(row[3] for row in chosen):8.2f}")


if __name__ == "__main__":
    main()
