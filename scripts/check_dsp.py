#!/usr/bin/env python3
"""Cell counts of the synthesized images, failing on any sysDSP cell."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

# sysDSP primitives of the ECP5 library, and the multiplier cells yosys
# leaves behind when it maps a product to a DSP but does not finish
DSP_CELL = re.compile(r"^(MULT\d+X\d+[A-Z]?|MULTADDSUB\w*|MULTPREADD\w*|MULTALU\w*|ALU\d+[A-Z]?|PRADD\w*"
                      r"|\$__MUL\w*|\$mul|\$macc|\$alumacc)$")


class CheckError(Exception):
    pass


def is_top(module):
    value = module.get("attributes", {}).get("top")
    return value is not None and str(value).strip("0") != ""


def cell_counts(path, top):
    """Cells of one netlist by type, submodules expanded and hierarchy records left out."""
    try:
        with open(path) as handle:
            design = json.load(handle)
        modules = design["modules"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError("%s: netlist missing or unreadable (%s)" % (path, error))

    if top not in modules:
        raise CheckError("%s: no module %s" % (path, top))
    tops = [name for name, module in modules.items() if is_top(module)]
    if tops != [top]:
        raise CheckError("%s: top module is %s, not %s" % (path, " ".join(tops) or "not marked", top))

    counts = {}

    def walk(name, depth):
        if depth > 64:
            raise CheckError("%s: hierarchy deeper than 64 levels under %s" % (path, top))
        for cell in modules[name].get("cells", {}).values():
            kind = cell.get("type")
            if not kind:
                raise CheckError("%s: cell without a type in %s" % (path, name))
            if kind == "$scopeinfo":
                continue
            inner = modules.get(kind)
            if inner is not None and not inner.get("attributes", {}).get("blackbox") and inner.get("cells"):
                walk(kind, depth + 1)
            else:
                counts[kind] = counts.get(kind, 0) + 1

    walk(top, 0)
    if not counts:
        raise CheckError("%s: %s holds no cells" % (path, top))
    return counts


def image_name(path):
    base = os.path.basename(path)
    return base[:-5] if base.endswith(".json") else base


def check(paths, top):
    """Print the counts of every netlist and return the problems found."""
    problems = []
    tables = {}
    for path in paths:
        try:
            tables[image_name(path)] = cell_counts(path, top)
        except CheckError as error:
            problems.append(str(error))

    kinds = sorted({kind for counts in tables.values() for kind in counts},
                   key=lambda kind: (not DSP_CELL.match(kind), kind))
    if tables:
        names = list(tables)
        width = max(len(kind) for kind in kinds + ["Cell"])
        print("%-*s %s" % (width, "Cell", " ".join("%12s" % name for name in names)))
        for kind in kinds:
            print("%-*s %s" % (width, kind, " ".join("%12d" % tables[name].get(kind, 0) for name in names)))
        print("%-*s %s" % (width, "total", " ".join("%12d" % sum(tables[name].values()) for name in names)))

    for name, counts in tables.items():
        found = ["%s x%d" % (kind, count) for kind, count in sorted(counts.items()) if DSP_CELL.match(kind)]
        if found:
            problems.append("%s: DSP cells %s" % (name, ", ".join(found)))
    return problems


def run_check(args):
    problems = check(args.netlists, args.top)
    for problem in problems:
        print("check_dsp: FAIL %s" % problem)
    if problems:
        return 1
    print("check_dsp: PASS %d netlists, no DSP cells" % len(args.netlists))
    return 0


# self-test

PRODUCT = """
module product (input clk, input [7:0] a, input [3:0] b, output reg [11:0] p);
    always @(posedge clk) p <= a * b;
endmodule
"""


def synthesize(directory, name, options):
    source = os.path.join(directory, "product.v")
    netlist = os.path.join(directory, name + ".json")
    with open(source, "w") as handle:
        handle.write(PRODUCT)
    command = ["yosys", "-q", "-p", "read_verilog %s; synth_ecp5 -nowidelut %s -top product; write_json %s"
               % (source, options, netlist)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    if result.returncode != 0:
        raise CheckError("yosys failed on the self-test module: %s" % (result.stderr or result.stdout).strip())
    return netlist


def selftest(args):
    if shutil.which("yosys") is None:
        print("check_dsp: FAIL no yosys for the self-test")
        print("0 passed, 1 failed")
        return 1
    verdicts = []
    with tempfile.TemporaryDirectory(prefix="check_dsp_") as directory:
        try:
            with_dsp = synthesize(directory, "with_dsp", "")
            without_dsp = synthesize(directory, "without_dsp", "-nodsp")
        except (CheckError, subprocess.TimeoutExpired, OSError) as error:
            print("check_dsp: FAIL %s" % error)
            print("0 passed, 1 failed")
            return 1

        problems = check([with_dsp], "product")
        caught = any("MULT18X18D" in problem for problem in problems)
        print("%s selftest 8x4 product with DSP mapping: %s" % ("PASS" if caught else "FAIL", problems or "no failure"))
        verdicts.append(caught)

        problems = check([without_dsp], "product")
        print("%s selftest 8x4 product with -nodsp: %s" % ("FAIL" if problems else "PASS", problems or "no failure"))
        verdicts.append(not problems)

        problems = check([os.path.join(directory, "absent.json")], "product")
        print("%s selftest missing netlist: %s" % ("PASS" if problems else "FAIL", problems or "no failure"))
        verdicts.append(bool(problems))

        problems = check([without_dsp], "gw_top")
        print("%s selftest wrong top module: %s" % ("PASS" if problems else "FAIL", problems or "no failure"))
        verdicts.append(bool(problems))

    passed = sum(verdicts)
    print("%d passed, %d failed" % (passed, len(verdicts) - passed))
    return 0 if passed == len(verdicts) else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="*", help="yosys JSON netlists")
    parser.add_argument("--top", default="gw_top")
    parser.add_argument("--selftest", action="store_true",
                        help="show that an 8x4 product fails unless synthesized with -nodsp")
    args = parser.parse_args()
    if args.selftest:
        return selftest(args)
    if not args.netlists:
        print("check_dsp: FAIL no netlist given")
        return 1
    return run_check(args)


if __name__ == "__main__":
    sys.exit(main())
