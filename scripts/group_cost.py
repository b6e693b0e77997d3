#!/usr/bin/env python3
"""Cost of the equal-cost groups in the lookup unit, from the out-of-context runs.

Compares the lookup unit with its groups input live (ooc unit lookup) and tied
off (ooc unit lookup_tied). Synthesized LUTs count each CCU2C as two. Fails
when the difference reaches a tenth of the tied-off figure, or when a figure
is missing.
"""
import argparse
import json
import os
import sys


def synthesized(path):
    with open(path) as handle:
        netlist = json.load(handle)
    counts = {}
    for module in netlist["modules"].values():
        if module.get("attributes", {}).get("top") in ("00000000000000000000000000000001", 1, "1"):
            for cell in module["cells"].values():
                counts[cell["type"]] = counts.get(cell["type"], 0) + 1
    if not counts:
        raise ValueError("%s: no top module" % path)
    return counts


def packed(path):
    with open(path) as handle:
        report = json.load(handle)
    return report["utilization"]["TRELLIS_COMB"]["used"], report["utilization"]["TRELLIS_FF"]["used"]


def figures(ooc, unit):
    counts = synthesized(os.path.join(ooc, unit, "netlist.json"))
    comb, ff = packed(os.path.join(ooc, unit, "report.json"))
    lut4 = counts.get("LUT4", 0)
    ccu2c = counts.get("CCU2C", 0)
    return {"LUT4": lut4, "CCU2C": ccu2c, "LUTs": lut4 + 2 * ccu2c, "FF": counts.get("TRELLIS_FF", 0),
            "TRELLIS_COMB": comb, "packed FF": ff,
            "multipliers": sum(counts.get(k, 0) for k in ("MULT18X18D", "ALU54B")),
            "DP16KD": counts.get("DP16KD", 0)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ooc", help="out-of-context build folder (BUILD/ooc)")
    parser.add_argument("--limit", type=float, default=0.10)
    args = parser.parse_args()
    try:
        live = figures(args.ooc, "lookup")
        tied = figures(args.ooc, "lookup_tied")
    except (OSError, KeyError, ValueError) as error:
        print("FAIL group cost: %s" % error)
        return 1
    print("| Lookup unit | LUT4 | CCU2C | LUTs (CCU2C as two) | FF | TRELLIS_COMB | DP16KD | multipliers |")
    print("|---|---|---|---|---|---|---|---|")
    for name, f in (("groups tied off", tied), ("groups live", live)):
        print("| %s | %d | %d | %d | %d | %d | %d | %d |" % (name, f["LUT4"], f["CCU2C"], f["LUTs"], f["FF"],
                                                         f["TRELLIS_COMB"], f["DP16KD"], f["multipliers"]))
    growth = live["LUTs"] - tied["LUTs"]
    packed_growth = live["TRELLIS_COMB"] - tied["TRELLIS_COMB"]
    share = growth / float(tied["LUTs"])
    print("groups cost %d synthesized LUTs (%.1f%% of %d), %d TRELLIS_COMB (%.1f%% of %d)"
          % (growth, 100 * share, tied["LUTs"], packed_growth, 100.0 * packed_growth / tied["TRELLIS_COMB"],
             tied["TRELLIS_COMB"]))
    if share >= args.limit:
        print("FAIL group cost %.1f%% is not under %.0f%%" % (100 * share, 100 * args.limit))
        return 1
    print("PASS group cost under %.0f%%" % (100 * args.limit))
    return 0


if __name__ == "__main__":
    sys.exit(main())
