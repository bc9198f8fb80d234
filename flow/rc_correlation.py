#!/usr/bin/env python3
# ============================================================================
# rc_correlation.py
# Estimated against extracted wire load, per net and layer
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

import numpy as np

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


def unescape(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Routed wire length per layer, from the DEF
# ----------------------------------------------------------------------------
def read_def_lengths(path):
    lengths = defaultdict(lambda: np.zeros(len(LAYERS)))
    vias = defaultdict(int)
    clocks = set()
    units = 1000.0
    net = None
    in_nets = False
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            text = line.strip()
            if text.startswith("- "):
                net = unescape(text.split()[1])
            if "USE CLOCK" in text and net is not None:
                clocks.add(net)
            if text.startswith("- "):
                continue
            match = re.match(r"(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)", text)
            if not match or net is None:
                continue
            layer, rest = match.groups()
            if layer not in LAYERS:
                continue
            if "RECT" in rest:
                continue
            if re.search(r"\)\s+Via\w*", rest):
                vias[net] += 1
            x = y = None
            for px, py in point.findall(rest):
                nx = x if px == "*" else float(px)
                ny = y if py == "*" else float(py)
                if x is not None:
                    lengths[net][LAYERS.index(layer)] += (abs(nx - x) + abs(ny - y)) / units
                x, y = nx, ny
    if not lengths:
        sys.exit(f"FAIL  rc correlation: no routed nets read from {path}")
    return lengths, vias, clocks


# ----------------------------------------------------------------------------
# Total wire capacitance (pF) and resistance (ohm) per net, from a SPEF
# ----------------------------------------------------------------------------
def read_spef(path):
    names = {}
    cap = {}
    res = defaultdict(float)
    scale = 1.0
    res_scale = 1.0
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                scale = float(line.split()[1])
                unit = line.split()[2]
                scale *= {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                res_scale = float(line.split()[1]) * {"OHM": 1.0, "KOHM": 1e3}[line.split()[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = unescape(names.get(fields[1], fields[1]))
                cap[net] = float(fields[2]) * scale
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CONN") or line.startswith("*CAP"):
                section = None
            elif line.startswith("*END"):
                section = None
            elif section == "map" and line.startswith("*"):
                fields = line.split(None, 1)
                if len(fields) == 2:
                    names[fields[0]] = fields[1].strip()
                else:
                    section = None
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    res[net] += float(fields[3]) * res_scale
    if not cap:
        sys.exit(f"FAIL  rc correlation: no D_NET read from {path}")
    return cap, res


# ----------------------------------------------------------------------------
# Stages of the worst paths, from report_checks -fields {cap slew fanout}
# ----------------------------------------------------------------------------
STAGE = re.compile(r"^\s*(\d+)\s+([\d.]+)\s+([\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)")
ARRIVAL = re.compile(r"^\s+([-\d.]+)\s+data arrival time")
SLACK = re.compile(r"^\s+([-\d.]+)\s+slack")


def read_paths(path):
    paths = []
    current = None
    in_data = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("Startpoint:"):
                current = {"start": line.split()[1], "stages": [], "arrival": None, "slack": None}
                paths.append(current)
                in_data = False
            elif current is None:
                continue
            elif line.startswith("Endpoint:"):
                current["end"] = line.split()[1]
            elif ARRIVAL.match(line) and current["arrival"] is None:
                current["arrival"] = float(ARRIVAL.match(line).group(1))
            elif SLACK.match(line):
                current["slack"] = float(SLACK.match(line).group(1))
            else:
                match = STAGE.match(line)
                if match and current["arrival"] is None:
                    fanout, cap, slew, delay, time, pin, cell = match.groups()
                    if pin.endswith("/CLK") or "/" not in pin:
                        in_data = True
                    current["stages"].append((pin, cell, float(cap) * 1e3, float(delay), float(time)))
    if not paths or any(p["slack"] is None for p in paths):
        sys.exit(f"FAIL  rc correlation: unparsed or empty path report {path}")
    return paths


def data_stages(path):
    # The launch flop's output starts the data part of the path.
    stages = path["stages"]
    for index, (pin, cell, cap, delay, time) in enumerate(stages):
        if pin.startswith(path["start"].rsplit("/", 1)[0] + "/") and not pin.endswith("/CLK"):
            return stages[index:]
    return stages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--extracted-spef", required=True)
    parser.add_argument("--estimated-spef", action="append", default=[], help="LABEL=FILE")
    parser.add_argument("--extracted-paths", required=True)
    parser.add_argument("--estimated-paths", action="append", default=[], help="LABEL=FILE")
    parser.add_argument("--fit", action="store_true")
    parser.add_argument("--placement-cap-per-um", type=float, default=0.0,
                        help="signal wire capacitance of the estimate in pF/um, for the detour figure")
    args = parser.parse_args()

    lengths, vias, clocks = read_def_lengths(args.def_file)
    ext_cap, ext_res = read_spef(args.extracted_spef)

    # Per-layer fit of the extracted capacitance and resistance
    if args.fit:
        nets = [n for n in ext_cap if n in lengths and lengths[n].sum() > 20.0 and n not in clocks]
        clock_nets = [n for n in ext_cap if n in lengths and n in clocks and lengths[n].sum() > 20.0]
        clock_len = np.array([lengths[n].sum() for n in clock_nets])
        clock_cap = np.array([ext_cap[n] for n in clock_nets])
        clock_res = np.array([ext_res.get(n, 0.0) for n in clock_nets])
        clock_fit, *_ = np.linalg.lstsq(np.column_stack([clock_len, [vias[n] for n in clock_nets]]),
                                        clock_res, rcond=None)
        print(f"FIT clock nets {len(clock_nets)}: cap {clock_cap.sum() / clock_len.sum() * 1e3:.4f} fF/um, "
              f"res {clock_fit[0]:.4f} ohm/um and {clock_fit[1]:.2f} ohm a via")
        matrix = np.array([lengths[n] for n in nets])
        used = matrix.sum(axis=0) > 1000.0
        cap_vector = np.array([ext_cap[n] for n in nets])
        res_matrix = np.column_stack([matrix[:, used], [vias[n] for n in nets]])
        res_vector = np.array([ext_res.get(n, 0.0) for n in nets])
        cap_fit, *_ = np.linalg.lstsq(matrix[:, used], cap_vector, rcond=None)
        res_fit, *_ = np.linalg.lstsq(res_matrix, res_vector, rcond=None)
        predicted = matrix[:, used] @ cap_fit
        error = np.abs(predicted - cap_vector) / cap_vector
        print(f"FIT nets {len(nets)} median cap error {np.median(error) * 100:.1f}% "
              f"90th {np.percentile(error, 90) * 100:.1f}%")
        for layer, c, r, total in zip([l for l, u in zip(LAYERS, used) if u], cap_fit, res_fit,
                                      matrix.sum(axis=0)[used]):
            print(f"FIT {layer:7s} cap {c * 1e3:.4f} fF/um  res {r:.4f} ohm/um  length {total / 1e3:.0f} mm")
        print(f"FIT via {res_fit[-1]:.2f} ohm")
        all_len = matrix.sum(axis=0)
        print("FIT signal length share " + " ".join(
            f"{l} {s * 100:.1f}%" for l, s in zip(LAYERS, all_len / all_len.sum())))

    # Per-net ratio of estimated to extracted wire capacitance
    for item in args.estimated_spef:
        label, path = item.split("=", 1)
        est_cap, est_res = read_spef(path)
        nets = [n for n in ext_cap if n in est_cap and n in lengths and lengths[n].sum() > 20.0]
        ratio = np.array([est_cap[n] / ext_cap[n] for n in nets])
        long_nets = [n for n in nets if lengths[n].sum() > 300.0]
        long_ratio = np.array([est_cap[n] / ext_cap[n] for n in long_nets])
        if label == "placement" and args.placement_cap_per_um > 0:
            # Steiner length of the estimate, from the platform's signal capacitance per um
            steiner = {n: est_cap[n] / args.placement_cap_per_um for n in long_nets}
            detour = np.array([lengths[n].sum() / steiner[n] for n in long_nets if steiner[n] > 0])
            print(f"DETOUR routed/Steiner length over 300 um: median {np.median(detour):.3f}, "
                  f"mean {detour.mean():.3f}")
        rratio = np.array([est_res[n] / ext_res[n] for n in nets if ext_res.get(n, 0) > 0])
        print(f"NETS {label}: {len(nets)} nets over 20 um, estimated/extracted cap median "
              f"{np.median(ratio):.3f} (10th {np.percentile(ratio, 10):.3f}, 90th {np.percentile(ratio, 90):.3f}); "
              f"over 300 um ({len(long_nets)}) median {np.median(long_ratio):.3f}; res median {np.median(rratio):.3f}")

    # Worst paths
    ext_paths = read_paths(args.extracted_paths)
    for item in args.estimated_paths:
        label, path = item.split("=", 1)
        est_paths = read_paths(path)
        pairs = list(zip(ext_paths, est_paths))
        print(f"PATHS {label}: {len(pairs)} paths")
        print(f"{'endpoint':50s} {'slack ext':>9s} {'slack est':>9s} {'arr ext':>8s} {'arr est':>8s}")
        for ext, est in pairs[:50]:
            print(f"{ext['end'][:50]:50s} {ext['slack']:9.3f} {est['slack']:9.3f} "
                  f"{ext['arrival']:8.3f} {est['arrival']:8.3f}")
        caps = {}
        for ext, est in pairs:
            est_stage = {s[0]: s for s in est["stages"]}
            for stage in data_stages(ext):
                if stage[0] in est_stage and stage[2] > 0 and stage[1].startswith("sg13g2_IOPad") is False:
                    caps[stage[0]] = (stage[1], stage[2], est_stage[stage[0]][2], stage[3], est_stage[stage[0]][3])
        worst = sorted(caps.items(), key=lambda kv: -kv[1][1])[:50]
        print(f"NETCAP {label}: driver pin, cell, cap ext fF, cap est fF, ratio, delay ext, delay est")
        for pin, (cell, cext, cest, dext, dest) in worst:
            print(f"  {pin[:60]:60s} {cell:22s} {cext:8.1f} {cest:8.1f} {cest / cext:6.2f} {dext:7.3f} {dest:7.3f}")
        ratios = np.array([v[2] / v[1] for _, v in worst])
        print(f"NETCAP {label} summary: median est/ext {np.median(ratios):.3f}, "
              f"within 10%: {np.sum(np.abs(ratios - 1) <= 0.10)} of {len(ratios)}")


if __name__ == "__main__":
    main()
