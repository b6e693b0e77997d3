#!/usr/bin/env python3
"""Clock constraints, PLL outputs and synthesis settings against the clock table of doc/interface.rst."""

import argparse
import json
import os
import re
import shutil
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# synthesis settings of flow/flow.mk, one synth_ecp5 call per netlist
SYNTH_SETTINGS = {
    "gw_shell": "synth_ecp5 -nowidelut -top gw_shell",
    "gw_top": "synth_ecp5 -nowidelut -top gw_top",
}

# PLL output of each domain in the clock table
PLL_OUTPUTS = {"core_clk": "CLKOP", "sram_clk": "CLKOS", "reg_clk": "CLKOS2", "sram_fwd": "CLKOS3"}

# ECP5 family data sheet, sysCLOCK PLL timing table
VCO_RANGE = (400.0, 800.0)
PFD_RANGE = (3.125, 400.0)
TOLERANCE = 0.001


class CheckError(Exception):
    pass


def rst_rows(text, heading):
    """Rows of the first simple table after a heading, as lists of columns."""
    lines = text.splitlines()
    try:
        start = next(k for k, line in enumerate(lines) if line.strip() == heading)
    except StopIteration:
        raise CheckError("interface: no section %r" % heading)
    borders = [k for k in range(start, len(lines)) if re.fullmatch(r"=+( +=+)+", lines[k].strip())]
    if len(borders) < 3:
        raise CheckError("interface: no table under %r" % heading)
    edges = [(m.start(), m.end()) for m in re.finditer(r"=+", lines[borders[0]])]
    rows = []
    for line in lines[borders[1] + 1:borders[2]]:
        if line.strip():
            rows.append([line[a:b if n + 1 < len(edges) else None].strip() for n, (a, b) in enumerate(edges)])
    return rows


def rate_of(text):
    match = re.fullmatch(r"(\d+(?:\.\d+)?) MHz", text)
    if not match:
        raise CheckError("interface: rate %r is not in MHz" % text)
    return float(match.group(1))


def clock_table(path):
    text = open(path).read()
    rates = {}
    for row in rst_rows(text, "Clocks and domains"):
        rates[row[0]] = rate_of(row[1])
    for name in ["rx_clk[i]"] + list(PLL_OUTPUTS):
        if name not in rates:
            raise CheckError("interface: clock table has no %s" % name)

    # oscillator rate from the pin table
    match = re.search(r"^clk25 .*?(\d+(?:\.\d+)?) MHz board oscillator", text, re.M)
    if not match:
        raise CheckError("interface: pin table gives no oscillator rate for clk25")
    rates["clk25"] = float(match.group(1))
    return rates


def check_lpf(path, rates, problems):
    expected = {"clk25": rates["clk25"]}
    for side in ("mpls", "core"):
        for port in range(4):
            expected["%s_rxc[%d]" % (side, port)] = rates["rx_clk[i]"]
    seen = {}
    for number, line in enumerate(open(path), 1):
        code = line.split("#", 1)[0].strip()
        if not code.upper().startswith("FREQUENCY"):
            continue
        match = re.fullmatch(r'FREQUENCY\s+(?:PORT|NET)\s+"([^"]+)"\s+(\d+(?:\.\d+)?)\s*MHz\s*;', code)
        if not match:
            problems.append("lpf:%d: unparsed FREQUENCY line %r" % (number, code))
            continue
        name, value = match.group(1), float(match.group(2))
        if name in seen:
            problems.append("lpf:%d: second FREQUENCY line for %s" % (number, name))
        seen[name] = value
        if name not in expected:
            problems.append("lpf:%d: FREQUENCY for %s, which the clock table does not name" % (number, name))
        elif abs(value - expected[name]) > TOLERANCE:
            problems.append("lpf:%d: %s at %g MHz, table %g MHz" % (number, name, value, expected[name]))
    for name in sorted(set(expected) - set(seen)):
        problems.append("lpf: no FREQUENCY line for %s" % name)
    return len(seen)


def parameter(cell, name):
    value = cell["parameters"].get(name)
    if value is None:
        raise CheckError("netlist: EHXPLLL has no parameter %s" % name)
    if isinstance(value, int):
        return value
    if re.fullmatch(r"[01]+", value):
        return int(value, 2)
    if re.fullmatch(r"\d+", value.strip()):
        return int(value)
    return value.strip()


def check_pll(path, rates, problems):
    netlist = json.load(open(path))
    plls = []
    for module in netlist["modules"].values():
        for name, cell in module["cells"].items():
            if cell["type"] == "EHXPLLL":
                plls.append((name, cell))
    if len(plls) != 1:
        raise CheckError("netlist: %d EHXPLLL cells, one expected" % len(plls))
    name, cell = plls[0]

    if parameter(cell, "FEEDBK_PATH") != "CLKOP":
        raise CheckError("netlist: PLL feedback %s, the frequency rule below assumes CLKOP"
                         % parameter(cell, "FEEDBK_PATH"))
    pfd = rates["clk25"] / parameter(cell, "CLKI_DIV")
    clkop = pfd * parameter(cell, "CLKFB_DIV")
    vco = clkop * parameter(cell, "CLKOP_DIV")
    outputs = {"CLKOP": clkop}
    for output in ("CLKOS", "CLKOS2", "CLKOS3"):
        outputs[output] = vco / parameter(cell, output + "_DIV")

    if not PFD_RANGE[0] <= pfd <= PFD_RANGE[1]:
        problems.append("pll: PFD %g MHz outside %g to %g" % ((pfd,) + PFD_RANGE))
    if not VCO_RANGE[0] <= vco <= VCO_RANGE[1]:
        problems.append("pll: VCO %g MHz outside %g to %g" % ((vco,) + VCO_RANGE))
    for domain, output in PLL_OUTPUTS.items():
        if parameter(cell, output + "_ENABLE") != "ENABLED":
            problems.append("pll: %s (%s) is not enabled" % (output, domain))
        if abs(outputs[output] - rates[domain]) > TOLERANCE:
            problems.append("pll: %s (%s) at %.3f MHz, table %g MHz" % (output, domain, outputs[output], rates[domain]))

        # the frequency attributes must agree with the dividers
        attribute = cell["attributes"].get("FREQUENCY_PIN_" + output)
        if attribute is None:
            problems.append("pll: no FREQUENCY_PIN_%s attribute" % output)
        elif abs(float(attribute) - rates[domain]) > TOLERANCE:
            problems.append("pll: FREQUENCY_PIN_%s is %s, table %g MHz" % (output, attribute, rates[domain]))
    attribute = cell["attributes"].get("FREQUENCY_PIN_CLKI")
    if attribute is None or abs(float(attribute) - rates["clk25"]) > TOLERANCE:
        problems.append("pll: FREQUENCY_PIN_CLKI is %s, oscillator %g MHz" % (attribute, rates["clk25"]))
    return "VCO %g MHz, " % vco + ", ".join("%s %.3f" % (o, outputs[o]) for o in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"))


def check_log(path, problems):
    commands = [m.group(1) for m in re.finditer(r"^-- Running command `(.*?)' --$", open(path, errors="replace").read(),
                                                re.M | re.S)]
    if not commands:
        raise CheckError("%s: no command line in the synthesis log" % path)
    calls = []
    for command in commands:
        for part in command.split(";"):
            part = " ".join(part.split())
            if part.startswith("synth_ecp5"):
                calls.append(part)
    if len(calls) != 1:
        problems.append("%s: %d synth_ecp5 calls, one expected" % (os.path.basename(path), len(calls)))
        return
    top = re.search(r"-top (\S+)", calls[0])
    expected = SYNTH_SETTINGS.get(top.group(1) if top else None)
    if expected is None:
        problems.append("%s: synth_ecp5 call %r has no known top" % (os.path.basename(path), calls[0]))
    elif calls[0] != expected:
        problems.append("%s: ran %r, the committed setting is %r" % (os.path.basename(path), calls[0], expected))


def run_checks(interface, lpf, netlist, logs):
    problems = []
    rates = clock_table(interface)
    lines = check_lpf(lpf, rates, problems)
    summary = ["%d FREQUENCY lines" % lines]
    if netlist:
        summary.append(check_pll(netlist, rates, problems))
    for log in logs:
        check_log(log, problems)
    if logs:
        summary.append("%d synthesis logs" % len(logs))
    return problems, "; ".join(summary)


def report(problems, summary):
    if problems:
        for problem in problems:
            print("  " + problem)
        print("check_clocks: FAIL %d problems" % len(problems))
        return 1
    print("check_clocks: PASS %s" % summary)
    return 0


def selftest(args):
    """Each mutation of good inputs must make the check fail."""
    work = tempfile.mkdtemp(prefix="check_clocks_")
    try:
        lpf_text = open(args.lpf).read()
        netlist = json.load(open(args.netlist))
        log_text = open(args.logs[0], errors="replace").read()

        def frequency_dropped(paths):
            lines = lpf_text.splitlines(True)
            first = next(k for k, line in enumerate(lines) if line.startswith("FREQUENCY"))
            open(paths["lpf"], "w").write("".join(lines[:first] + lines[first + 1:]))

        def frequency_changed(paths):
            open(paths["lpf"], "w").write(re.sub(r'("core_rxc\[2\]" )125', r"\g<1>133", lpf_text, count=1))

        def divider_changed(paths):
            changed = json.loads(json.dumps(netlist))
            for module in changed["modules"].values():
                for cell in module["cells"].values():
                    if cell["type"] == "EHXPLLL":
                        cell["parameters"]["CLKOS_DIV"] = format(6, "032b")
            json.dump(changed, open(paths["netlist"], "w"))

        def widelut_allowed(paths):
            open(paths["log"], "w").write(log_text.replace("synth_ecp5 -nowidelut", "synth_ecp5", 1))

        verdicts = []
        for name, mutate in [("FREQUENCY line deleted", frequency_dropped),
                             ("FREQUENCY value changed", frequency_changed),
                             ("CLKOS divider changed", divider_changed),
                             ("-nowidelut dropped", widelut_allowed)]:
            paths = {"lpf": os.path.join(work, "gw_top.lpf"), "netlist": os.path.join(work, "netlist.json"),
                     "log": os.path.join(work, os.path.basename(args.logs[0]))}
            shutil.copy(args.lpf, paths["lpf"])
            shutil.copy(args.netlist, paths["netlist"])
            shutil.copy(args.logs[0], paths["log"])
            mutate(paths)
            try:
                problems, _ = run_checks(args.interface, paths["lpf"], paths["netlist"], [paths["log"]])
            except CheckError as error:
                problems = [str(error)]
            caught = bool(problems)
            verdicts.append(caught)
            print("%s selftest %s: %s" % ("PASS" if caught else "FAIL", name,
                                          problems[0] if caught else "not caught"))
    finally:
        shutil.rmtree(work, ignore_errors=True)
    passed = sum(verdicts)
    print("%d passed, %d failed" % (passed, len(verdicts) - passed))
    return 0 if all(verdicts) else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--interface", default=os.path.join(ROOT, "doc", "interface.rst"))
    parser.add_argument("--lpf", default=os.path.join(ROOT, "constraints", "gw_top.lpf"))
    parser.add_argument("--netlist", help="synthesized netlist holding the PLL (shell or top)")
    parser.add_argument("--logs", nargs="*", default=[], help="yosys logs whose synth_ecp5 call is checked")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    try:
        if args.selftest:
            if not args.netlist or not args.logs:
                raise CheckError("the self-test needs --netlist and --logs")
            return selftest(args)
        problems, summary = run_checks(args.interface, args.lpf, args.netlist, args.logs)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print("check_clocks: FAIL %s" % error)
        return 1
    return report(problems, summary)


if __name__ == "__main__":
    sys.exit(main())
