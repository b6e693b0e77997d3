#!/usr/bin/env python3
"""Compare the shell cells of two routed images, packer-made cells included: type, parameters and BEL."""
import argparse
import collections
import json
import os
import sys
import tempfile

from shell_lock import cells_of, clusters, read_json, shell_keys

FIELDS = ("type", "parameters", "BEL")


def shell_cells(cells):
    _, chains = clusters(cells)
    result = {}
    for name, key in shell_keys(cells, chains).items():
        cell = cells[name]
        result[key] = (cell["type"], json.dumps(cell["params"], sort_keys=True), cell["bel"])
    return result


def compare(first_cells, second_cells):
    first, second = shell_cells(first_cells), shell_cells(second_cells)
    if not first or not second:
        return None
    errors = []
    for key in sorted(set(first) | set(second)):
        if key not in first or key not in second:
            errors.append((key, "only in the " + ("first" if key in first else "second") + " image"))
        elif first[key] != second[key]:
            fields = [field for field, a, b in zip(FIELDS, first[key], second[key]) if a != b]
            detail = f" ({first[key][2]} / {second[key][2]})" if "BEL" in fields else ""
            errors.append((key, "differs in " + ", ".join(fields) + detail))
    return max(len(first), len(second)), errors


def report(result):
    if result is None:
        print("compare_shell: FAIL, no shell cells found")
        return 1
    total, errors = result
    for key, error in errors[:50]:
        print(f"compare_shell: {key}: {error}")
    if errors:
        kinds = collections.Counter(error.split(" (")[0] for _, error in errors)
        summary = ", ".join(f"{count} {kind}" for kind, count in kinds.most_common())
        print(f"compare_shell: FAIL, {len(errors)} of {total} shell cells differ ({summary})")
        return 1
    print(f"compare_shell: PASS, {total} shell cells identical in type, parameters and BEL")
    return 0


def free_bel_like(module, bel):
    """An unused BEL of the same kind as bel, further along its row."""
    used = {cell.get("attributes", {}).get("NEXTPNR_BEL") for cell in module["cells"].values()}
    column, row, site = bel.split("/", 2)
    x = int(column[1:])
    for step in range(1, 124):
        for candidate_x in (x + step, x - step):
            candidate = f"X{candidate_x}/{row}/{site}"
            if 1 < candidate_x < 124 and candidate not in used:
                return candidate
    raise RuntimeError(f"no free BEL like {bel}")


def selftest(routed):
    """Move one shell cell of a routed image to another BEL, once a named flop and once a carry
    cell the packer made, and require the comparison to find exactly that cell."""
    netlist = json.load(open(routed))
    modules = list(netlist["modules"].values())
    module = ([m for m in modules if m.get("attributes", {}).get("top")] or modules)[0]
    cells = cells_of(netlist)
    keys = shell_keys(cells, clusters(cells)[1])
    flop = min(name for name in keys if name.startswith("shell.") and cells[name]["type"] == "TRELLIS_FF")
    carry = min(name for name in keys if keys[name] != name)
    failures = 0

    result = compare(cells, cells)
    if result is None or result[1]:
        print("compare_shell: selftest, an image does not compare equal to itself")
        failures += 1
    for victim in (flop, carry):
        attributes = module["cells"][victim]["attributes"]
        original = attributes["NEXTPNR_BEL"]
        attributes["NEXTPNR_BEL"] = free_bel_like(module, original)
        with tempfile.TemporaryDirectory(dir=os.path.dirname(os.path.abspath(routed))) as scratch:
            moved = os.path.join(scratch, "moved.json")
            with open(moved, "w") as handle:
                json.dump(netlist, handle)
            result = compare(cells, read_json(moved))
        attributes["NEXTPNR_BEL"] = original
        if result is None or [key for key, _ in result[1]] != [keys[victim]]:
            print(f"compare_shell: selftest, moving {victim} was not found as the only difference")
            failures += 1
        else:
            print(f"compare_shell: selftest, {result[1][0][0]}: {result[1][0][1]}")
    if failures:
        print(f"compare_shell: selftest FAIL, {failures} of 3 checks")
        return 1
    print("compare_shell: selftest PASS, both moved cells found, the unchanged image compares equal")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true",
                        help="check the comparison on copies of one routed image")
    parser.add_argument("routed", nargs="+")
    args = parser.parse_args()
    if args.selftest:
        if len(args.routed) != 1:
            parser.error("--selftest takes one routed netlist")
        sys.exit(selftest(args.routed[0]))
    if len(args.routed) != 2:
        parser.error("give two routed netlists")
    sys.exit(report(compare(read_json(args.routed[0]), read_json(args.routed[1]))))


if __name__ == "__main__":
    main()
