#!/usr/bin/env python3
"""Check every routed clock-domain crossing against its bound.

Reads the detailed net timing of a nextpnr report and takes every net whose
driver and endpoint are clocked by different clocks. Each such endpoint is
classed by the name of the flop it reaches:

  gray     a gray pointer into its first synchronizer flop: bound one period
           of the source clock, so the pointer bits never skew by a count
  sync     any other first synchronizer flop (toggles, reset handshakes,
           levels): bound one period of the destination clock
  held     data that is held stable while a synchronized control crosses
           (register-bus data and its load enables, dual-clock RAM contents):
           bound two periods of the destination clock, the shortest time from
           launch to use
  reset    the joint reset of a crossing FIFO into LSR pins of the other side:
           asserted asynchronously, and released while those flops cannot
           change (their side stays down until its own synchronized release),
           so its timing only matters for assertion; bound one destination
           period to keep it short anyway

A crossing endpoint that matches no class fails the check, so a new crossing
must be named here before it passes. The crossings in NAMED_CROSSINGS must also
be found in every report, in their class and between their clocks, so that one
lost to a rename or to synthesis fails rather than passing unseen.
"""
import json
import re
import sys

PERIOD_NS = {"core_clk": 8.0, "sram_clk": 6.667, "reg_clk": 20.0, "rxc": 8.0}
SYNC_ENDPOINT = re.compile(r"(gray_meta|_meta|request_sync|answer_sync|peer_up|rst_pipe|"
                           r"toggle_sync|punt_irq_sync|\.meta|stages|sync\.|_sync_)")
HELD_ENDPOINT = re.compile(r"(core_registers\.|bus_read_data|bus_write_data|bus_address|"
                           r"bus_acknowledge|read_data|rd_data|storage|\$DPRAM|RAMW|_held|captured)")
HELD_DRIVER = re.compile(r"(core_write_data|core_address|host_stable|core_registers\.)")
CLOCK_CLK_TO_Q_NS = 0.4

# name, first synchronizer flop, class, source clock, destination clock
NAMED_CROSSINGS = [
    ("punt interrupt", re.compile(r"punt_irq_sync\.meta"), "sync", "core_clk", "reg_clk"),
]


def clock_of(event):
    for name in PERIOD_NS:
        if name in event:
            return name
    if "rxc" in event:
        return "rxc"
    return None


def check_report(path, report, inflate=0.0, drop_named=False):
    """Print the worst crossing of each class and return the problem count and
    the verdict of each named crossing (missing, ok or OVER)."""
    nets = report.get("detailed_net_timings")
    if not nets:
        print(f"check_crossings: {path} has no detailed net timing")
        return 1, {}
    failures = 0
    worst = {}
    named = {}
    unclassed = []
    for net in nets:
        source = net.get("event", "")
        if "<async>" in source:
            continue
        source_clock = clock_of(source)
        for endpoint in net["endpoints"]:
            sink = endpoint.get("event", "")
            if sink == source or "<async>" in sink:
                continue
            cell = endpoint["cell"]
            name = next((n for n, pattern, *_ in NAMED_CROSSINGS if pattern.search(cell)), None)
            if name and drop_named:
                continue
            sink_clock = clock_of(sink)
            if source_clock is None or sink_clock is None:
                unclassed.append((net["driver"], cell, source, sink))
                continue
            delay = max(endpoint["delay"]) + CLOCK_CLK_TO_Q_NS + inflate
            if endpoint.get("port") == "LSR":
                kind = "reset"
            elif SYNC_ENDPOINT.search(cell):
                kind = "gray" if "gray" in net["driver"] or "gray" in cell else "sync"
            elif HELD_ENDPOINT.search(cell) or HELD_DRIVER.search(net["driver"]):
                kind = "held"
            else:
                unclassed.append((net["driver"], cell, source, sink))
                continue
            bound = {"gray": PERIOD_NS[source_clock], "sync": PERIOD_NS[sink_clock],
                     "held": 2 * PERIOD_NS[sink_clock], "reset": PERIOD_NS[sink_clock]}[kind]
            key = (kind, source_clock, sink_clock)
            if key not in worst or delay > worst[key][0]:
                worst[key] = (delay, bound, net["driver"], cell)
            if name and (name not in named or delay > named[name][1][0]):
                named[name] = (key, (delay, bound, net["driver"], cell))
    print(f"{path}:")
    for (kind, source_clock, sink_clock), (delay, bound, driver, cell) in sorted(worst.items()):
        verdict = "ok" if delay < bound else "OVER"
        if delay >= bound:
            failures += 1
        print(f"  {verdict:4} {kind:5} {source_clock:8} -> {sink_clock:8} {delay:6.2f} ns "
              f"(bound {bound:.2f})  {driver} -> {cell}")
    verdicts = {}
    for name, _, kind, source_clock, sink_clock in NAMED_CROSSINGS:
        if name not in named:
            print(f"  MISSING {name}: no {kind} endpoint from {source_clock} to {sink_clock}")
            verdicts[name] = "missing"
            failures += 1
            continue
        key, (delay, bound, driver, cell) = named[name]
        verdict = "ok" if delay < bound else "OVER"
        if key != (kind, source_clock, sink_clock):
            print(f"  WRONG {name}: found as {' '.join(key)}, expected {kind} {source_clock} -> {sink_clock}")
            verdict = "wrong"
        if verdict != "ok":
            failures += 1
        verdicts[name] = verdict
        print(f"  {verdict:4} {name}: {delay:.2f} ns (bound {bound:.2f})  {driver} -> {cell}")
    for driver, cell, source, sink in unclassed[:20]:
        print(f"  UNCLASSED {source} -> {sink}: {driver} -> {cell}")
    if unclassed:
        print(f"  {len(unclassed)} crossing endpoints match no class")
        failures += 1
    return failures, verdicts


def main():
    args = sys.argv[1:]
    # --selftest: the same reports with every routed delay 20 ns longer must
    # fail, on every named crossing too, and without the named crossings'
    # endpoints each must be reported missing
    selftest = args[:1] == ["--selftest"]
    args = [a for a in args if a != "--selftest"]
    if not args:
        sys.exit("usage: check_crossings.py [--selftest] REPORT_JSON...")
    failures = 0
    problems = []
    for path in args:
        report = json.load(open(path))
        if not selftest:
            failures += check_report(path, report)[0]
            continue
        found, verdicts = check_report(path, report, inflate=20.0)
        failures += found
        if not found:
            problems.append(f"{path}: inflated delays were accepted")
        problems += [f"{path}: {name} was {verdict} with inflated delays"
                     for name, verdict in verdicts.items() if verdict != "OVER"]
        verdicts = check_report(path, report, drop_named=True)[1]
        problems += [f"{path}: {name} was {verdict} without its endpoints"
                     for name, verdict in verdicts.items() if verdict != "missing"]
    if selftest:
        if problems:
            sys.exit("check_crossings: selftest FAIL, " + "; ".join(problems))
        print(f"check_crossings: selftest PASS, {failures} problems found in inflated reports, "
              f"{len(NAMED_CROSSINGS)} named crossings caught over their bound and when missing")
        return
    if failures:
        sys.exit(f"check_crossings: FAIL, {failures} problems")
    print("check_crossings: PASS")


if __name__ == "__main__":
    main()
