#!/usr/bin/env python3
# ============================================================================
# netlist_change.py : changed register cones between two syntheses
# ============================================================================

import argparse
import hashlib
import json
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L"}
FLOP_PATTERN = re.compile(r"^(DFF|SDF)")
TIE_PATTERN = re.compile(r"^TIE(HI|LO)")


def strip_escape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.aliases = {}

    def finish(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for cell, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (cell, pin)
                else:
                    self.loads[net].append((cell, pin))

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net


def expand_ports(declaration, width):
    if width is None:
        return [declaration]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{declaration}[{index}]" for index in range(high, low + step, step)]


def read_modules(path, wanted):
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", "", text)
    modules = {}
    for match in re.finditer(r"^module (\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
        name = strip_escape(match.group(1))
        instance = name.split("$", 1)[1].split(".", 1)[1] if "$" in name else name
        if wanted and instance not in wanted:
            continue
        module = Module(name)
        body = match.group(3)
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declared = re.match(r"^(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
            if declared:
                kind, high, low, net = declared.groups()
                width = (int(high), int(low)) if high is not None else None
                if kind == "input":
                    module.inputs += expand_ports(strip_escape(net), width)
                elif kind == "output":
                    module.outputs += expand_ports(strip_escape(net), width)
                continue
            assigned = re.match(r"^assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if assigned:
                module.aliases[strip_escape(assigned.group(1))] = strip_escape(assigned.group(2))
                continue
            cell = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if cell:
                master, cell_name, connections = cell.groups()
                pins = {}
                for pin, net in re.findall(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", connections.strip(), re.S):
                    if net:
                        pins[pin] = strip_escape(net)
                module.cells[strip_escape(cell_name)] = (master, pins)
                continue
            sys.exit(f"netlist_change: unparsed statement in {name}: {statement[:120]}")
        for cell, (master, pins) in module.cells.items():
            for pin in pins:
                pins[pin] = module.resolve(pins[pin])
        module.finish()
        modules[instance] = module
    return modules


def read_instances(path, top):
    # Port bits of every unit instance of the top module, by top-level net
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", "", text)
    match = re.search(r"^module " + re.escape(top) + r"\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        sys.exit(f"netlist_change: top module {top} not found")
    on_net = defaultdict(list)
    for statement in match.group(1).split(";"):
        instance = re.match(r"^\s*\\\S+\$" + re.escape(top) + r"\.(\S+)\s+(\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            continue
        path_name = instance.group(1)
        for pin, value in re.findall(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", instance.group(3).strip(), re.S):
            if value.startswith("{"):
                bits = [strip_escape(bit) for bit in value.strip("{} ").split(" , ")]
                width = len(bits)
                for position, bit in enumerate(bits):
                    on_net[bit].append((path_name, f"{pin}[{width - 1 - position}]"))
            elif value:
                on_net[strip_escape(value)].append((path_name, pin))
    return on_net


# ----------------------------------------------------------------------------
# Cone signatures
# ----------------------------------------------------------------------------

def function_of(master):
    match = re.match(r"^([A-Z0-9]+?)x(p?\d)", master)
    return match.group(1) if match else master


def register_name(cell):
    return cell.split("$", 1)[0]


class Signatures:
    def __init__(self, module):
        self.module = module
        self.cache = {}

    def net(self, net):
        net = self.module.resolve(net)
        if net in self.cache:
            return self.cache[net]
        constant = re.match(r"^1'(?:b|h)([01])$", net)
        if constant:
            return "C" + constant.group(1)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.cache:
                stack.pop()
                continue
            driver = self.module.driver.get(current)
            if driver is None:
                self.cache[current] = "IN:" + current
                stack.pop()
                continue
            cell, pin = driver
            master, pins = self.module.cells[cell]
            if FLOP_PATTERN.match(master):
                self.cache[current] = f"FF:{register_name(cell)}:{pin}"
                stack.pop()
                continue
            if TIE_PATTERN.match(master):
                self.cache[current] = "C1" if master.startswith("TIEHI") else "C0"
                stack.pop()
                continue
            inputs = sorted((p, self.module.resolve(n)) for p, n in pins.items() if p not in OUTPUT_PINS)
            missing = [n for _, n in inputs if n not in self.cache and not re.match(r"^1'", n)]
            if missing:
                stack.extend(missing)
                continue
            function = function_of(master)
            parts = [self.net(n) for _, n in inputs]
            if function in ("BUF", "HB1", "HB2", "HB3", "HB4") and len(parts) == 1:
                self.cache[current] = parts[0]
            else:
                text = function + "(" + ",".join(f"{p}={s}" for (p, _), s in zip(inputs, parts)) + ")"
                self.cache[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.cache[net]

    def endpoints(self):
        points = {}
        for cell, (master, pins) in self.module.cells.items():
            if FLOP_PATTERN.match(master):
                for pin, net in pins.items():
                    if pin not in OUTPUT_PINS:
                        points[f"{register_name(cell)}/{pin}"] = self.net(net)
        for port in self.module.outputs:
            points["port:" + port] = self.net(port)
        return points


# ----------------------------------------------------------------------------
# Functional comparison
# ----------------------------------------------------------------------------

def port_name(text):
    return "p_" + re.sub(r"[^A-Za-z0-9_]", "_", text)


def verilog_net(net, prefix=""):
    return net if re.match(r"^1'", net) else "\\" + prefix + net + " "


def write_comb(module, path, name, leaves, endpoints):
    # The module with every flop cut: its outputs become inputs named after
    # the register, and its inputs outputs, so that each endpoint is a
    # combinational function of named leaves.
    lines = [f"module {name} ("]
    ports = [f"  input {port_name(leaf)}" for leaf in leaves]
    ports += [f"  output {port_name(point)}" for point in endpoints]
    lines.append(",\n".join(ports))
    lines.append(");")
    nets = set()
    for cell, (master, pins) in module.cells.items():
        nets.update(pins.values())
    nets.update(module.inputs)
    nets.update(module.outputs)
    for net in sorted(nets):
        if not re.match(r"^1'", net):
            lines.append(f"  wire {verilog_net(net, name + '_')};")
    for port in module.inputs:
        lines.append(f"  assign {verilog_net(port, name + '_')} = {port_name('in:' + port)};")
    for cell, (master, pins) in sorted(module.cells.items()):
        if FLOP_PATTERN.match(master):
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    lines.append(f"  assign {verilog_net(net, name + '_')} = {port_name('ff:' + register_name(cell) + ':' + pin)};")
            continue
        connections = ", ".join(f".{pin}({verilog_net(net, name + '_')})" for pin, net in sorted(pins.items()))
        lines.append(f"  {master} {verilog_net(cell, name + '_')} ({connections});")
    points = module_endpoints(module)
    for point in endpoints:
        net = points[point]
        lines.append(f"  assign {port_name(point)} = {verilog_net(net, name + '_')};")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def module_endpoints(module):
    points = {}
    for cell, (master, pins) in module.cells.items():
        if FLOP_PATTERN.match(master):
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS:
                    points[f"{register_name(cell)}/{pin}"] = net
    for port in module.outputs:
        points["port:" + port] = module.resolve(port)
    return points


def module_leaves(module):
    leaves = ["in:" + port for port in module.inputs]
    for cell, (master, pins) in module.cells.items():
        if FLOP_PATTERN.match(master):
            leaves += ["ff:" + register_name(cell) + ":" + pin for pin in pins if pin in OUTPUT_PINS]
    return leaves


def functional_changes(instance, old, new, liberty, work):
    import os
    import subprocess
    os.makedirs(work, exist_ok=True)
    old_points = module_endpoints(old)
    new_points = module_endpoints(new)
    common = sorted(set(old_points) & set(new_points))
    leaves = sorted(set(module_leaves(old)) | set(module_leaves(new)))
    tag = re.sub(r"[^A-Za-z0-9_]", "_", instance)
    write_comb(old, f"{work}/{tag}_old.v", "gold", leaves, common)
    write_comb(new, f"{work}/{tag}_new.v", "gate", leaves, common)
    script = [f"read_liberty -ignore_miss_func {lib}" for lib in liberty]
    script += [f"read_verilog {work}/{tag}_old.v {work}/{tag}_new.v",
               "hierarchy -check", "flatten", "opt_clean",
               "equiv_make gold gate equiv", "equiv_simple", "equiv_status"]
    with open(f"{work}/{tag}_equiv.ys", "w") as out:
        out.write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", f"{work}/{tag}_equiv.log", "-s", f"{work}/{tag}_equiv.ys"],
                            capture_output=True, text=True)
    log = open(f"{work}/{tag}_equiv.log").read()
    if "Found" not in log or "$equiv cells" not in log:
        sys.exit(f"netlist_change: {instance}: the equivalence run gave no status, see {work}/{tag}_equiv.log")
    unproven = set(re.findall(r"Unproven \$equiv \S+: \\?(\S+)_gold \\?\S+_gate", log))
    by_port = {port_name(point): point for point in common}
    changed = sorted(by_port[name] for name in unproven if name in by_port)
    if len(changed) != len(unproven):
        sys.exit(f"netlist_change: {instance}: unmatched unproven signals {sorted(unproven)[:5]}")
    changed += sorted(set(new_points) - set(old_points))
    print(f"netlist_change: {instance}: {len(common)} endpoints compared, {len(unproven)} differ in function, "
          f"{len(set(new_points) - set(old_points))} new")
    return changed


# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------

def flop_cells(module):
    return {register_name(cell): cell for cell, (master, _) in module.cells.items() if FLOP_PATTERN.match(master)}


def layout_name(prefix, name):
    # The layout escapes the brackets of a flat name's last part.
    return prefix + name.replace("[", "\\[").replace("]", "\\]")


def layout_cells(def_path):
    names = set()
    inside = False
    with open(def_path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                names.add(line.split()[1])
    return names


def buffered_loads(module, prefix, net, placed):
    # The flow removes synthesis buffers at the floorplan, so the loads of a
    # removed buffer read its input directly.
    loads = []
    pending = list(module.loads.get(net, []))
    while pending:
        cell, pin = pending.pop(0)
        master, pins = module.cells[cell]
        if layout_name(prefix, cell) in placed:
            loads.append((cell, pin))
        elif function_of(master) in ("BUF", "HB1", "HB2", "HB3", "HB4"):
            pending += module.loads.get(pins["Y"], [])
        else:
            sys.exit(f"netlist_change: {prefix}{cell} reads {net} but is not in the layout")
    return loads


def external_loads(instance, port, on_net, siblings, placed):
    nets = [net for net, bits in on_net.items() if (instance, port) in bits]
    if len(nets) != 1:
        sys.exit(f"netlist_change: output {instance}.{port} is on {len(nets)} top-level nets")
    loads = []
    for other, other_port in on_net[nets[0]]:
        if other == instance:
            continue
        module = siblings[other]
        prefix = other + "/"
        for cell, pin in buffered_loads(module, prefix, module.resolve(other_port), placed):
            loads.append({"inst": layout_name(prefix, cell), "pin": pin})
    if not loads:
        sys.exit(f"netlist_change: output {instance}.{port} has no load in another unit")
    return loads


def change_of(instance, old, new, liberty, work, placed, on_net, siblings):
    prefix = instance + "/"
    old_signatures = Signatures(old)
    new_signatures = Signatures(new)
    old_points = old_signatures.endpoints()
    new_points = new_signatures.endpoints()
    changed = functional_changes(instance, old, new, liberty, work)
    removed = sorted(point for point in old_points if point not in new_points)
    if removed:
        sys.exit(f"netlist_change: {instance}: endpoints removed, which this script does not handle: {removed[:10]}")

    # Old nets by signature, for reuse. Only nets that the old netlist names
    # (internal wires) or that a flop drives can be found in the layout.
    old_by_signature = {}
    for net in list(old.driver) + old.inputs:
        driver = old.driver.get(net)
        if driver is not None and layout_name(prefix, driver[0]) not in placed:
            continue
        signature = old_signatures.net(net)
        old_by_signature.setdefault(signature, net)

    old_flops = flop_cells(old)
    new_flops = flop_cells(new)

    def old_reference(net):
        # A layout net that carries the old netlist's net
        driver = old.driver.get(net)
        if driver is not None:
            cell, pin = driver
            return {"kind": "pin", "inst": layout_name(prefix, cell), "pin": pin}
        loads = buffered_loads(old, prefix, net, placed)[:8]
        if not loads:
            sys.exit(f"netlist_change: {instance}: no cell of the layout reads input {net}")
        candidates = [{"kind": "pin", "inst": layout_name(prefix, cell), "pin": pin} for cell, pin in loads[:8]]
        return {"kind": "any", "candidates": candidates, "port": net}

    cells = []
    nets = {}

    def reference(net):
        net = new.resolve(net)
        if net in nets:
            return nets[net]
        signature = new_signatures.net(net)
        driver = new.driver.get(net)
        if signature in ("C0", "C1"):
            result = {"kind": "constant", "value": int(signature[1])}
        elif driver is not None and FLOP_PATTERN.match(new.cells[driver[0]][0]):
            name = register_name(driver[0])
            if name in old_flops:
                result = {"kind": "pin", "inst": layout_name(prefix, old_flops[name]), "pin": driver[1]}
            else:
                result = {"kind": "new", "name": layout_name(prefix, "eco_" + net)}
        elif signature in old_by_signature:
            result = old_reference(old_by_signature[signature])
        elif driver is None:
            sys.exit(f"netlist_change: {instance}: input {net} has no partner in the old netlist")
        else:
            result = {"kind": "new", "name": layout_name(prefix, "eco_" + net)}
        nets[net] = result
        if result["kind"] == "new" and driver is not None and not FLOP_PATTERN.match(new.cells[driver[0]][0]):
            cell, pin = driver
            master, pins = new.cells[cell]
            entry = {"name": layout_name(prefix, "eco_" + cell), "master": master, "pins": {}}
            cells.append(entry)
            entry["pins"][pin] = result
            for input_pin, input_net in sorted(pins.items()):
                if input_pin not in OUTPUT_PINS:
                    entry["pins"][input_pin] = reference(input_net)
        return result

    flops = []
    ports = []
    for point in changed:
        if point.startswith("port:"):
            port = point[5:]
            ports.append({"port": port, "new": reference(port),
                          "loads": external_loads(instance, port, on_net, siblings, placed)})
            continue
        name, pin = point.rsplit("/", 1)
        cell = new_flops[name]
        entry = {"register": name, "pin": pin, "net": reference(new.cells[cell][1][pin])}
        if name in old_flops:
            entry["inst"] = layout_name(prefix, old_flops[name])
        else:
            entry["inst"] = layout_name(prefix, cell)
            entry["new"] = True
            entry["qn"] = reference(new.cells[cell][1]["QN"])
            entry["reference"] = layout_name(prefix, reference_flop(name, old_flops))
        flops.append(entry)

    return {"instance": instance, "changed_endpoints": changed, "cells": cells,
            "flops": flops, "ports": ports}


def reference_flop(name, old_flops):
    # The existing register of the same vector whose index is the new bit's
    # index modulo the old width, so that new bits spread over the old ones'
    # chains and clock leaves
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    if not match:
        sys.exit(f"netlist_change: new register {name} is not a vector bit")
    stem, index = match.group(1), int(match.group(2))
    old_bits = sorted(int(m.group(1)) for other in old_flops
                      for m in [re.match(re.escape(stem) + r"\[(\d+)\]$", other)] if m)
    if not old_bits:
        sys.exit(f"netlist_change: new register {name} has no old register of the same vector")
    return old_flops[f"{stem}[{old_bits[index % len(old_bits)]}]"]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="changed register cones between two syntheses")
    parser.add_argument("--old", required=True, help="netlist of the frozen synthesis")
    parser.add_argument("--new", required=True, help="netlist of the patched synthesis")
    parser.add_argument("--instance", action="append", required=True,
                        help="module instance whose RTL changed (u_register_file)")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell libraries for the cell functions")
    parser.add_argument("--top", default="dpin_adapter", help="top module of both netlists")
    parser.add_argument("--layout", required=True, help="DEF of the routed block")
    parser.add_argument("--work", required=True, help="folder for the equivalence runs")
    parser.add_argument("--out", required=True, help="change file (JSON)")
    args = parser.parse_args()

    placed = layout_cells(args.layout)
    on_net = read_instances(args.old, args.top)
    neighbours = {other for bits in on_net.values() if any(name in args.instance for name, _ in bits)
                  for other, _ in bits}
    old_modules = read_modules(args.old, set(args.instance) | neighbours)
    new_modules = read_modules(args.new, set(args.instance))
    changes = []
    for instance in args.instance:
        if instance not in old_modules or instance not in new_modules:
            sys.exit(f"netlist_change: module instance {instance} missing from a netlist")
        change = change_of(instance, old_modules[instance], new_modules[instance], args.liberty, args.work, placed,
                           on_net, old_modules)
        changes.append(change)
        new_flops = sum(1 for flop in change["flops"] if flop.get("new"))
        print(f"netlist_change: {instance}: {len(change['changed_endpoints'])} changed endpoints, "
              f"{len(change['cells'])} new cells, {len(change['flops'])} register inputs "
              f"({new_flops} new registers), {len(change['ports'])} outputs")
    with open(args.out, "w") as out:
        json.dump(changes, out, indent=1)


if __name__ == "__main__":
    main()
