#!/usr/bin/env python3
"""Shell cells of a packed netlist found by structure, the ties that make the shell pack the same
way in both images, and the lock that places the shell of one image where another image put it."""
import json
import os
import sys

CONSTANT_DRIVERS = {"$PACKER_GND", "$PACKER_VCC"}
PACKER_CARRY = "$nextpnr_CCU2C_"
PIN_TIE = "$tie$"
RAM_PARTS = ("$DPRAM_COMB", "$RAMW_BLOCK", "$RAMW_SLICE")


def cells_of(netlist):
    """Cells of a netlist written by nextpnr, as name: {type, params, bel, ports}."""
    modules = list(netlist["modules"].values())
    top = [module for module in modules if module.get("attributes", {}).get("top")]
    cells = {}
    for name, cell in (top or modules)[0]["cells"].items():
        ports = {}
        for port, bits in cell["connections"].items():
            if bits and not isinstance(bits[0], str):
                ports[port] = bits[0]
        cells[name] = {"type": cell["type"], "params": cell.get("parameters", {}),
                       "bel": cell.get("attributes", {}).get("NEXTPNR_BEL"), "ports": ports}
    return cells


def read_json(path):
    return cells_of(json.load(open(path)))


def read_context(ctx):
    """Cells of the design loaded in nextpnr, in the same form. A cell's BEL is the one it is
    bound to or, for pads and the like, the one its BEL attribute gives."""
    # the binding's iterators only work in plain for loops
    cells = {}
    for name, cell in ctx.cells:
        ports = {}
        for item in cell.ports:
            if item.second.net is not None:
                ports[item.first] = item.second.net.name
        fixed = cell.bel or None
        for item in cell.attrs:
            if item.first == "BEL":
                fixed = item.second
        cells[name] = {"type": cell.type, "params": {}, "bel": fixed, "ports": ports}
    return cells


def clusters(cells):
    """The packer's clusters, rebuilt from the netlist: carry chains in order, distributed RAM
    groups, and flops paired with the LUT that drives DI. Returns the root of every clustered
    cell and every chain as a list from its root."""
    f_driver, fco_driver = {}, {}
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_COMB":
            if "F" in cell["ports"]:
                f_driver[cell["ports"]["F"]] = name
            if "FCO" in cell["ports"]:
                fco_driver[cell["ports"]["FCO"]] = name

    # carry chains
    following, chained = {}, set()
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_COMB" and "FCI" in cell["ports"]:
            source = fco_driver.get(cell["ports"]["FCI"])
            if source is not None:
                following[source] = name
                chained.add(name)
    root, chains = {}, {}
    for start in following:
        if start in chained:
            continue
        chain = [start]
        while chain[-1] in following:
            chain.append(following[chain[-1]])
        chains[start] = chain
        for name in chain:
            root[name] = start

    # distributed RAM
    for name in cells:
        for part in RAM_PARTS:
            if part in name:
                root[name] = name.split(part)[0] + "$DPRAM_COMB0"

    # A packed flop keeps DI only when it was paired with the LUT that drives it
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_FF" and "DI" in cell["ports"]:
            comb = f_driver.get(cell["ports"]["DI"])
            if comb is None:
                raise ValueError(f"flop {name} uses DI but no LUT drives it")
            root.setdefault(comb, comb)
            root[name] = root[comb]
    return root, chains


def shell_keys(cells, chains):
    """Key of every shell cell. A named cell is keyed by its name, a carry cell the packer made
    by the first named cell of its chain and the distance to it, because the packer numbers its
    cells in the order it meets them. Core cells, the constant drivers and the ties of tied-off
    shell pins (which hold the variant) are not shell cells."""
    keys = {}
    for chain in chains.values():
        named = [i for i, name in enumerate(chain) if not name.startswith(PACKER_CARRY)]
        if not named:
            raise ValueError(f"carry chain {chain[0]} has no named cell")
        sides = {chain[i].startswith("core.") for i in named}
        if len(sides) != 1:
            raise ValueError(f"carry chain {chain[0]} holds shell and core cells")
        if sides.pop():
            continue
        anchor = named[0]
        for i, name in enumerate(chain):
            if name.startswith(PACKER_CARRY):
                keys[name] = f"{chain[anchor]}{i - anchor:+d}"
    for name in cells:
        if name in keys or name in CONSTANT_DRIVERS or name.startswith(("core.", PIN_TIE, PACKER_CARRY)):
            continue
        keys[name] = name
    return keys


def targets(cells, placement):
    """BEL of every cell to lock: each shell cell at the reference BEL of its key, and any other
    member of a cluster that holds shell cells beside the member it is paired with."""
    root, chains = clusters(cells)
    keys = shell_keys(cells, chains)
    errors = []
    present = set(keys.values())
    for key in placement:
        if key not in present:
            errors.append(f"shell cell {key} of the reference is not in this image")
    target = {}
    for name, key in keys.items():
        if key in placement:
            target[name] = placement[key]
        else:
            errors.append(f"shell cell {key} is not in the reference")

    # The placer moves a cluster by its root and unbinds every member, locked or not,
    # so a cluster is locked whole or not at all.
    members = {}
    for name, head in root.items():
        members.setdefault(head, []).append(name)
    added = []
    for group in members.values():
        if not any(name in target for name in group):
            continue
        for name in group:
            if name in target:
                continue
            ports, bel = cells[name]["ports"], None
            for other in group:
                if other not in target:
                    continue
                if cells[name]["type"] == "TRELLIS_FF" and cells[other]["ports"].get("F") == ports.get("DI"):
                    bel = target[other].replace(".K", ".FF")
                if cells[other]["type"] == "TRELLIS_FF" and cells[other]["ports"].get("DI") == ports.get("F"):
                    bel = target[other].replace(".FF", ".K")
            if bel is None:
                errors.append(f"{name} is in a cluster with shell cells but has no place beside them")
            else:
                target[name] = bel
                added.append(name)
    owner = {}
    for name, bel in target.items():
        if bel in owner:
            errors.append(f"{name} and {owner[bel]} both need {bel}")
        owner[bel] = name
    return target, added, errors


def lock(ctx, placement, strength):
    """Bind the shell, with every cluster it takes part in, at the reference placement."""
    cells = read_context(ctx)
    target, added, errors = targets(cells, placement)
    locked = fixed = 0
    bound = []
    if not errors:
        for name, cell in ctx.cells:
            bel = target.get(name)
            if bel is None:
                continue
            # pads, I/O registers, the PLL and clock buffers are placed from their BEL attribute
            if cells[name]["bel"]:
                if cells[name]["bel"] != bel:
                    errors.append(f"{name} is fixed at {cells[name]['bel']}, the reference has {bel}")
                fixed += 1
                continue
            if not ctx.checkBelAvail(bel):
                errors.append(f"{name}: {bel} is taken by {ctx.getBoundBelCell(bel).name}")
                continue
            ctx.bindBel(bel, cell, strength)
            bound.append(bel)
            locked += 1
    for bel in bound:
        if not ctx.isBelLocationValid(bel, False):
            errors.append(f"{bel} is not a valid placement")
    for error in errors[:30]:
        print(f"shell lock: {error}")
    if errors:
        raise RuntimeError(f"shell lock: {len(errors)} errors")
    print(f"shell lock: {locked} cells locked, {len(added)} of them outside the shell in shell clusters, "
          f"{fixed} fixed by their BEL attribute")


def tie(ctx, pin_loads):
    """Before packing, give the shell the cells that keep its packing the same in both images."""
    # A constant on a tied-off shell pin (the variant) would be folded into the LUT it feeds,
    # with a different INIT in each image. A flop with a constant D would be paired with the
    # shared constant LUT in one image and not in the other, depending on the order of the
    # core's cells. Each such constant gets a tie LUT of its own.
    constants = []
    for name, cell in ctx.cells:
        if not name.startswith("shell."):
            continue
        for item in cell.ports:
            net = item.second.net
            if net is None or net.driver.cell is None or net.driver.cell.type not in ("GND", "VCC"):
                continue
            if (name, item.first) in pin_loads:
                constants.append((name, item.first, net.driver.cell.type, f"{PIN_TIE}{name}.{item.first}"))
            elif cell.type == "TRELLIS_FF" and item.first == "DI":
                constants.append((name, item.first, net.driver.cell.type, f"{name}$tie"))
    for name, port, level, tie_name in constants:
        cell = ctx.createCell(tie_name, "LUT4")
        for pin in ("A", "B", "C", "D"):
            cell.addInput(pin)
        cell.addOutput("Z")
        cell.setParam("INIT", ("1" if level == "VCC" else "0") * 16)
        ctx.createNet(tie_name)
        ctx.disconnectPort(name, port)
        ctx.connectPort(tie_name, tie_name, "Z")
        ctx.connectPort(tie_name, name, port)

    # A LUT driving the D of several flops is paired with the flop the packer meets first, and
    # that order differs between the images too. Every flop after the first by name gets a copy.
    shared = {}
    for name, cell in ctx.cells:
        if not name.startswith("shell.") or cell.type != "LUT4":
            continue
        for item in cell.ports:
            if item.first != "Z" or item.second.net is None:
                continue
            flops = []
            for user in item.second.net.users:
                if user.cell.type == "TRELLIS_FF" and user.port == "DI":
                    flops.append(user.cell.name)
            if len(flops) > 1:
                inputs, params = [], []
                for port in cell.ports:
                    if port.first != "Z" and port.second.net is not None:
                        inputs.append((port.first, port.second.net.name))
                for param in cell.params:
                    params.append((param.first, param.second))
                shared[name] = (sorted(flops), inputs, params)
    copies = 0
    for name, (flops, inputs, params) in shared.items():
        for flop in flops[1:]:
            copy_name = f"{flop}$d_lut"
            copy = ctx.createCell(copy_name, "LUT4")
            for pin in ("A", "B", "C", "D"):
                copy.addInput(pin)
            copy.addOutput("Z")
            for key, value in params:
                copy.setParam(key, value)
            for pin, net in inputs:
                ctx.connectPort(net, copy_name, pin)
            ctx.createNet(copy_name)
            ctx.connectPort(copy_name, copy_name, "Z")
            ctx.disconnectPort(flop, "DI")
            ctx.connectPort(copy_name, flop, "DI")
            copies += 1
    # A distributed RAM read port that drives a flop and other loads is paired with the flop in
    # one image and not in the other, which moves the flop's D from M to DI. Such a flop reads
    # the port through a buffer LUT of its own (INIT 0xAAAA, Z = A).
    buffered = []
    for name, cell in ctx.cells:
        if not name.startswith("shell.") or cell.type != "TRELLIS_FF":
            continue
        for item in cell.ports:
            net = item.second.net
            if item.first != "DI" or net is None or net.driver.cell is None:
                continue
            if net.driver.cell.type != "TRELLIS_DPR16X4":
                continue
            loads = 0
            for user in net.users:
                loads += 1
            if loads > 1:
                buffered.append((name, net.name))
    for flop, net in buffered:
        buffer_name = f"{flop}$d_buf"
        buffer = ctx.createCell(buffer_name, "LUT4")
        for pin in ("A", "B", "C", "D"):
            buffer.addInput(pin)
        buffer.addOutput("Z")
        buffer.setParam("INIT", "1010101010101010")
        ctx.disconnectPort(flop, "DI")
        ctx.connectPort(net, buffer_name, "A")
        ctx.createNet(buffer_name)
        ctx.connectPort(buffer_name, buffer_name, "Z")
        ctx.connectPort(buffer_name, flop, "DI")
    print(f"shell ties: {len(constants)} constants tied, {copies} LUTs copied for flops sharing one, "
          f"{len(buffered)} flops buffered from a RAM read port")


def pin_loads(shell_json):
    """Cell inputs of the separately synthesized shell that a shell input pin drives directly."""
    module = json.load(open(shell_json))["modules"]["gw_shell"]
    pins = set()
    for port in module["ports"].values():
        if port["direction"] == "input":
            pins.update(port["bits"])
    loads = set()
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input" and any(bit in pins for bit in bits):
                loads.add((f"shell.{name}", port))
    return loads


def import_lines():
    return (f"import sys\nsys.path.insert(0, {os.path.dirname(os.path.abspath(__file__))!r})\n"
            "import shell_lock\n")


def write_ties(shell_json, out):
    loads = pin_loads(shell_json)
    if not loads:
        sys.exit(f"shell_lock: no shell pin loads in {shell_json}")
    with open(out, "w") as handle:
        handle.write(f"# Generated by scripts/shell_lock.py from {shell_json}. Do not commit.\n")
        handle.write(import_lines())
        handle.write("PIN_LOADS = {\n")
        for load in sorted(loads):
            handle.write(f"    {load!r},\n")
        handle.write("}\nshell_lock.tie(ctx, PIN_LOADS)\n")
    print(f"shell_lock: {len(loads)} shell pin loads written to {out}")


def write_lock(routed, floorplan, out):
    cells = read_json(routed)
    _, chains = clusters(cells)
    placement = {}
    for name, key in shell_keys(cells, chains).items():
        if cells[name]["bel"] is None:
            sys.exit(f"shell_lock: shell cell {name} is not placed in {routed}")
        placement[key] = cells[name]["bel"]
    if not placement:
        sys.exit(f"shell_lock: no shell cells in {routed}")
    with open(out, "w") as handle:
        handle.write(f"# Generated by scripts/shell_lock.py from {routed}. Do not commit.\n")
        handle.write(open(floorplan).read())
        handle.write("\n" + import_lines())
        handle.write("SHELL_PLACEMENT = {\n")
        for key in sorted(placement):
            handle.write(f"    {key!r}: {placement[key]!r},\n")
        handle.write("}\nshell_lock.lock(ctx, SHELL_PLACEMENT, STRENGTH_LOCKED)\n")
    print(f"shell_lock: {len(placement)} shell cells written to {out}")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "ties":
        write_ties(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == "lock":
        write_lock(*sys.argv[2:])
    else:
        sys.exit("usage: shell_lock.py ties SHELL_JSON OUT_PY\n"
                 "       shell_lock.py lock ROUTED_JSON FLOORPLAN_PY OUT_PY")


if __name__ == "__main__":
    main()
