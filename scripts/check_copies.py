#!/usr/bin/env python3
"""Check that every pipeline owns its configuration copies and only it reads them."""
import argparse
import json
import re
import sys

PIPELINES = 4

# copy register in gw_pipeline and the core input it copies
COPIES = {
    "encap_own_mac": "cfg_port_mac",
    "decap_own_mac": "cfg_port_mac",
    "port_mac": "cfg_port_mac",
    "fwd_enable": "cfg_fwd_enable",
    "groups": "cfg_groups",
    "tunnel_src": "cfg_tunnel_src",
    "tunnel_ttl": "cfg_tunnel_ttl",
    "local_ip": "cfg_local_ip",
    "punt_enable": "cfg_punt_enable",
    "punt_rate": "cfg_punt_rate",
    "punt_burst": "cfg_punt_burst",
    "core_mtu": "cfg_core_mtu",
}

# cells that pass a value on in the same cycle, everything else ends a path
COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21", "TRELLIS_COMB"}

PIPE_NAME = re.compile(r"^core\.pipe\[(\d+)\]\.")


class Problem(Exception):
    pass


def load(path):
    try:
        with open(path) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        raise Problem(f"cannot read {path}: {error}")
    modules = data.get("modules", {})
    if "gw_top" in modules:
        return modules["gw_top"]
    if len(modules) == 1:
        return next(iter(modules.values()))
    raise Problem(f"{path}: no gw_top module")


class Netlist:
    def __init__(self, module, label):
        self.label = label
        self.cells = module["cells"]
        self.names = {}
        self.named = {name: net["bits"] for name, net in module["netnames"].items()}
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.names.setdefault(bit, []).append(name)
        self.drivers = {}
        self.sinks = {}
        for cell_name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                direction = self.direction(cell_name, cell, port)
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.drivers[bit] = (cell_name, port)
                    else:
                        self.sinks.setdefault(bit, []).append(cell_name)
        self.ports = set()
        for port in module.get("ports", {}).values():
            if port["direction"] != "input":
                self.ports.update(bit for bit in port["bits"] if isinstance(bit, int))

    def direction(self, cell_name, cell, port):
        directions = cell.get("port_directions")
        if directions and port in directions:
            return directions[port]
        raise Problem(f"{self.label}: no direction for port {port} of {cell_name} ({cell['type']})")

    def outputs(self, cell_name):
        cell = self.cells[cell_name]
        return [bit for port, bits in cell["connections"].items()
                if self.direction(cell_name, cell, port) == "output"
                for bit in bits if isinstance(bit, int)]


def pipelines_of_names(names):
    return {int(match.group(1)) for match in map(PIPE_NAME.match, names) if match}


def endpoint_owner(netlist, cell_name):
    """Pipelines of a path end, from the names of its output nets, else its own name."""
    found = set()
    for bit in netlist.outputs(cell_name):
        found |= pipelines_of_names(netlist.names.get(bit, []))
    if not found:
        found = pipelines_of_names([cell_name])
    if not found:
        found = {"shell" if cell_name.startswith("shell.") else "outside"}
    return frozenset(found)


def cone_owners(netlist, start_bits, owners, memo):
    """Owners of every path end reached from start_bits through combinational cells."""
    result = set()
    seen = set()
    stack = list(start_bits)
    while stack:
        bit = stack.pop()
        if bit in netlist.ports:
            result.add("port")
        for sink in netlist.sinks.get(bit, []):
            if sink in seen:
                continue
            seen.add(sink)
            if netlist.cells[sink]["type"] in COMBINATIONAL:
                if sink in memo:
                    result |= memo[sink]
                else:
                    stack.extend(netlist.outputs(sink))
            else:
                result |= owners(sink)
    return result


def check_synth(netlist):
    """Find each pipeline's copy flops and check that none is shared or reads the wrong input."""
    problems = []
    claims = {}
    flops = {}
    for pipeline in range(PIPELINES):
        prefix = f"core.pipe[{pipeline}].pipeline."
        for name, source in COPIES.items():
            net = netlist.named.get(prefix + name)
            inputs = netlist.named.get(prefix + source)
            if net is None:
                problems.append(("no copy", f"pipeline {pipeline} has no copy of {name}"))
                continue
            if inputs is None or len(inputs) < len(net):
                problems.append(("no input", f"pipeline {pipeline}: input {source} of {name} not found"))
                continue
            for index, bit in enumerate(net):
                driver = netlist.drivers.get(bit) if isinstance(bit, int) else None
                if driver is None or netlist.cells[driver[0]]["type"] != "TRELLIS_FF" or driver[1] != "Q":
                    problems.append(("not a flop", f"pipeline {pipeline}: {name}[{index}] is not driven by a flop"))
                    continue
                cell_name = driver[0]
                claims.setdefault(cell_name, set()).add(pipeline)
                flops.setdefault(pipeline, {})[cell_name] = name
                connections = netlist.cells[cell_name]["connections"]
                data = connections.get("DI", []) + connections.get("M", [])
                if not any(bit in inputs for bit in data if isinstance(bit, int)):
                    problems.append(("wrong input", f"pipeline {pipeline}: {cell_name} does not load from {source}"))
    for cell_name, pipelines in sorted(claims.items()):
        if len(pipelines) > 1:
            problems.append(("shared copy",
                             f"{cell_name} is the copy of pipelines {sorted(pipelines)}, merged by synthesis"))
        if cell_name.startswith("shell.") or any(name.startswith("shell.")
                                                 for bit in netlist.outputs(cell_name)
                                                 for name in netlist.names.get(bit, [])):
            problems.append(("shell", f"{cell_name} is merged with a shell register"))

    # nothing but the copy flops reads a configuration input inside the core
    copy_flops = set(claims)
    for source in sorted(set(COPIES.values())):
        for bit in netlist.named.get("core." + source) or []:
            for sink in netlist.sinks.get(bit, []) if isinstance(bit, int) else []:
                if sink not in copy_flops and not sink.startswith("shell."):
                    problems.append(("direct read", f"{sink} reads core input {source} without a copy"))
    return flops, problems


def check_readers(netlist, flops, owners):
    """Every path from a pipeline's copy must end in that pipeline."""
    problems = []
    memo = {}
    summary = []
    for pipeline in range(PIPELINES):
        sinks = set()
        for cell_name, name in sorted(flops.get(pipeline, {}).items()):
            if cell_name not in netlist.cells:
                problems.append(("missing flop",
                                 f"pipeline {pipeline}: copy flop {cell_name} missing in {netlist.label}"))
                continue
            for bit in netlist.outputs(cell_name):
                if bit in netlist.ports:
                    problems.append(("port", f"pipeline {pipeline}: {cell_name} drives a top-level port"))
                for sink in netlist.sinks.get(bit, []):
                    sinks.add(sink)
                    if netlist.cells[sink]["type"] in COMBINATIONAL:
                        found = cone_owners(netlist, netlist.outputs(sink), owners, memo)
                        memo[sink] = frozenset(found)
                    else:
                        found = set(owners(sink))
                    if not found:
                        problems.append(("dead end", f"pipeline {pipeline}: {name} sink {sink} reaches no register"))
                    foreign = sorted(str(owner) for owner in found if owner != pipeline)
                    if foreign:
                        problems.append(("foreign reader",
                                         f"pipeline {pipeline}: {name} copy {cell_name} is read by {sink}, "
                                         f"which ends in {', '.join(foreign)}"))
        summary.append(f"pipeline {pipeline}: {len(flops.get(pipeline, {}))} copy flops, {len(sinks)} sinks checked")
    return summary, problems


def run(synth_path, routed_path=None, synth_module=None, routed_module=None):
    module = synth_module if synth_module is not None else load(synth_path)
    synth = Netlist(module, synth_path)
    flops, problems = check_synth(synth)

    owner_memo = {}

    def synth_owner(cell_name):
        if cell_name not in owner_memo:
            owner_memo[cell_name] = endpoint_owner(synth, cell_name)
        return owner_memo[cell_name]

    summary, found = check_readers(synth, flops, synth_owner)
    problems += found
    lines = [f"synthesized {line}" for line in summary]

    if routed_path:
        if routed_module is None:
            routed_module = load(routed_path)
        routed = Netlist(routed_module, routed_path)

        def routed_owner(cell_name):
            if cell_name in synth.cells:
                return synth_owner(cell_name)
            if routed.cells[cell_name]["type"] == "TRELLIS_RAMW":
                return endpoint_owner(routed, cell_name)
            raise Problem(f"{routed_path}: path end {cell_name} is not in the synthesized netlist")

        summary, found = check_readers(routed, flops, routed_owner)
        problems += found
        lines += [f"routed {line}" for line in summary]
    return lines, problems


def report(lines, problems, label):
    for line in lines:
        print(f"check_copies: {line}")
    kinds = {}
    for kind, text in problems:
        kinds.setdefault(kind, []).append(text)
    for kind, texts in kinds.items():
        print(f"check_copies: FAIL {len(texts)} x {kind}")
        for text in texts[:5]:
            print(f"check_copies:     {text}")
    print(f"check_copies: {'FAIL' if problems else 'PASS'} {label}")
    return not problems


def pairs_of(module, name, merged, kept):
    """Copy flops of one register in two pipelines, bit by bit."""
    netlist = Netlist(module, "selftest")
    flops, _ = check_synth(netlist)
    result = []
    nets = [netlist.named.get(f"core.pipe[{pipeline}].pipeline.{name}") for pipeline in (merged, kept)]
    for gone_bit, kept_bit in zip(*nets):
        result.append((netlist.drivers[gone_bit][0], netlist.drivers[kept_bit][0]))
    if not result or not all(cell in flops[merged] for cell, _ in result):
        raise Problem(f"selftest: no copy flops of {name} in pipeline {merged}")
    return result


def merge(module, pairs):
    """Do what opt_merge did in release 1.0: one flop feeds the sinks of both copies."""
    cells = module["cells"]
    rewire = {}
    for gone, kept in pairs:
        rewire[cells[gone]["connections"]["Q"][0]] = cells[kept]["connections"]["Q"][0]
        del cells[gone]
    for cell in cells.values():
        for port, bits in cell["connections"].items():
            cell["connections"][port] = [rewire.get(bit, bit) if isinstance(bit, int) else bit for bit in bits]
    for net in module["netnames"].values():
        net["bits"] = [rewire.get(bit, bit) if isinstance(bit, int) else bit for bit in net["bits"]]


def selftest(synth_path, routed_path):
    """Each planted fault must fail with its own message."""
    failures = []

    def expect(label, lines, problems, text):
        hits = [problem for kind, problem in problems if text in problem]
        verdict = "caught" if hits else "MISSED"
        print(f"check_copies: selftest {label}: {verdict}, {len(problems)} problems"
              + (f", e.g. {hits[0]}" if hits else ""))
        if not hits:
            failures.append(label)

    base = load(synth_path)
    lines, problems = run(synth_path, synth_module=base)
    if problems:
        print(f"check_copies: selftest needs a clean netlist, {synth_path} has {len(problems)} problems")
        return False
    pairs = pairs_of(base, "port_mac", 1, 0)

    module = load(synth_path)
    merge(module, pairs)
    expect("port_mac of pipeline 1 merged into pipeline 0", *run(synth_path, synth_module=module),
           "which ends in 1")
    expect("merge seen as a shared flop", *run(synth_path, synth_module=module), "merged by synthesis")

    module = load(synth_path)
    del module["netnames"]["core.pipe[2].pipeline.tunnel_ttl"]
    expect("tunnel_ttl copy of pipeline 2 missing", *run(synth_path, synth_module=module), "has no copy")

    module = load(synth_path)
    source = module["netnames"]["core.cfg_fwd_enable"]["bits"][0]
    copy_bit = module["netnames"]["core.pipe[3].pipeline.fwd_enable"]["bits"][0]
    reader = next(cell for cell in module["cells"].values()
                  if (cell["type"] in COMBINATIONAL or cell["type"] == "TRELLIS_FF")
                  and copy_bit in sum(cell["connections"].values(), []))
    for port, bits in reader["connections"].items():
        reader["connections"][port] = [source if bit == copy_bit else bit for bit in bits]
    expect("pipeline 3 reads cfg_fwd_enable directly", *run(synth_path, synth_module=module),
           "without a copy")

    try:
        run(synth_path + ".absent")
        failures.append("missing file")
        print("check_copies: selftest missing file: MISSED")
    except Problem as error:
        print(f"check_copies: selftest missing file: caught, {error}")

    if routed_path:
        routed = load(routed_path)
        lines, problems = run(synth_path, routed_path, synth_module=base, routed_module=routed)
        if problems:
            print(f"check_copies: selftest needs a clean netlist, {routed_path} has {len(problems)} problems")
            return False
        merge(routed, pairs)
        expect("routed port_mac of pipeline 1 merged into pipeline 0",
               *run(synth_path, routed_path, routed_module=routed), "ends in 1")

    print(f"check_copies: selftest {'FAIL ' + ', '.join(failures) if failures else 'PASS'}")
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("synth", nargs="+", help="synthesized netlist JSON of each image")
    parser.add_argument("--routed", help="routed netlist JSON written by nextpnr, with one synthesized netlist")
    parser.add_argument("--selftest", action="store_true", help="plant faults in the netlists, each must fail")
    args = parser.parse_args()
    if args.routed and len(args.synth) != 1:
        parser.error("--routed goes with exactly one synthesized netlist")
    passed = True
    try:
        if args.selftest:
            passed = all([selftest(path, args.routed) for path in args.synth])
        else:
            for path in args.synth:
                label = path + (f" and {args.routed}" if args.routed else "")
                passed &= report(*run(path, args.routed), label)
    except (Problem, KeyError, StopIteration, RecursionError) as error:
        print(f"check_copies: FAIL {error.__class__.__name__} {error}")
        passed = False
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
