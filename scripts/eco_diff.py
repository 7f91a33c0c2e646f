#!/usr/bin/env python3
# ============================================================================
# eco_diff.py
# Logic change between two syntheses, mapped onto a layout
# ============================================================================

import argparse
import json
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_faults as nl  # noqa: E402

FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
YOSYS_NAME = re.compile(r"(^|[./])(_\d+_|\$[^/]*)$")
BLOCK_BITS = 512
BIASES = (0.5, 0.1, 0.9, 0.02, 0.98, 0.3, 0.7, 0.05, 0.95, 0.5)
PATTERN_BITS = BLOCK_BITS * len(BIASES)


def base_name(name):
    return FLOP_SUFFIX.sub("", name.replace("\\", ""))


class Netlist:
    """Flat netlist with cell models, drivers and loads."""

    def __init__(self, path, top, models, libs, macros):
        modules, _ = nl.parse_netlists([path])
        self.path = path
        self.instances, self.ports = nl.flatten(modules, top)
        self.by_name = {}
        self.by_base = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.black_outputs = {}
        for inst in self.instances:
            inst.name = inst.name.replace("\\", "")
            inst.model = model_of(inst.cell, models, libs)
            if inst.model is None:
                self.black_outputs[inst.name] = expand_black_box(inst, macros, path)
            self.by_name[inst.name] = inst
            self.by_base.setdefault(base_name(inst.name), inst)
            for pin, bits in inst.conns.items():
                if bits is None:
                    continue
                net = bits[0]
                if self.is_output(inst, pin):
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        self.port_net = {}
        for net, bit, direction in self.ports:
            self.port_net[bit] = net
            if direction == "input":
                self.driver[net] = ("port", bit)

    def is_output(self, inst, pin):
        if inst.model is None:
            return pin in self.black_outputs[inst.name]
        return pin in inst.model.outputs

    def is_comb(self, inst):
        return inst.model is not None and inst.model.kind == "comb" and inst.model.inputs


def model_of(cell, models, libs):
    if cell in models:
        return models[cell]
    lib = libs.get(cell)
    models[cell] = None if lib is None else nl.model_cell(lib)
    return models[cell]


def expand_black_box(inst, macros, path):
    """Bit pins and outputs of a cell with no Liberty model, from its LEF."""
    macro = macros.get(inst.cell)
    if macro is None:
        raise nl.Failure(f"{path}: cell {inst.cell} of {inst.name} has no Liberty or LEF view")
    ports = nl.lef_port_bits(macro)
    conns = {}
    outputs = set()
    for pin, bits in inst.conns.items():
        if pin not in ports:
            raise nl.Failure(f"{path}: {inst.name} connects {pin}, which {inst.cell} lacks")
        if bits is None:
            continue
        if len(bits) != len(ports[pin]):
            raise nl.Failure(f"{path}: {inst.name} pin {pin} has {len(bits)} bits, "
                             f"the LEF {len(ports[pin])}")
        for bit, (name, direction) in zip(bits, ports[pin]):
            conns[name] = [bit]
            if direction == "OUTPUT":
                outputs.add(name)
    inst.conns = conns
    return outputs


# ============================================================================
# Random simulation of the comb logic from shared start points
# ============================================================================
class Simulator:
    def __init__(self, netlist, leaf_values):
        self.netlist = netlist
        self.leaf_values = leaf_values
        self.values = {"#0": 0, "#1": (1 << PATTERN_BITS) - 1}
        self.mask = (1 << PATTERN_BITS) - 1

    def leaf_key(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("undriven", net)
        inst, pin = driver
        if inst == "port":
            return ("port", pin)
        if self.netlist.is_comb(inst):
            return None
        if inst.model is not None and inst.model.kind == "comb":
            return ("const", inst.cell, pin)
        return ("state", base_name(inst.name), pin)

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            key = self.leaf_key(top)
            if key is not None:
                if key[0] == "const":
                    tree = self.netlist.driver[top][0].model.funcs[key[2]]
                    self.values[top] = self.mask if nl.expr_eval(tree, {}) else 0
                else:
                    if key not in self.leaf_values:
                        self.leaf_values[key] = biased_word()
                    self.values[top] = self.leaf_values[key]
                stack.pop()
                continue
            inst, pin = self.netlist.driver[top]
            inputs = {}
            missing = []
            for name in inst.model.inputs:
                bits = inst.conns.get(name)
                source = "#0" if bits is None else bits[0]
                if source in self.values:
                    inputs[name] = self.values[source]
                else:
                    missing.append(source)
            if missing:
                stack.extend(missing)
                continue
            self.values[top] = evaluate(inst.model.funcs[pin], inputs, self.mask)
            stack.pop()
        return self.values[net]


def biased_word():
    """Random patterns in blocks of set-bit probabilities, so that wide AND
    and OR terms, which uniform patterns almost never toggle, are told apart."""
    word = 0
    for index, bias in enumerate(BIASES):
        block = 0
        for bit in range(BLOCK_BITS):
            if random.random() < bias:
                block |= 1 << bit
        word |= block << (index * BLOCK_BITS)
    return word


def evaluate(tree, inputs, mask):
    kind = tree[0]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "var":
        return inputs[tree[1]]
    if kind == "not":
        return mask ^ evaluate(tree[1], inputs, mask)
    a = evaluate(tree[1], inputs, mask)
    b = evaluate(tree[2], inputs, mask)
    return {"and": a & b, "or": a | b, "xor": a ^ b}[kind]


def sinks(netlist):
    """Data inputs of state cells and macros, and output ports, by name."""
    found = {}
    for inst in netlist.instances:
        if netlist.is_comb(inst):
            continue
        if inst.model is not None and inst.model.kind == "comb":
            continue
        for pin, bits in inst.conns.items():
            if bits is None or netlist.is_output(inst, pin):
                continue
            if inst.model is not None and pin in (inst.model.clock, inst.model.gclk):
                continue
            if inst.model is not None and inst.model.kind == "flop" and pin in ("SE", "SI"):
                continue
            found[(base_name(inst.name), pin)] = bits[0]
    for bit, net in netlist.port_net.items():
        if netlist.driver.get(net) != ("port", bit):
            found[("port", bit)] = net
    return found


# ============================================================================
# Cones
# ============================================================================
def is_buffer(inst):
    model = inst.model
    return (model is not None and model.kind == "comb" and len(model.inputs) == 1
            and len(model.outputs) == 1 and model.funcs[model.outputs[0]] == ("var", model.inputs[0]))


def cone(netlist, nets, stop, frontier=None, skip_buffers=False):
    """Comb cells in the fan-in of nets, up to cells for which stop is true
    and nets for which frontier is true."""
    cells = {}
    pending = list(nets)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if frontier is not None and net not in nets and frontier(net):
            continue
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        inst = driver[0]
        if not netlist.is_comb(inst) or stop(inst):
            continue
        if skip_buffers and is_buffer(inst):
            pending.append(inst.conns[inst.model.inputs[0]][0])
            continue
        cells[inst.name] = inst
        for name in inst.model.inputs:
            bits = inst.conns.get(name)
            if bits is not None:
                pending.append(bits[0])
    return cells


def exclusive(netlist, cells, sink_pins):
    """Cells of a cone whose every load lies in the cone or on a sink pin."""
    kept = dict(cells)
    changed = True
    while changed:
        changed = False
        for name, inst in list(kept.items()):
            for pin in inst.model.outputs:
                bits = inst.conns.get(pin)
                if bits is None:
                    continue
                for load, load_pin in netlist.loads.get(bits[0], []):
                    if load.name in kept or (load.name, load_pin) in sink_pins:
                        continue
                    del kept[name]
                    changed = True
                    break
                if name not in kept:
                    break
    return kept


class Depth:
    """Comb cells between a net and the state points behind it, at most."""

    def __init__(self, netlist, count_buffers):
        self.netlist = netlist
        self.count_buffers = count_buffers
        self.depth = {}

    def of(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.depth:
                stack.pop()
                continue
            driver = self.netlist.driver.get(top)
            if driver is None or driver[0] == "port" or not self.netlist.is_comb(driver[0]):
                self.depth[top] = 0
                stack.pop()
                continue
            inst = driver[0]
            inputs = [inst.conns[pin][0] for pin in inst.model.inputs if inst.conns.get(pin)]
            missing = [item for item in inputs if item not in self.depth]
            if missing:
                stack.extend(missing)
                continue
            step = 0 if (is_buffer(inst) and not self.count_buffers) else 1
            self.depth[top] = step + max((self.depth[item] for item in inputs), default=0)
            stack.pop()
        return self.depth[net]


def buffer_source(netlist, net):
    """The net behind a chain of buffers, and the chain's length."""
    depth = 0
    while True:
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            return net, depth
        inst, pin = driver
        model = inst.model
        if model is None or model.kind != "comb" or len(model.inputs) != 1:
            return net, depth
        if model.funcs[pin] != ("var", model.inputs[0]):
            return net, depth
        net = inst.conns[model.inputs[0]][0]
        depth += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="synthesized netlist of the release")
    parser.add_argument("--after", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the release's routed database")
    parser.add_argument("--top", default="atc_top")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--no-reuse", action="store_true",
                        help="read no comb logic of the layout, only its state points")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tcl", required=True, help="the same change as Tcl lists for the layout")
    args = parser.parse_args()
    random.seed(args.seed)

    try:
        libs = nl.parse_liberty(nl.typical_libs())
        macros = nl.parse_lef_macros(args.lef)
        models = {}
        before = Netlist(args.before, args.top, models, libs, macros)
        after = Netlist(args.after, args.top, models, libs, macros)
        layout = Netlist(args.layout, args.top, models, libs, macros)
    except nl.Failure as error:
        sys.exit(f"eco_diff: {error}")

    # Changed sinks, by random patterns on the shared start points
    leaf_values = {}
    sim_before = Simulator(before, leaf_values)
    sim_after = Simulator(after, leaf_values)
    sinks_before = sinks(before)
    sinks_after = sinks(after)
    if set(sinks_before) != set(sinks_after):
        only = sorted(set(sinks_before) ^ set(sinks_after))[:10]
        sys.exit(f"eco_diff: the syntheses differ in their state cells or ports: {only}")
    changed = sorted(key for key in sinks_after
                     if sim_before.value(sinks_before[key]) != sim_after.value(sinks_after[key]))
    if not changed:
        sys.exit("eco_diff: no sink differs between the syntheses")
    print(f"eco_diff: {len(changed)} changed sinks: " + ", ".join(f"{n}/{p}" for n, p in changed))

    # Layout sinks
    layout_sinks = sinks(layout)
    sink_pins = set()
    for key in changed:
        if key not in layout_sinks:
            sys.exit(f"eco_diff: sink {key[0]}/{key[1]} is not in the layout")
        inst = layout.by_base[key[0]]
        sink_pins.add((inst.name, key[1]))

    # Cones: hand-placed cells and state cells are shared start points
    def anchored(netlist, other):
        def stop(inst):
            plain = inst.name.replace("\\", "")
            return not YOSYS_NAME.search(plain) and plain in other.by_name
        return stop

    cone_before = cone(before, [sinks_before[k] for k in changed], anchored(before, after))
    old = cone(layout, [layout_sinks[k] for k in changed], anchored(layout, after))
    removed = exclusive(layout, old, sink_pins)
    removed_nets = set()
    for inst in removed.values():
        for pin in inst.model.outputs:
            bits = inst.conns.get(pin)
            if bits is not None:
                removed_nets.add(bits[0])

    # Nets of the patched logic that the layout already computes are read
    # from the layout, so only the logic that changed is added. A function
    # that the patterns leave constant is never matched.
    units = {key[0].split(".")[0] + "." for key in changed}
    sim_layout = Simulator(layout, leaf_values)
    by_value = {}
    for net, driver in layout.driver.items():
        if driver[0] == "port" or net in removed_nets or not layout.is_comb(driver[0]):
            continue
        if not any(driver[0].name.startswith(unit) for unit in units):
            continue
        value = sim_layout.value(net)
        if value in (0, sim_layout.mask):
            continue
        source, depth = buffer_source(layout, net)
        if value not in by_value or depth < by_value[value][0]:
            by_value[value] = (depth, net)
    matched = {}
    layout_depth = Depth(layout, count_buffers=True)
    after_depth = Depth(after, count_buffers=False)

    # A layout net is read only where it is no deeper than the patched
    # logic's own, so that the new paths keep the synthesis's depth.
    def known(net):
        driver = after.driver.get(net)
        if driver is None or driver[0] == "port" or not after.is_comb(driver[0]):
            return False
        value = sim_after.value(net)
        if args.no_reuse:
            return False
        if value in by_value and layout_depth.of(by_value[value][1]) <= after_depth.of(net):
            matched[net] = by_value[value][1]
            return True
        return False

    cone_after = cone(after, [sinks_after[k] for k in changed], anchored(after, layout), known,
                      skip_buffers=True)
    synth_pins = {(inst.name, k[1]) for k in changed for inst in [before.by_base[k[0]]]}
    exclusive_before = exclusive(before, cone_before, synth_pins)
    synth_pins = {(after.by_base[k[0]].name, k[1]) for k in changed}
    plain_after = cone(after, [sinks_after[k] for k in changed], anchored(after, layout))
    exclusive_after = exclusive(after, plain_after, synth_pins)

    # Start points of the new cone, on the layout's nets: the net that a
    # removed cell read from the same source, else the source's own net
    removed_inputs = defaultdict(list)
    for inst in removed.values():
        for name in inst.model.inputs:
            bits = inst.conns.get(name)
            if bits is None:
                continue
            driver = layout.driver.get(bits[0])
            if driver is not None and driver[0] != "port" and driver[0].name in removed:
                continue
            source, depth = buffer_source(layout, bits[0])
            removed_inputs[source].append((depth, bits[0]))

    def layout_net(net_after):
        if net_after in ("#0", "#1"):
            return net_after
        if net_after in matched:
            return matched[net_after]
        driver = after.driver.get(net_after)
        if driver is None:
            sys.exit(f"eco_diff: net {net_after} of the patched netlist has no driver")
        inst, pin = driver
        if inst == "port":
            root = layout.port_net[pin]
        else:
            twin = layout.by_name.get(inst.name.replace("\\", "")) or layout.by_base.get(base_name(inst.name))
            if twin is None:
                sys.exit(f"eco_diff: start point {inst.name} is not in the layout")
            bits = twin.conns.get(pin)
            if bits is None:
                sys.exit(f"eco_diff: pin {pin} of {twin.name} is open in the layout")
            root = bits[0]
        if removed_inputs.get(root):
            return max(removed_inputs[root])[1]
        return root

    # New cells and nets
    names = {}
    nets = {}
    cells = []
    for index, inst in enumerate(sorted(cone_after.values(), key=lambda i: i.name)):
        names[inst.name] = f"u_miss_table.{args.prefix}_cell_{index}"
    net_index = 0

    def new_net(net_after):
        nonlocal net_index
        while True:
            driver = after.driver.get(net_after)
            if driver is None or driver[0] == "port" or not is_buffer(driver[0]):
                break
            net_after = driver[0].conns[driver[0].model.inputs[0]][0]
        if net_after not in nets:
            driver = after.driver.get(net_after)
            if driver is not None and driver[0] != "port" and driver[0].name in cone_after:
                nets[net_after] = f"u_miss_table.{args.prefix}_net_{net_index}"
                net_index += 1
            else:
                nets[net_after] = layout_net(net_after)
        return nets[net_after]

    for inst in sorted(cone_after.values(), key=lambda i: i.name):
        pins = {}
        for pin, bits in inst.conns.items():
            if bits is not None:
                pins[pin] = new_net(bits[0]).replace("\\", "")
        cells.append({"name": names[inst.name], "master": inst.cell, "from": inst.name, "pins": pins})
    connections = []
    for key in changed:
        inst = layout.by_base[key[0]]
        connections.append({"inst": inst.name, "pin": key[1],
                            "net": new_net(sinks_after[key]).replace("\\", "")})

    constants = sorted({net for cell in cells for net in cell["pins"].values() if net in ("#0", "#1")})

    def count(cells_by_name):
        by_master = defaultdict(int)
        for inst in cells_by_name.values():
            by_master[inst.cell] += 1
        return dict(sorted(by_master.items()))

    result = {
        "changed": [f"{n}/{p}" for n, p in changed],
        "remove": sorted(removed),
        "remove_nets": sorted(net.replace("\\", "") for net in removed_nets),
        "add": cells,
        "connect": connections,
        "constants": constants,
        "report": {
            "synthesis_cone_before": len(cone_before),
            "synthesis_cone_after": len(plain_after),
            "synthesis_exclusive_before": len(exclusive_before),
            "synthesis_exclusive_after": len(exclusive_after),
            "layout_cone": len(old),
            "layout_removed": len(removed),
            "layout_kept_shared": len(old) - len(removed),
            "added": len(cells),
            "read_from_layout": len(matched),
            "removed_by_master": count(removed),
            "added_by_master": count(cone_after),
        },
    }
    Path(args.out).write_text(json.dumps(result, indent=1) + "\n")
    lines = ["# Written by scripts/eco_diff.py from the two syntheses and the layout",
             "set eco_remove {", *[f"  {{{name}}}" for name in result["remove"]], "}",
             "set eco_cells {"]
    for cell in cells:
        pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(cell["pins"].items()))
        lines.append(f"  {{{{{cell['name']}}} {cell['master']} {{{pins}}}}}")
    lines += ["}", "set eco_connect {"]
    for item in connections:
        lines.append(f"  {{{{{item['inst']}}} {item['pin']} {{{item['net']}}}}}")
    lines += ["}", ""]
    Path(args.tcl).write_text("\n".join(lines))
    report = result["report"]
    print(f"eco_diff: synthesis cone {report['synthesis_cone_before']} cells before "
          f"({report['synthesis_exclusive_before']} its own), {report['synthesis_cone_after']} after "
          f"({report['synthesis_exclusive_after']} its own)")
    print(f"eco_diff: layout cone {report['layout_cone']} cells, {report['layout_removed']} removed, "
          f"{report['added']} added, constants {constants or 'none'}")


if __name__ == "__main__":
    main()
