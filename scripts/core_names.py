#!/usr/bin/env python3
"""Give every core cell of an image netlist the core. prefix.

Synthesis names a mapped cell after a net next to it, and a core cell next to
a net between the shell and the core can come out with a top-level name (seen
as lk_req_ready_LUT4_D in one image only). The shell lock and the shell
comparison take every cell outside core. as a shell cell, so such a cell
would be locked or compared as part of the shell. Every cell of the top module
is a shell cell (shell.), a pad cell or a core cell, so each cell that is
neither of the first two is renamed here.
"""
import json
import sys

PAD_TYPES = {"TRELLIS_IO"}
SKIP_TYPES = {"$scopeinfo"}


def rename(netlist, top):
    cells = netlist["modules"][top]["cells"]
    renamed = {}
    for name, cell in cells.items():
        if name.startswith(("shell.", "core.")) or cell["type"] in PAD_TYPES | SKIP_TYPES:
            renamed[name] = cell
            continue
        new = "core." + name
        if new in cells or new in renamed:
            raise ValueError(f"{name}: {new} exists already")
        renamed[new] = cell
        print(f"core_names: {name} -> {new} ({cell['type']})")
    netlist["modules"][top]["cells"] = renamed
    return len(cells) - sum(1 for name in renamed if name in cells)


def selftest():
    netlist = {"modules": {"gw_top": {"cells": {
        "shell.host.a": {"type": "LUT4"}, "core.pipe[0].b": {"type": "TRELLIS_FF"},
        "mpls_rxd[0]$tr_io": {"type": "TRELLIS_IO"}, "lk_req_ready_LUT4_D": {"type": "LUT4"},
        "core": {"type": "$scopeinfo"}}}}}
    count = rename(netlist, "gw_top")
    cells = netlist["modules"]["gw_top"]["cells"]
    ok = count == 1 and "core.lk_req_ready_LUT4_D" in cells and "mpls_rxd[0]$tr_io" in cells
    clash = {"modules": {"gw_top": {"cells": {"x": {"type": "LUT4"}, "core.x": {"type": "LUT4"}}}}}
    try:
        rename(clash, "gw_top")
        ok = False
    except ValueError:
        pass
    print("core_names: selftest " + ("PASS" if ok else "FAIL"))
    return 0 if ok else 1


def main():
    if sys.argv[1:] == ["--selftest"]:
        sys.exit(selftest())
    if len(sys.argv) != 3:
        sys.exit("usage: core_names.py IN_JSON OUT_JSON | --selftest")
    with open(sys.argv[1]) as handle:
        netlist = json.load(handle)
    tops = [name for name, module in netlist["modules"].items()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"core_names: expected one top module, found {tops}")
    count = rename(netlist, tops[0])
    with open(sys.argv[2], "w") as handle:
        json.dump(netlist, handle)
    print(f"core_names: {count} cells renamed in {tops[0]}")


if __name__ == "__main__":
    main()
