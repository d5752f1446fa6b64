#!/usr/bin/env python3
"""Tables of trs's standard cells by class and unit, with sign-off's power at TT."""

import argparse
import csv
import json
import re
import sys
import tomllib
from collections import defaultdict

STAGES = ["synthesis", "floorplan", "global placement", "placement repair", "clock tree",
          "repair after the tree", "global route", "detailed route"]
STAGE_SHORT = {"repair after the tree": "after the tree"}
UNITS = ["intake", "walker", "scoreboard", "queues", "ports", "steal", "crossbar", "completion", "ring",
         "registers", "reset and sync", "shared", "unattributed"]


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_pending_keys(path):
    """Rows of the pending list whose key has no colon, by key."""
    keys = {}
    try:
        with open(path) as rows:
            for line in rows:
                if not line.strip() or line.startswith("#"):
                    continue
                key, _, reason = line.strip().partition(" ")
                if ":" not in key:
                    if not reason.strip():
                        fail(f"{path}: row {key} gives no reason")
                    keys[key] = reason.strip()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return keys


def read_cells(path):
    with open(path) as table:
        lines = [line for line in table if not line.startswith("#")]
    cells = list(csv.DictReader(lines, delimiter="\t"))
    if not cells:
        fail(f"{path} holds no cells")
    return cells


def read_power(path):
    power = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            power[row["instance"]] = (float(row["internal_w"]), float(row["switching_w"]), float(row["leakage_w"]),
                                      row["cell"])
    return power


def read_groups(path):
    groups = {}
    with open(path) as log:
        for line in log:
            words = line.split()
            if len(words) == 3 and words[0] == "GROUP":
                groups.setdefault(words[2], words[1])
    return groups


# Row labels of a cell
def class_row(cell):
    name = cell["instance"]
    kind, detail = cell["class"], cell["detail"]
    if kind == "synthesis":
        return "logic from synthesis, resized since" if detail == "resized" else "logic from synthesis"
    if kind == "flop":
        return f"flops, {detail}"
    if kind == "repair":
        if detail == "port buffer":
            return "input port buffers" if name.startswith("input") else "output port buffers"
        if detail == "place":
            return "placement repair buffers (place)"
        return "wire and slew repair buffers (wire, load_slew)"
    if kind == "hold":
        return f"hold buffers, {detail}"
    if kind == "clock tree":
        return {"tree builder buffer": "tree builder buffers (clkbuf, delaybuf)",
                "tree builder dummy load": "tree builder dummy loads (clkload)",
                "balance chain": "balance chains (clkbuf_balance)",
                "macro driver": "macro clock drivers (clkbuf_macro)",
                "root buffer": "root buffer (clkbuf_root_clk)"}[detail]
    if kind == "scan":
        return f"{detail}s"
    if kind == "tie":
        return "tie cells"
    if kind == "clock gate":
        return "clock gates"
    return kind


CLASS_ROWS = [
    "logic from synthesis", "logic from synthesis, resized since", "flops, scan", "flops, plain", "clock gates",
    "input port buffers", "output port buffers", "placement repair buffers (place)",
    "wire and slew repair buffers (wire, load_slew)",
    "hold buffers, scan link", "hold buffers, macro input", "hold buffers, functional",
    "tree builder buffers (clkbuf, delaybuf)", "tree builder dummy loads (clkload)",
    "balance chains (clkbuf_balance)", "macro clock drivers (clkbuf_macro)", "root buffer (clkbuf_root_clk)",
    "scan enable inverters", "scan port buffers", "tie cells",
]


def unit_column(cell):
    return {"synthesis": "logic", "flop": "flops", "clock gate": "clock gates", "clock tree": "clock tree"}.get(
        cell["class"], "flow buffers")


def vt_of(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}[match.group(1)] if match else "other"


def number(value):
    return f"{value:,}"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {item}" for item in row[1:])
    print("\n".join(lines))
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells", help="cell table of scripts/breakdown.tcl")
    parser.add_argument("signoff", help="sign-off output folder")
    parser.add_argument("--limits", default="signoff/trs.limits.toml", help="sign-off limits with power.macro_mw")
    parser.add_argument("--database", default="route-h", help="run name of the routed database, for the titles")
    parser.add_argument("--run", default="signoff-h-full", help="run name of the sign-off run, for the titles")
    parser.add_argument("--goals", action="store_true",
                        help="judge release 1.2's goals on hold buffers and standard-cell power")
    parser.add_argument("--pending", default="signoff/pending",
                        help="pending list whose own rows (hold_buffers, cell_power_mw) list a goal as given up")
    arguments = parser.parse_args()

    cells = read_cells(arguments.cells)
    power = read_power(f"{arguments.signoff}/power/instances.tsv")
    groups = read_groups(f"{arguments.signoff}/power/clocks.log")
    figures = json.load(open(f"{arguments.signoff}/report.json"))["figures"]

    # Every standard cell needs its power row
    missing = [cell["instance"] for cell in cells if cell["instance"] not in power]
    if missing:
        fail(f"{len(missing)} cells have no power row, {missing[0]} first")
    if len(cells) != figures["placed_cells"]:
        print(f"NOTE {len(cells)} cells against placed_cells {figures['placed_cells']}", file=sys.stderr)

    def watts(cell):
        return power[cell["instance"]][:3]

    # Sign-off's clock network against the clock classes
    clock_cells = {cell["instance"] for cell in cells if cell["class"] in ("clock tree", "clock gate")}
    clock_group = {cell["instance"] for cell in cells if groups.get(cell["instance"]) == "clock"}
    if clock_cells != clock_group:
        print(f"NOTE {len(clock_cells - clock_group)} clock cells outside sign-off's clock group, "
              f"{len(clock_group - clock_cells)} of its cells in other classes", file=sys.stderr)

    print(f"Tables made by ``python3 scripts/breakdown.py {arguments.cells} {arguments.signoff}`` "
          "from the cell table of ``scripts/breakdown.tcl``.")
    print()

    # Classes
    by_class = defaultdict(lambda: {"cells": 0, "area": 0.0, "power": 0.0, "stages": defaultdict(int)})
    for cell in cells:
        entry = by_class[class_row(cell)]
        entry["cells"] += 1
        entry["area"] += float(cell["area_um2"])
        entry["power"] += sum(watts(cell))
        entry["stages"][cell["stage"]] += 1
    unknown = set(by_class) - set(CLASS_ROWS)
    if unknown:
        fail(f"cells of no known class: {sorted(unknown)}")
    total_area = sum(entry["area"] for entry in by_class.values())
    total_power = sum(entry["power"] for entry in by_class.values())
    rows = []
    for label in CLASS_ROWS:
        entry = by_class[label]
        stages = ", ".join(f"{STAGE_SHORT.get(stage, stage)} {number(entry['stages'][stage])}"
                           for stage in STAGES if entry["stages"].get(stage))
        rows.append([label, number(entry["cells"]), stages or "none", f"{entry['area']:,.1f}",
                     f"{100 * entry['area'] / total_area:.1f}", f"{entry['power'] * 1e3:.3f}"])
    rows.append(["all standard cells", number(len(cells)), "", f"{total_area:,.1f}", "100.0",
                 f"{total_power * 1e3:.3f}"])
    list_table(f"Standard cells by class ({arguments.database} database, power from {arguments.run} at TT)",
               ["Class", "Cells", "First in the database of", "Area (um2)", "Area (%)", "Power (mW)"], rows)

    # Hold buffers by the pins at the end of their paths
    ends = defaultdict(lambda: defaultdict(int))
    for cell in cells:
        if cell["class"] == "hold":
            ends[cell["detail"]][cell["end"]] += 1
    rows = []
    for kind in ["macro input", "functional", "scan link"]:
        pins = sorted(ends[kind].items(), key=lambda item: -item[1])
        rows.append([kind, number(sum(ends[kind].values())),
                     ", ".join(f"{pin.replace(',', ' and ')} {number(count)}" for pin, count in pins)])
    list_table(f"Hold buffers by the pins that end their paths ({arguments.database} database)",
               ["Class", "Buffers", "Pins (cell/pin, or pin names)"], rows)

    # Units
    columns = ["logic", "flops", "clock gates", "flow buffers", "clock tree"]
    by_unit = defaultdict(lambda: defaultdict(float))
    for cell in cells:
        entry = by_unit[cell["unit"]]
        entry[unit_column(cell)] += 1
        entry["cells"] += 1
        entry["area"] += float(cell["area_um2"])
        entry["power"] += sum(watts(cell))
    unknown = set(by_unit) - set(UNITS)
    if unknown:
        fail(f"cells of no known unit: {sorted(unknown)}")
    rows = []
    for unit in UNITS:
        entry = by_unit[unit]
        rows.append([unit] + [number(int(entry[column])) for column in columns + ["cells"]]
                    + [f"{entry['area']:,.1f}", f"{entry['power'] * 1e3:.3f}"])
    rows.append(["all"] + [number(int(sum(by_unit[unit][column] for unit in UNITS))) for column in columns + ["cells"]]
                + [f"{total_area:,.1f}", f"{total_power * 1e3:.3f}"])
    list_table(f"Standard cells by unit ({arguments.database} database, power from {arguments.run} at TT)",
               ["Unit", "Logic", "Flops", "Clock gates", "Flow buffers", "Clock tree", "Cells", "Area (um2)",
                "Power (mW)"], rows)

    # Parts of the larger units that have several
    by_part = defaultdict(lambda: defaultdict(float))
    for cell in cells:
        entry = by_part[(cell["unit"], cell["part"])]
        entry[unit_column(cell)] += 1
        entry["cells"] += 1
        entry["area"] += float(cell["area_um2"])
        entry["power"] += sum(watts(cell))
    rows = []
    for unit in UNITS:
        parts = sorted((key[1] for key in by_part if key[0] == unit), key=lambda part: -by_part[(unit, part)]["cells"])
        if len(parts) < 2 or by_unit[unit]["cells"] < 1000:
            continue
        for part in parts:
            entry = by_part[(unit, part)]
            rows.append([unit, f"``{part}``"] + [number(int(entry[column])) for column in columns + ["cells"]]
                        + [f"{entry['area']:,.1f}", f"{entry['power'] * 1e3:.3f}"])
    list_table(f"Parts of the larger units ({arguments.database} database, power from {arguments.run} at TT)",
               ["Unit", "Part", "Logic", "Flops", "Clock gates", "Flow buffers", "Clock tree", "Cells",
                "Area (um2)", "Power (mW)"], rows)

    # Power by sign-off's groups and by kind
    # Fill, decap and tap cells carry no power, so the standard cells and
    # the macros hold all of it.
    group_names = {"clock": "clock network", "sequential": "registers"}
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for cell in cells:
        entry = sums[group_names.get(groups.get(cell["instance"]), "combinational")]
        entry[0] += 1
        for kind, watt in enumerate(watts(cell)):
            entry[kind + 1] += watt
    for name, (internal, switching, leakage, master) in power.items():
        if master.startswith("fake"):
            entry = sums["macros, Liberty"]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leakage
    counted = sum(sum(entry[1:]) for entry in sums.values())
    listed = sum(sum(row[:3]) for row in power.values())
    if abs(counted - listed) > 1e-9:
        fail(f"{(listed - counted) * 1e3:.6f} mW of instances.tsv is on cells outside the table")
    stated = {"clock network": figures["clock_power_mw"], "registers": figures["sequential_power_mw"],
              "combinational": figures["combinational_power_mw"]}
    # Sign-off adds each macro's stated power to its Liberty power.
    macro_mw = tomllib.load(open(arguments.limits, "rb"))["power"]["macro_mw"]
    stated_macros = sum(macro_mw[master] for *_, master in power.values() if master in macro_mw)
    liberty_macros = sum(sums["macros, Liberty"][1:])
    if abs(liberty_macros * 1e3 + stated_macros - figures["macro_power_mw"]) > 1e-3:
        print(f"NOTE macros: {liberty_macros * 1e3:.3f} mW from Liberty and {stated_macros:.3f} mW stated "
              f"against {figures['macro_power_mw']:.3f} mW in report.json", file=sys.stderr)
    rows = []
    for group in ["clock network", "registers", "combinational", "macros, Liberty"]:
        count, internal, switching, leakage = sums[group]
        report = f"{stated[group]:.3f}" if group in stated else ""
        rows.append([group, number(count), f"{internal * 1e3:.3f}", f"{switching * 1e3:.3f}",
                     f"{leakage * 1e3:.3f}", f"{(internal + switching + leakage) * 1e3:.3f}", report])
    rows.append(["macros, stated power (``power.macro_mw``)", "20", "", "", "", f"{stated_macros:.3f}", ""])
    rows[-2][-1] = f"{figures['macro_power_mw']:.3f} (both macro rows)"
    internal = sum(entry[1] for entry in sums.values())
    switching = sum(entry[2] for entry in sums.values())
    leakage = sum(entry[3] for entry in sums.values())
    rows.append(["all", "", f"{internal * 1e3:.3f}", f"{switching * 1e3:.3f}", f"{leakage * 1e3:.3f}",
                 f"{(internal + switching + leakage) * 1e3 + stated_macros:.3f}", f"{figures['power_mw']:.3f}"])
    rows.append(["``report.json`` by kind", "", f"{figures['internal_power_mw']:.3f}",
                 f"{figures['switching_power_mw']:.3f}", f"{figures['leakage_power_mw']:.3f}", "", ""])
    list_table(f"Power at TT by group and kind, mW ({arguments.run}, instances.tsv and report.json)",
               ["Group", "Cells", "Internal", "Switching", "Leakage", "Total", "report.json"], rows)

    # Leakage by threshold voltage
    vt_sums = defaultdict(lambda: defaultdict(float))
    for cell in cells:
        entry = vt_sums[vt_of(cell["master"])]
        share = {"clock tree": "tree", "synthesis": "logic"}.get(cell["class"], "rest")
        for key in ("all", share):
            entry[key] += 1
            entry[key + " leakage"] += watts(cell)[2]
    cell_leakage = sum(entry["all leakage"] for entry in vt_sums.values())
    rows = []
    for vt in ["SLVT", "LVT", "RVT", "SRAM", "other"]:
        if vt not in vt_sums and vt != "RVT":
            continue
        entry = vt_sums[vt]
        rows.append([vt, number(int(entry["all"])), f"{100 * entry['all'] / len(cells):.1f}",
                     f"{entry['all leakage'] * 1e6:,.1f}", f"{100 * entry['all leakage'] / cell_leakage:.1f}"]
                    + [item for key in ("tree", "logic") for item in
                       (number(int(entry[key])), f"{entry[key + ' leakage'] * 1e6:,.1f}")])
    rows.append(["all standard cells", number(len(cells)), "100.0", f"{cell_leakage * 1e6:,.1f}", "100.0"]
                + [item for key in ("tree", "logic") for item in
                   (number(int(sum(entry[key] for entry in vt_sums.values()))),
                    f"{sum(entry[key + ' leakage'] for entry in vt_sums.values()) * 1e6:,.1f}")])
    macro_leakage = sums["macros, Liberty"][3]
    rows.append(["macros (Liberty)", "20", "", f"{macro_leakage * 1e6:,.1f}", "", "", "", "", ""])
    list_table(f"Leakage at TT by threshold voltage ({arguments.database} database, {arguments.run})",
               ["Vt", "Cells", "Cells (%)", "Leakage (uW)", "Standard-cell leakage (%)", "Clock tree cells",
                "Their leakage (uW)", "Logic from synthesis", "Its leakage (uW)"], rows)

    # Clock branches by clock gate
    branches = defaultdict(lambda: defaultdict(float))
    for cell in cells:
        if not cell["clock"]:
            continue
        if cell["gate"]:
            branch = "``" + re.sub(r"\[[0-9]+\]", "[]", cell["gate"]).removesuffix(".u_icg") + "``"
        else:
            branch = f"{cell['clock'].split()[0]}, no gate"
        column = {"flop": "flops", "clock gate": "gates"}.get(cell["class"], "tree")
        branches[branch][column] += 1
        branches[branch][column + " power"] += sum(watts(cell))
    rows = []
    for branch in sorted(branches, key=lambda name: -(branches[name]["tree power"] + branches[name]["gates power"]
                                                       + branches[name]["flops power"])):
        entry = branches[branch]
        rows.append([branch, number(int(entry["gates"])), number(int(entry["tree"])),
                     f"{(entry['gates power'] + entry['tree power']) * 1e3:.3f}", number(int(entry["flops"])),
                     f"{entry['flops power'] * 1e3:.3f}",
                     f"{entry['flops power'] / entry['flops'] * 1e6:.3f}" if entry["flops"] else ""])
    list_table(f"Clock branches by clock gate ({arguments.database} database, power from {arguments.run} at TT)",
               ["Gate", "Gates", "Tree cells", "Gates and tree (mW)", "Flops", "Flops (mW)", "Per flop (uW)"], rows)

    # Release 1.2 goals that sign-off does not measure
    if arguments.goals:
        hold_buffers = by_class["hold buffers, scan link"]["cells"] + by_class["hold buffers, macro input"]["cells"] \
            + by_class["hold buffers, functional"]["cells"]
        cell_power = total_power * 1e3
        # A goal that has been given up stands in the pending list under its
        # key, a row of the project's own (a key without a colon); a miss
        # is then reported as listed and does not fail the step.
        listed = read_pending_keys(arguments.pending)
        missed = 0
        for key, label, value, limit, text in [
                ("hold_buffers", "hold buffers", hold_buffers, 2000, f"{hold_buffers:,}"),
                ("cell_power_mw", "standard-cell power at TT (mW)", cell_power, 13.0, f"{cell_power:.3f}")]:
            verdict = "PASS" if value <= limit else "LISTED" if key in listed else "FAIL"
            missed += verdict == "FAIL"
            note = f" ({arguments.pending}: {listed[key]})" if verdict == "LISTED" else ""
            print(f"GOAL {label} {text}, at most {limit:,} {verdict}{note}", file=sys.stderr)
        if missed:
            fail(f"{missed} of 2 goals missed")

if __name__ == "__main__":
    main()
