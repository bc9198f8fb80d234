#!/usr/bin/env python3
# ============================================================================
# report_idle_power.py
# Idle power report of a sign-off run
# ============================================================================
"""Usage: report_idle_power.py --run NAME --commit SHA --power build/checks/power --signoff build/signoff/ldg_chip --out NAME.rst

Reads what check-idle-power left in its folder (STATE.rpt of idle_power.tcl,
run_STATE.log of the bench) and the split of idle_power_split.tcl
(STATE.split.tsv). The idle share is judged by check_idle_power.py alone.
"""

import argparse
import os
import re
import sys

import check_idle_power
from report_rst import CannotRun, bullets, figure, read_json, shown, table, title, write

STATES = ("idle", "workload")
TOLERANCE = 1e-3


def read_split(path):
    """{kind: {group: (cells, watts)}} from idle_power_split.tcl."""
    split = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    for line in lines:
        fields = line.split("\t")
        if len(fields) != 4:
            raise CannotRun(f"unparsed line in {path}: {line}")
        try:
            split.setdefault(fields[0], {})[fields[1]] = (int(fields[2]), float(fields[3]))
        except ValueError:
            raise CannotRun(f"unparsed line in {path}: {line}")
    for kind in ("total", "unit", "clock"):
        if kind not in split:
            raise CannotRun(f"{path} has no {kind} rows")
    return split


def read_bench(path):
    """The test's own lines from a bench log, and whether it passed."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    if "BENCH PASS" not in lines:
        raise CannotRun(f"{path} has no BENCH PASS")
    return [line.strip() for line in lines if line and not line.startswith(("-", "BENCH", "FIGURE"))]


def read_header(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    return [line[2:] for line in lines if line.startswith("# ")]


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Idle power report of a sign-off run")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--power", required=True, help="the folder of check-idle-power")
    parser.add_argument("--signoff", required=True, help="the run's sign-off folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        cells, splits, benches, headers = {}, {}, {}, {}
        for state in STATES:
            cells[state] = check_idle_power.cell_power(os.path.join(args.power, f"{state}.rpt"))
            headers[state] = read_header(os.path.join(args.power, f"{state}.rpt"))
            splits[state] = read_split(os.path.join(args.power, f"{state}.split.tsv"))
            benches[state] = read_bench(os.path.join(args.power, f"run_{state}.log"))
            total = splits[state]["total"]["cells"][1]
            if abs(total - cells[state]) > TOLERANCE * cells[state]:
                raise CannotRun(f"the {state} split sums to {total * 1e3:.3f} mW, its report to "
                                f"{cells[state] * 1e3:.3f} mW")
        if cells["workload"] <= 0:
            raise CannotRun("the workload gives the standard cells no power")
        report = read_json(os.path.join(args.signoff, "report.json"))
        window_mw = sum(figure(report, name) for name in
                        ("sequential_power_mw", "combinational_power_mw", "clock_power_mw"))
        from_ns = figure(report, "bench_workload_from_ns")
        to_ns = figure(report, "bench_workload_to_ns")
    except (CannotRun, check_idle_power.CannotRun, OSError) as error:
        print(f"FAIL  idle power report: cannot run: {error}")
        return 1

    limit = check_idle_power.LIMIT
    share = cells["idle"] / cells["workload"]
    text = [title(f"Idle power, run {args.run}")]
    text.append(f"Run {args.run} (commit {args.commit}) was simulated on its final netlist in two bench "
                f"runs, and each run's activity was read into the routed chip at the power corner with "
                f"its extracted parasitics. Standard-cell power is the sum of the sequential, "
                f"combinational and clock groups, so macros and pads are left out. The specification "
                f"allows the idle state {100 * limit:.0f}% of full load.\n")
    text.append(title("1. Results", "-"))
    text.append("The table below gives the standard-cell power of each state, as signoff/check_idle_power.py "
                "judges it.\n")
    text.append(table(("State", "Bench run", "Standard cells (mW)", "Share of full load (%)", "Result"),
                      [("idle", "+test=idle", milliwatts(cells["idle"]), f"{100 * share:.1f}",
                        "met" if share <= limit else "missed"),
                       ("full load", "+test=workload", milliwatts(cells["workload"]), "100.0", "")]))
    text.append(f"The full-load figure averages the whole workload run, its power-up, table loads and "
                f"filter fill included. Over the workload's power window alone ({from_ns / 1e3:.1f} to "
                f"{to_ns / 1e3:.1f} us) sign-off's power check gives the standard cells {window_mw:.3f} mW, "
                f"against which the idle state would take {100 * cells['idle'] / (window_mw / 1e3):.1f}%.\n")

    text.append(title("2. Activity", "-"))
    text.append("Each state is the whole bench run, from power-up to its end. In the idle run the generator "
                "is triggered once and stopped at once, then stays stopped with the outputs muted while the "
                "ADC's TDM stream runs and the host writes and reads registers over the ring. The workload "
                "run loads the tables and plays all channels at full scale, first without and then with "
                "adaptation. The runs reported the lines below.\n")
    for state in STATES:
        text.append(f"The {state} run:\n")
        text.append(bullets([f"``{line}``" for line in benches[state]] + headers[state]))

    units = sorted(set(splits["idle"]["unit"]) | set(splits["workload"]["unit"]),
                   key=lambda unit: -splits["workload"]["unit"].get(unit, (0, 0.0))[1])
    text.append(title("3. Split by unit", "-"))
    text.append("The table below gives the standard-cell power of each unit (the first instance below "
                "``u_core``), of the cells that the layout flow added at the top level, and of fill and "
                "decap cells.\n")
    rows = []
    for unit in units:
        idle = splits["idle"]["unit"].get(unit, (0, 0.0))
        full = splits["workload"]["unit"].get(unit, (0, 0.0))
        rows.append((unit, max(idle[0], full[0]), milliwatts(idle[1]), milliwatts(full[1]),
                     f"{100 * idle[1] / full[1]:.1f}" if full[1] > 0 else "-"))
    text.append(table(("Unit", "Cells", "Idle (mW)", "Full load (mW)", "Idle share (%)"), rows))

    text.append(title("4. Split by clock", "-"))
    text.append("The table below groups the cells by the clocks at their clock pins in the functional "
                "mode. ``clk, gated`` holds every cell in the fan-out of the root gate ``u_cg_run``, and "
                "``clk, always on`` the rest of the main clock's cells, the tree from the pad to the root "
                "gate included. The root gate is a row of its own, and cells without a clock pin are data "
                "logic. A cell with two clocks is a test clock mux, which sees both at its inputs.\n")
    groups = sorted(set(splits["idle"]["clock"]) | set(splits["workload"]["clock"]),
                    key=lambda group: -splits["workload"]["clock"].get(group, (0, 0.0))[1])
    rows = []
    for group in groups:
        idle = splits["idle"]["clock"].get(group, (0, 0.0))
        full = splits["workload"]["clock"].get(group, (0, 0.0))
        rows.append((group, max(idle[0], full[0]), milliwatts(idle[1]), milliwatts(full[1]),
                     f"{100 * idle[1] / cells['idle']:.1f}"))
    text.append(table(("Clock", "Cells", "Idle (mW)", "Full load (mW)", "Share of idle (%)"), rows))

    text.append(title("5. Not covered", "-"))
    text.append("The bench runs have no cell delays, so glitch power is left out. Only the functional mode "
                "at the slow corner was analysed. Cell pins without an entry in the activity file take the "
                "activity that the timer propagates to them.\n")
    text.append(f"This report was written by signoff/report_idle_power.py from {shown(args.power)} and "
                f"{shown(args.signoff)}.\n")
    write(args.out, "\n".join(text))
    print(f"DONE  idle power report: idle {100 * share:.1f}% of full load (limit {100 * limit:.0f}%), "
          f"in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
