#!/usr/bin/env python3
"""Summarize the full-size nextpnr runs: utilization, clocks, hold and cross-domain paths.

Exits non-zero when a log is missing or unparsed, or when an image meets its
clocks (hold included) neither on the committed seed nor on another seed.

nextpnr 0.11.1 prints hold only as violations, in the routed timing report
next to the critical paths, and report.json carries no hold figure at all. A
clean log therefore has no hold line, and hold counts as checked only when
that routed report is present. Every violation block is read for its clock
and slack, and a hold line in any other form fails the run as unparsed.

--selftest LOG runs the checks on altered copies of a real log instead: a
violation inserted in the form nextpnr prints, a hold line in another form
and a log without its routed report must all be judged not met.
"""
import re
import sys

CLOCK_TARGETS = {"core_clk": 125.0, "sram_clk": 150.0, "reg_clk": 50.0, "rxc": 125.0}
FREQUENCY = re.compile(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
CROSS = re.compile(r"Max delay (posedge|negedge|<async>)\s*(\S*)\s*-> (posedge|negedge|<async>)\s*(\S*)\s*: ([0-9.]+) ns")
UTIL = re.compile(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%")
PATH_REPORT = re.compile(r"^Info: Critical path report for clock '")

# hold report lines of nextpnr 0.11.1 (log_crit_paths in timing_log.cc)
HOLD_MENTION = re.compile(r"hold/min|min time|min delay", re.I)
HOLD_COUNT = re.compile(r"^Info: (\d+) Hold/min time violations \(showing 10 worst paths\):$")
HOLD_HEADER = re.compile(r"^(?:ERROR|Warning): Hold/min time violation for "
                         r"(?:clock '([^']+)'|path '([^']+)' -> '([^']+)'):$")
PATH_TITLE = re.compile(r"^Info:\s+type curr\s+total name$")
PATH_ROW = re.compile(r"^Info:\s+([a-z-]+)\s+(-?[0-9]+\.[0-9]+)\s+(-?[0-9]+\.[0-9]+) (?:Source|Net) ")
PATH_DETAIL = re.compile(r"^Info:\s{20,}\S")
PATH_END = re.compile(r"^Info: (-?[0-9.]+) ns logic, (-?[0-9.]+) ns routing$")


def short_clock(name):
    return name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def parse_hold(lines):
    """Hold violations of a routed report: (count, worst slack per clock, problems)."""
    count = None
    worst = {}
    problems = []
    blocks = 0
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1
        if not HOLD_MENTION.search(line):
            continue
        match = HOLD_COUNT.match(line)
        if match:
            if count is not None:
                problems.append("two hold violation counts")
            count = int(match.group(1))
            continue
        match = HOLD_HEADER.match(line)
        if not match:
            problems.append(f"unparsed hold line: {line.strip()}")
            continue
        if count is None:
            problems.append(f"hold violation before its count: {line.strip()}")
        clock = match.group(1) or f"{match.group(2)} -> {match.group(3)}"
        slack = None
        while index < len(lines):
            row = lines[index]
            index += 1
            step = PATH_ROW.match(row)
            if step:
                slack = float(step.group(3))
            elif PATH_END.match(row):
                break
            elif not (PATH_DETAIL.match(row) or PATH_TITLE.match(row)):
                problems.append(f"unparsed line in the hold path of {clock}: {row.strip()}")
                break
        else:
            problems.append(f"hold path of {clock} has no end")
        if slack is None:
            problems.append(f"hold path of {clock} has no delay rows")
            continue
        blocks += 1
        worst[clock] = min(slack, worst.get(clock, slack))
    if count is not None and blocks != min(count, 10):
        problems.append(f"{count} hold violations announced, {blocks} paths read")
    return count or 0, worst, problems


def parse_text(text):
    routed = "Routing complete" in text
    utilisation = text
    if routed:
        # the report after routing is the one that counts
        text = text[text.rindex("Routing complete"):]
    lines = text.splitlines()
    hold_count, hold_worst, hold_problems = parse_hold(lines)
    result = {"clocks": {}, "cross": [], "util": {}, "routed": routed,
              "hold_violations": hold_count, "hold_worst": hold_worst, "problems": hold_problems,
              "errors": [line for line in lines if line.startswith("ERROR") and not HOLD_HEADER.match(line)]}
    if routed and not any(PATH_REPORT.match(line) for line in lines):
        result["problems"].append("no routed critical path report, so hold was not checked")
    for match in FREQUENCY.finditer(text):
        result["clocks"][match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)))
    for match in CROSS.finditer(text):
        result["cross"].append((f"{match.group(1)} {match.group(2)}".strip(),
                                f"{match.group(3)} {match.group(4)}".strip(), float(match.group(5))))
    for line in utilisation.splitlines():
        match = UTIL.match(line)
        if match:
            result["util"][match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return result


def parse(log_path):
    try:
        text = open(log_path, errors="replace").read()
    except FileNotFoundError:
        return None
    return parse_text(text)


def is_met(result):
    all_pass = all(v == "PASS" for _, v, _ in result["clocks"].values())
    return (result["routed"] and all_pass and result["hold_violations"] == 0 and not result["problems"]
            and not result["errors"] and len(result["clocks"]) >= 11)


def hold_text(result):
    if result["hold_violations"] == 0:
        return "hold violations 0"
    worst = ", ".join(f"{short_clock(clock)} {slack:.2f} ns"
                      for clock, slack in sorted(result["hold_worst"].items()))
    return f"hold violations {result['hold_violations']} (worst slack {worst})"


def selftest(log_path):
    text = open(log_path, errors="replace").read()
    if "Routing complete" not in text:
        sys.exit(f"timing_summary: selftest needs a routed log, {log_path} is not one")
    routed_at = text.rindex("Routing complete")
    fmax_at = text.find("Info: Max frequency for clock", routed_at)
    first_path = text.find("Info: Critical path report for clock", routed_at)
    if fmax_at < 0 or first_path < 0:
        sys.exit(f"timing_summary: selftest found no routed timing report in {log_path}")

    # one violation, as log_crit_paths prints it without --timing-allow-fail
    clock = "$glbnet$core_clk"
    block = ("Info: 1 Hold/min time violations (showing 10 worst paths):\n"
             "\n"
             f"ERROR: Hold/min time violation for clock 'posedge {clock}':\n"
             "Info:       type curr  total name\n"
             f"Info:   clk-skew -0.61 -0.61 Net {clock} (60,40) -> (61,40)\n"
             "Info:                          Sink core.selftest_capture_TRELLIS_FF_Q.CLK\n"
             "Info:   clk-to-q  0.40 -0.21 Source core.selftest_launch_TRELLIS_FF_Q.Q\n"
             "Info:    routing  0.15 -0.06 Net core.selftest_data (61,40) -> (61,40)\n"
             "Info:                          Sink core.selftest_capture_TRELLIS_FF_Q.M\n"
             "Info:       hold -0.06 -0.12 Source core.selftest_capture_TRELLIS_FF_Q.M\n"
             "Info: 0.34 ns logic, -0.46 ns routing\n"
             "\n")
    cases = [
        ("hold violation inserted", text[:fmax_at] + block + text[fmax_at:],
         lambda r: r["hold_violations"] == 1 and r["hold_worst"].get(f"posedge {clock}") == -0.12),
        ("hold line in another form", text[:fmax_at] + block.replace("':\n", "' (routed):\n", 1) + text[fmax_at:],
         lambda r: any("unparsed hold line" in p for p in r["problems"])),
        ("count without its paths", text[:fmax_at] + block.replace("Info: 1 Hold", "Info: 2 Hold") + text[fmax_at:],
         lambda r: any("announced" in p for p in r["problems"])),
        ("routed path report removed", text[:first_path] + text[fmax_at:],
         lambda r: any("hold was not checked" in p for p in r["problems"])),
    ]
    failures = 0
    original = parse_text(text)
    print(f"  unaltered copy: {'met' if is_met(original) else 'not met'}, {hold_text(original)}")
    for name, altered, expected in cases:
        result = parse_text(altered)
        caught = not is_met(result) and expected(result)
        failures += not caught
        reason = "; ".join(result["problems"]) or hold_text(result)
        print(f"  {name}: {'judged not met' if caught else 'NOT CAUGHT'} ({reason})")
    if failures:
        sys.exit(f"timing_summary: selftest FAIL, {failures} bad inputs passed")
    print("timing_summary: selftest PASS")


def main():
    if sys.argv[1:2] == ["--selftest"] and len(sys.argv) == 3:
        selftest(sys.argv[2])
        return
    if "--" not in sys.argv:
        sys.exit("usage: timing_summary.py PNR_DIR VARIANT... -- SEED...\n"
                 "       timing_summary.py --selftest NEXTPNR_LOG")
    split = sys.argv.index("--")
    pnr_dir, variants, seeds = sys.argv[1], sys.argv[2:split], sys.argv[split + 1:]
    failures = []
    lines = []
    for variant in variants:
        met_seeds = []
        for seed in seeds:
            run = f"{pnr_dir}/{variant}_s{seed}"
            result = parse(f"{run}/nextpnr.log")
            if result is None or not result["clocks"]:
                failures.append(f"{run}: log missing or no timing report")
                lines.append(f"{variant} seed {seed}: no result")
                continue
            clocks = "; ".join(f"{short_clock(name)} {fmax:.1f} MHz ({verdict} at {target:.0f})"
                               for name, (fmax, verdict, target) in sorted(result["clocks"].items()))
            met = is_met(result)
            if met:
                met_seeds.append(seed)
            lines.append(f"{variant} seed {seed}: {'MET' if met else 'NOT MET'}; {hold_text(result)}; {clocks}")
            for problem in result["problems"]:
                failures.append(f"{run}: {problem}")
            for source, sink, delay in result["cross"]:
                lines.append(f"    max delay {source} -> {sink}: {delay:.2f} ns")
            for kind in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_IO", "DCCA", "EHXPLLL", "IOLOGIC", "SIOLOGIC"):
                if kind in result["util"]:
                    used, total = result["util"][kind]
                    lines.append(f"    {kind}: {used} of {total}")
        committed = seeds[0]
        if committed not in met_seeds or len(met_seeds) < 2:
            failures.append(f"{variant}: clocks met on seeds {met_seeds or 'none'}; "
                            f"the committed seed {committed} and one other are needed")
    print("\n".join(lines))
    for failure in failures:
        print(f"timing_summary: {failure}")
    if failures:
        sys.exit(1)
    print("timing_summary: PASS")


if __name__ == "__main__":
    main()
