#!/usr/bin/env python3
"""Table of the out-of-context unit runs made by flow/ooc.mk.

Exits 1 when a run is missing, crashed or lacks a figure for one of its
clocks, and 2 with --require-met when every figure is there but a clock is
short of its target. Without --require-met a short clock is only reported.
"""
import argparse
import json
import os
import re
import sys

from check_dsp import DSP_CELL

FREQUENCY = re.compile(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
IO_PORT = re.compile(r"\.(iddr|oddr)\.(Q0|Q1|D0|D1|Q)$")
MULTIPLIERS = ("MULT18X18D", "ALU54B")
GENERATED = re.compile(r"(_TRELLIS_|_LUT4|_CCU2|_PFUMX|_L6MUX|_DP16KD|\$)")


def short_name(name):
    match = GENERATED.search(name)
    return name[:match.start()] if match and match.start() > 0 else name


def parse_clocks(text):
    clocks = []
    for item in text.split("+"):
        fields = item.split(":")
        if len(fields) != 3:
            raise ValueError(f"clock '{item}' is not net:domain:MHz")
        clocks.append((fields[0], fields[1], float(fields[2])))
    return clocks


def worst_path(report, net):
    """Critical path of one clock to itself, as nextpnr reports it."""
    best = None
    for path in report.get("critical_paths", []):
        source, sink = path.get("from", ""), path.get("to", "")
        if source.split(" ", 1)[-1] != net or sink.split(" ", 1)[-1] != net:
            continue
        steps = path.get("path", [])
        if not steps:
            continue
        delay = sum(step["delay"] for step in steps)
        # a path between opposite edges has half a period
        period = delay if source.split(" ")[0] == sink.split(" ")[0] else 2 * delay
        if best is None or period > best[0]:
            best = (period, path)
    if best is None:
        return None
    steps = best[1]["path"]
    routing = sum(step["delay"] for step in steps if step["type"] == "routing")
    logic_steps = [step for step in steps if step["type"] == "logic"]
    carry = sum(1 for step in logic_steps if step["from"]["port"] in ("FCI", "FCO") or
                step["to"]["port"] in ("FCI", "FCO"))
    nets = [step for step in steps if step["type"] == "routing"]
    start = steps[0]["from"]["cell"]
    if nets and not GENERATED.search(nets[0].get("net", "$")):
        start = nets[0]["net"]
    end = steps[-1]["to"]
    sources = nets[-1].get("sources", []) if nets else []
    return {
        "delay": sum(step["delay"] for step in steps),
        "routing": routing,
        "logic": sum(step["delay"] for step in steps) - routing,
        "levels": len(logic_steps) - carry,
        "carry": carry,
        "start": short_name(start),
        "end": f"{short_name(end['cell'])}.{end['port']}",
        "end_cell": end["cell"],
        "start_cell": steps[0]["from"]["cell"],
        "source_line": sources[0] if sources else "",
        "edges": f"{best[1]['from']} -> {best[1]['to']}",
    }


def netlist_notes(path):
    """IOLOGIC cut out for the run, output bits tied to a constant, and the DSP cells by type."""
    notes = []
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError):
        return None, None
    tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        return None, None
    dsp = {}
    for cell in tops[0].get("cells", {}).values():
        if DSP_CELL.match(cell["type"]):
            dsp[cell["type"]] = dsp.get(cell["type"], 0) + 1
    ports = tops[0]["ports"]
    cut = sum(1 for name in ports if IO_PORT.search(name))
    if cut:
        notes.append(f"{cut} IDDR/ODDR ports cut out")
    tied = sum(1 for port in ports.values() if port["direction"] == "output"
               for bit in port["bits"] if isinstance(bit, str))
    if tied:
        notes.append(f"{tied} output bits constant")
    return notes, dsp


def check_unit(directory, unit, clocks):
    """Rows for one unit, and the reasons it cannot be read."""
    run = os.path.join(directory, unit)
    errors = []
    try:
        exit_code = int(open(os.path.join(run, "exit_code")).read().strip())
    except (OSError, ValueError):
        return [], [f"{unit}: no exit code, nextpnr did not run"], None
    try:
        log = open(os.path.join(run, "nextpnr.log"), errors="replace").read()
    except OSError:
        return [], [f"{unit}: nextpnr.log missing"], None
    try:
        report = json.load(open(os.path.join(run, "report.json")))
    except (OSError, ValueError) as error:
        return [], [f"{unit}: report.json missing or unreadable ({error})"], None

    if "Routing complete" not in log:
        errors.append(f"{unit}: routing did not complete")
    log_errors = [line for line in log.splitlines() if line.startswith("ERROR")]
    timing_errors = [line for line in log_errors if FREQUENCY.search(line) and "FAIL" in line]
    if len(timing_errors) != len(log_errors):
        errors.append(f"{unit}: nextpnr error: {[l for l in log_errors if l not in timing_errors][0]}")
    if exit_code != 0 and not (exit_code == 1 and timing_errors and len(timing_errors) == len(log_errors)):
        errors.append(f"{unit}: nextpnr exit code {exit_code}")

    # the last figures in the log are the routed ones
    final = {}
    after_route = log[log.rfind("Routing complete"):] if "Routing complete" in log else ""
    for match in FREQUENCY.finditer(after_route):
        final[match.group(1)] = float(match.group(2))

    fmax = report.get("fmax", {})
    expected = {net for net, _, _ in clocks}
    for net in sorted(set(fmax) - expected):
        errors.append(f"{unit}: clock '{net}' in the report is not in the unit's clock list")

    utilization = report.get("utilization", {})
    try:
        resources = {kind: utilization[kind]["used"]
                     for kind in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD") + MULTIPLIERS}
    except KeyError as error:
        errors.append(f"{unit}: utilization has no {error}")
        resources = {}

    rows = []
    for net, domain, target in clocks:
        figure = fmax.get(net)
        if figure is None or "achieved" not in figure:
            errors.append(f"{unit}: no Fmax for clock '{net}' ({domain})")
            continue
        achieved = float(figure["achieved"])
        if abs(float(figure.get("constraint", 0)) - target) > 0.1:
            errors.append(f"{unit}: clock '{net}' constrained to {figure.get('constraint')} MHz, "
                          f"not {target:g} MHz")
        if net not in final or abs(final[net] - achieved) > 0.01:
            errors.append(f"{unit}: routed Fmax of '{net}' in the log does not match the report")
        path = worst_path(report, net)
        if path is None:
            errors.append(f"{unit}: no critical path for clock '{net}'")
            continue
        rows.append({"unit": unit, "net": net, "domain": domain, "target": target, "fmax": achieved,
                     "met": achieved >= target, "path": path, **resources})
    notes, dsp = netlist_notes(os.path.join(run, "netlist.json"))
    if notes is None:
        errors.append(f"{unit}: netlist.json missing or without one top module")
    elif resources:
        # the packer may not drop a multiplier, nor keep one it was not given
        placed = {kind: resources[kind] for kind in MULTIPLIERS if resources[kind]}
        if dsp != placed:
            errors.append(f"{unit}: DSP cells of the netlist {dsp or 'none'} differ from the report {placed or 'none'}")
    return rows, errors, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("directory")
    parser.add_argument("units", nargs="+", help="unit=net:domain:MHz[+net:domain:MHz...]")
    parser.add_argument("--out", help="also write the table to this file")
    parser.add_argument("--require-met", action="store_true", help="exit 2 when a clock is short")
    args = parser.parse_args()

    rows, errors, notes = [], [], {}
    for spec in args.units:
        unit, _, clock_text = spec.partition("=")
        try:
            clocks = parse_clocks(clock_text)
        except ValueError as error:
            errors.append(f"{unit}: {error}")
            continue
        unit_rows, unit_errors, unit_notes = check_unit(args.directory, unit, clocks)
        rows += unit_rows
        errors += unit_errors
        notes[unit] = unit_notes or []

    kinds = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD") + MULTIPLIERS
    lines = ["| Unit | Clock | Target MHz | Fmax MHz | Result | LUT4 | FF | DP16KD | MULT18X18D | ALU54B "
             "| Worst path |",
             "|---|---|---|---|---|---|---|---|---|---|---|"]
    shown = set()
    for row in rows:
        clock = row["domain"] if row["net"] == row["domain"] else f"{row['domain']} ({row['net']})"
        sizes = [""] * len(kinds) if row["unit"] in shown else [str(row.get(kind, "?")) for kind in kinds]
        shown.add(row["unit"])
        path = row["path"]
        lines.append(f"| {row['unit']} | {clock} | {row['target']:g} | {row['fmax']:.1f} | "
                     f"{'met' if row['met'] else 'short'} | {' | '.join(sizes)} | "
                     f"{path['start']} -> {path['end']} |")
    lines.append("")
    lines.append("| Unit | Clock | Path ns | Logic ns | Routing ns | Logic levels | Carry steps | Sink logic from |")
    lines.append("|---|---|---|---|---|---|---|---|")
    for row in rows:
        path = row["path"]
        lines.append(f"| {row['unit']} | {row['net']} | {path['delay']:.2f} | {path['logic']:.2f} | "
                     f"{path['routing']:.2f} | {path['levels']} | {path['carry']} | {path['source_line']} |")
    for unit, unit_notes in notes.items():
        if unit_notes:
            lines.append(f"\n{unit}: {', '.join(unit_notes)}")

    short = [row for row in rows if not row["met"]]
    lines.append("")
    lines.append(f"ooc_table: {len(rows)} clock figures, {len(short)} short of target, {len(errors)} errors")
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("<!-- generated by scripts/ooc_table.py -->\n" + text + "\n")
    for error in errors:
        print(f"ooc_table: FAIL {error}", file=sys.stderr)
    if errors:
        sys.exit(1)
    if short and args.require_met:
        sys.exit(2)


if __name__ == "__main__":
    main()
