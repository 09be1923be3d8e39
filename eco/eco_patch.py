# ============================================================================
# eco_patch.py : functional patch of a routed netlist from new synthesis
# ============================================================================

import argparse
import collections
import gzip
import hashlib
import os
import random
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import netlist  # noqa: E402

WIDTH = 8192
MASK = (1 << WIDTH) - 1
# Nets true or false on fewer random patterns than this are never matched
# by simulation alone: a comparison against one constant, as in the
# rounding's clamp, is true on one pattern in a million.
RARE = WIDTH // 32

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL)")
REPEATER = re.compile(r"^(BUF|HB)")
LIBERTY_FAMILIES = ("AO", "INVBUF", "OA", "SIMPLE")


class PatchError(Exception):
    pass


# ============================================================================
# Cell functions
# ============================================================================

def liberty_functions(flow_home):
    """Output pin functions of the kit's combinational cells, by base name."""
    directory = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    functions = {}
    for family in LIBERTY_FAMILIES:
        names = [n for n in os.listdir(directory) if n.startswith(f"asap7sc7p5t_{family}_RVT_SS_nldm")]
        if len(names) != 1:
            raise PatchError(f"expected one {family} RVT SS Liberty file in {directory}, found {names}")
        with gzip.open(os.path.join(directory, names[0]), "rt") if names[0].endswith(".gz") \
                else open(os.path.join(directory, names[0])) as handle:
            text = handle.read()
        for chunk in re.split(r"\n\s*cell \(", text)[1:]:
            cell = netlist.base_name(chunk[:chunk.index(")")])
            pins = {}
            for match in re.finditer(r'\bpin \((\w+)\)\s*\{(.*?)\bfunction : "([^"]+)"', chunk, re.DOTALL):
                if "direction : output" in match.group(2) and "pin (" not in match.group(2):
                    pins[match.group(1)] = match.group(3)
            if pins:
                functions[cell] = pins
    functions["TIEHIx1"] = {"H": "1"}
    functions["TIELOx1"] = {"L": "0"}
    return functions


def python_expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s~&|()]", text):
        raise PatchError(f"cannot read the function {function}")
    return re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "0", text))


def verilog_expression(function, names):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z]\w*)\b", lambda m: names[m.group(1)], re.sub(r"\b1\b", "1'b1", text))


# ============================================================================
# Netlists
# ============================================================================

class Netlist:
    """One flat netlist, with the simulated value of every net."""

    def __init__(self, path, top, functions, fixed):
        modules = netlist.read_modules(path)
        self.design = netlist.design(modules, top, netlist.cell_pins())
        self.functions = functions
        self.fixed = fixed
        self.sequential = {}
        self.gates = []
        for instance in self.design.module.instances:
            if SEQUENTIAL.match(netlist.base_name(instance.cell)):
                self.sequential[instance.name] = instance
            elif self.design.directions(instance.cell) and self.outputs(instance):
                if netlist.base_name(instance.cell) not in functions:
                    raise PatchError(f"{instance.name}: no function for {instance.cell}")
                self.gates.append(instance)
        self.compiled = {}
        self.values = {}
        self.leaves = {}
        self.simulate()

    def inputs(self, instance):
        directions = self.design.directions(instance.cell)
        return sorted(pin for pin, bits in instance.pins.items() if directions[pin] == "input" and bits)

    def outputs(self, instance):
        directions = self.design.directions(instance.cell)
        return sorted(pin for pin, bits in instance.pins.items() if directions[pin] == "output" and bits)

    def net(self, instance, pin):
        return self.design.pin_net(instance, pin)

    def evaluate(self, instance, pin, values):
        base = netlist.base_name(instance.cell)
        key = (base, pin)
        if key not in self.compiled:
            arguments = "".join(f", {name}" for name in sorted(values))
            self.compiled[key] = eval(f"lambda MASK{arguments}: "
                                      f"({python_expression(self.functions[base][pin])}) & MASK")
        return self.compiled[key](MASK, **values)

    def leaf(self, kind, name):
        """A leaf's value: random by name, so that both netlists agree."""
        seed = int.from_bytes(hashlib.sha1(f"{kind}:{name}".encode()).digest()[:8], "big")
        return random.Random(seed).getrandbits(WIDTH)

    def simulate(self):
        design = self.design
        for port, kind in design.module.ports.items():
            if kind != "input":
                continue
            for bit in design.module.port_bits(port):
                net = design.find(bit)
                value = self.fixed.get(port)
                if value is None:
                    value = self.leaf("port", bit)
                    self.leaves[net] = ("port", bit)
                self.values[net] = MASK if value == 1 else 0 if value == 0 else value
        for name, instance in self.sequential.items():
            state = self.leaf("state", name)
            for pin in self.outputs(instance):
                net = self.net(instance, pin)
                self.values[net] = state ^ MASK if pin.endswith("N") else state
                self.leaves[net] = ("state", name, pin)
        waiting = {}
        ready = []
        loads = collections.defaultdict(list)
        for gate in self.gates:
            pending = 0
            for pin in self.inputs(gate):
                net = self.net(gate, pin)
                if net.startswith("1'b"):
                    self.values[net] = MASK if net == "1'b1" else 0
                if net not in self.values:
                    if not design.drivers.get(net):
                        self.values[net] = 0
                    else:
                        pending += 1
                        loads[net].append(gate)
            waiting[gate.name] = pending
            if pending == 0:
                ready.append(gate)
        done = 0
        while ready:
            gate = ready.pop()
            done += 1
            values = {pin: self.values[self.net(gate, pin)] for pin in self.inputs(gate)}
            for pin in self.outputs(gate):
                net = self.net(gate, pin)
                self.values[net] = self.evaluate(gate, pin, values)
                for load in loads.pop(net, []):
                    waiting[load.name] -= 1
                    if waiting[load.name] == 0:
                        ready.append(load)
        if done != len(self.gates):
            raise PatchError(f"{len(self.gates) - done} gates in a combinational loop or undriven")

    def driver_gate(self, net):
        owner, pin, _ = self.design.driver(net)
        if owner in ("port", "constant") or SEQUENTIAL.match(netlist.base_name(owner.cell)):
            return None, None
        return owner, pin

    def clock_gate_key(self, name, memo=None):
        """A clock gate by the registers that it clocks, since synthesis
        numbers the gates afresh: the flops reached from its output through
        buffers and inverters, or else the keys of the gates reached."""
        memo = {} if memo is None else memo
        if name in memo:
            return memo[name]
        instance = self.sequential[name]
        flops = []
        gates = []
        stack = [self.net(instance, pin) for pin in self.outputs(instance)]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for owner, pin, _ in self.design.loads.get(net, []):
                if owner == "port":
                    continue
                base = netlist.base_name(owner.cell)
                if base.startswith("ICG"):
                    gates.append(owner.name)
                elif SEQUENTIAL.match(base):
                    flops.append(owner.name)
                else:
                    stack.extend(self.net(owner, out) for out in self.outputs(owner))
        memo[name] = ("flops", tuple(sorted(set(flops)))) if flops else \
            ("gates", tuple(sorted(self.clock_gate_key(gate, memo) for gate in set(gates))))
        return memo[name]

    def endpoint_pins(self):
        """Data inputs of flops, and enables of clock gates by the
        registers that they clock."""
        pins = {}
        memo = {}
        for name, instance in self.sequential.items():
            base = netlist.base_name(instance.cell)
            if base.startswith("ICG"):
                key = ("clock gate", self.clock_gate_key(name, memo))
                if key in pins:
                    raise PatchError(f"two clock gates clock the same registers: {name}")
                if instance.pins.get("ENA"):
                    pins[(key, "ENA")] = (name, self.net(instance, "ENA"))
            elif base.startswith(("DFF", "SDF")) and instance.pins.get("D"):
                pins[(name, "D")] = (name, self.net(instance, "D"))
        return pins


def popular(value):
    ones = bin(value).count("1")
    return RARE <= ones <= WIDTH - RARE


# ============================================================================
# Proofs
# ============================================================================

def cone(net_list, nets):
    """Gates of one netlist between the nets and its leaves, in order."""
    order = []
    seen = set()
    for start in nets:
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            gate, pin = net_list.driver_gate(net)
            if gate is None or (gate.name in seen and not expanded):
                continue
            if expanded:
                order.append(gate)
                continue
            seen.add(gate.name)
            stack.append((net, True))
            for input_pin in net_list.inputs(gate):
                stack.append((net_list.net(gate, input_pin), False))
    return order


def prove(old, new, pairs, work_dir):
    """For each pair (new net, old net, inverted), whether the two nets are
    equal (or complements) as functions of the registers and ports, by a
    SAT proof in Yosys. Returns one verdict a pair."""
    if not pairs:
        return []
    wires = {}
    leaves = {}
    body = []

    def leaf_name(leaf):
        key = leaf[:2]
        if key not in leaves:
            leaves[key] = "leaf_" + hashlib.sha1(repr(key).encode()).hexdigest()[:12]
        return leaves[key]

    def wire(side, net_list, net):
        key = (side, net)
        if key in wires:
            return wires[key]
        name = f"{side}_{hashlib.sha1(net.encode()).hexdigest()[:12]}"
        wires[key] = name
        leaf = net_list.leaves.get(net)
        gate, pin = net_list.driver_gate(net)
        if leaf is not None:
            inverted = len(leaf) == 3 and leaf[2].endswith("N")
            body.append(f"  assign {name} = {'~' if inverted else ''}{leaf_name(leaf)};")
        elif gate is None:
            body.append(f"  assign {name} = 1'b{1 if net_list.values.get(net, 0) else 0};")
        else:
            names = {p: wire(side, net_list, net_list.net(gate, p)) for p in net_list.inputs(gate)}
            function = net_list.functions[netlist.base_name(gate.cell)][pin]
            body.append(f"  assign {name} = {verilog_expression(function, names)};")
        return name

    for k, (new_net, old_net, inverted) in enumerate(pairs):
        for gate in cone(new, [new_net]):
            for pin in new.outputs(gate):
                wire("n", new, new.net(gate, pin))
        for gate in cone(old, [old_net]):
            for pin in old.outputs(gate):
                wire("o", old, old.net(gate, pin))
        left = wire("n", new, new_net)
        right = wire("o", old, old_net)
        body.append(f"  assign eq_{k} = {left} == {'~' if inverted else ''}{right};")
    ports = [f"output eq_{k}" for k in range(len(pairs))] + [f"input {name}" for name in sorted(leaves.values())]
    text = "\n".join(["module eco_miter (" + ", ".join(ports) + ");"] +
                     [f"  wire {name};" for name in sorted(wires.values())] + body + ["endmodule", ""])
    miter = os.path.join(work_dir, "eco_miter.v")
    with open(miter, "w") as handle:
        handle.write(text)
    script = [f"read_verilog {miter}", "hierarchy -top eco_miter", "opt_clean"]
    for k in range(len(pairs)):
        script.append(f"sat -prove eq_{k} 1")
    result = subprocess.run(["yosys", "-p", "; ".join(script)], capture_output=True, text=True,
                            timeout=3600)
    log = result.stdout + result.stderr
    with open(os.path.join(work_dir, "eco_miter.log"), "w") as handle:
        handle.write(log)
    verdicts = re.findall(r"SAT proof finished - (no model found: SUCCESS|model found: FAIL)", log)
    if result.returncode != 0 or len(verdicts) != len(pairs):
        raise PatchError(f"the proof gave {len(verdicts)} verdicts for {len(pairs)} pairs "
                         f"(exit {result.returncode}); see {work_dir}/eco_miter.log")
    return [verdict.startswith("no model") for verdict in verdicts]


# ============================================================================
# Patch
# ============================================================================

class Patch:
    def __init__(self, old, new, changed, prefix):
        self.old = old
        self.new = new
        self.changed = changed
        self.prefix = prefix
        self.index = collections.defaultdict(list)
        for net, value in old.values.items():
            if net.startswith("1'b") or not old.design.drivers.get(net):
                continue
            if popular(value) or net in old.leaves:
                self.index[value].append(net)
        for value in self.index:
            self.index[value].sort(key=self.preference)
        self.refuted = set()
        self.proved = set()

    def preference(self, net):
        gate, _ = self.old.driver_gate(net)
        repeater = gate is not None and REPEATER.match(netlist.base_name(gate.cell)) is not None
        return (repeater, net)

    def match(self, net):
        value = self.new.values[net]
        for inverted, key in ((False, value), (True, value ^ MASK)):
            for old_net in self.index.get(key, []):
                if (net, old_net, inverted) not in self.refuted:
                    return old_net, inverted
        return None, None

    def build(self):
        self.added = {}
        self.inverters = {}
        self.tentative = []
        self.sources = {}
        for (name, pin), net in sorted(self.changed.items()):
            self.source(net)

    def source(self, net):
        if net in self.sources:
            return self.sources[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.sources:
                stack.pop()
                continue
            old_net, inverted = self.match(current)
            if old_net is not None:
                if (current, old_net, inverted) not in self.proved:
                    self.tentative.append((current, old_net, inverted))
                if inverted:
                    self.sources[current] = ("inverter", old_net)
                    self.inverters[old_net] = current
                else:
                    self.sources[current] = ("old", old_net)
                stack.pop()
                continue
            gate, pin = self.new.driver_gate(current)
            if gate is None:
                raise PatchError(f"new net {current} is a leaf that the old netlist lacks")
            pending = [self.new.net(gate, p) for p in self.new.inputs(gate)]
            pending = [p for p in pending if p not in self.sources]
            if pending:
                stack.extend(pending)
                continue
            self.added[gate.name] = gate
            self.sources[current] = ("added", gate.name, pin)
            stack.pop()
        return self.sources[net]


def sweep(old, changed_pins, kept_loads):
    """Gates of the old netlist that drive nothing once the changed pins
    leave their nets, and the nets that go with them."""
    design = old.design
    loads = {net: len(entries) for net, entries in design.loads.items()}
    for net in changed_pins.values():
        loads[net] -= 1
    for net in kept_loads:
        loads[net] = loads.get(net, 0) + 1
    removed = []
    dead_nets = []
    queue = sorted(set(changed_pins.values()))
    seen = set()
    while queue:
        net = queue.pop()
        if loads.get(net, 0) > 0 or net in seen:
            continue
        seen.add(net)
        gate, _ = old.driver_gate(net)
        if gate is None:
            continue
        if any(loads.get(old.net(gate, pin), 0) > 0 for pin in old.outputs(gate)):
            continue
        removed.append(gate.name)
        dead_nets.extend(old.net(gate, pin) for pin in old.outputs(gate))
        for pin in old.inputs(gate):
            input_net = old.net(gate, pin)
            loads[input_net] -= 1
            queue.append(input_net)
    return sorted(set(removed)), sorted(set(dead_nets))


def odb_name(name):
    """The database's name for a netlist name: an escaped name keeps its
    brackets and backslashes escaped there."""
    if not name.startswith("\\"):
        return name
    return name[1:].replace("\\", "\\\\").replace("[", "\\[").replace("]", "\\]")


def main():
    sys.setrecursionlimit(200000)
    parser = argparse.ArgumentParser(description="functional patch of a routed netlist")
    parser.add_argument("--released", required=True, help="the released layout's netlist")
    parser.add_argument("--release-synth", required=True, help="the release's synthesized netlist")
    parser.add_argument("--new", required=True, help="the changed RTL's synthesized netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--fixed", default="scan_en=0,scan_mode=0", help="inputs held in functional mode")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--edits", required=True, help="the edit list for the layout stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", default=None, help="folder of the proof's files")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise PatchError("FLOW_HOME is not set")
    functions = liberty_functions(flow_home)
    fixed = {}
    for item in filter(None, args.fixed.split(",")):
        port, value = item.split("=")
        fixed[port] = int(value)
    work = args.work or tempfile.mkdtemp(prefix="eco_patch_")
    os.makedirs(work, exist_ok=True)

    released = Netlist(args.released, args.top, functions, fixed)
    synthesized = Netlist(args.release_synth, args.top, functions, fixed)
    new = Netlist(args.new, args.top, functions, fixed)

    # Registers whose next state changes
    new_pins = new.endpoint_pins()
    old_pins = released.endpoint_pins()
    synth_pins = synthesized.endpoint_pins()
    changed = {}
    for key, (name, net) in sorted(new_pins.items(), key=lambda item: repr(item[0])):
        if key not in old_pins:
            raise PatchError(f"{name}/{key[1]} has no counterpart in the released netlist")
        old_name, old_net = old_pins[key]
        if new.values[net] != released.values[old_net]:
            changed[(old_name, key[1])] = net
    missing = sorted(repr(key) for key in old_pins if key not in new_pins)
    if missing:
        raise PatchError(f"released register inputs that the new netlist lacks: {missing[:5]}")
    release_changed = sorted(repr(key) for key, (name, net) in synth_pins.items()
                             if key not in old_pins or synthesized.values[net] != released.values[old_pins[key][1]])
    if release_changed:
        raise PatchError(f"the released layout differs from the release's synthesis at {release_changed[:5]}")
    synth_by_key = {key: net for key, (name, net) in synth_pins.items()}
    synth_changed = sorted(repr(key) for key, (name, net) in new_pins.items()
                           if key not in synth_by_key or new.values[net] != synthesized.values[synth_by_key[key]])
    if len(synth_changed) != len(changed):
        raise PatchError(f"{len(synth_changed)} register inputs differ between the two synthesized netlists, "
                         f"{len(changed)} between the new one and the released layout")
    ports_changed = []
    for port, kind in new.design.module.ports.items():
        if kind != "output" or port.startswith("scan_out"):
            continue
        for bit in new.design.module.port_bits(port):
            a = new.values.get(new.design.find(bit))
            b = released.values.get(released.design.find(bit))
            if a != b:
                ports_changed.append(bit)
    if ports_changed:
        raise PatchError(f"output ports change without a register: {ports_changed[:5]}")
    if not changed:
        raise PatchError("no register changes: the new netlist computes what the released one does")

    # Cones, matched to released nets by simulation and then by proof
    patch = Patch(released, new, changed, args.prefix)
    rounds = 0
    while True:
        rounds += 1
        patch.build()
        pending = sorted(set(patch.tentative))
        if not pending:
            break
        verdicts = prove(released, new, pending, work)
        for pair, equal in zip(pending, verdicts):
            (patch.proved if equal else patch.refuted).add(pair)
        if rounds > 50:
            raise PatchError("matching did not settle in 50 rounds")

    # Dead gates once the changed pins are driven by the patch
    kept_loads = []
    for gate in patch.added.values():
        for pin in new.inputs(gate):
            source = patch.sources[new.net(gate, pin)]
            if source[0] in ("old", "inverter"):
                kept_loads.append(source[1])
    for old_net in patch.inverters:
        kept_loads.append(old_net)
    old_by_pin = {(name, key[1]): net for key, (name, net) in old_pins.items()}
    changed_pins = {key: old_by_pin[key] for key in changed}
    removed, dead_nets = sweep(released, changed_pins, [n for n in kept_loads])

    # Edit list
    names = {}
    net_names = {}
    edits = []
    count = 0
    for name in sorted(patch.added):
        names[name] = f"{args.prefix}_{count}"
        count += 1
    inverter_names = {}
    for old_net in sorted(patch.inverters):
        inverter_names[old_net] = f"{args.prefix}_{count}"
        count += 1
    net_count = 0

    def new_net_name():
        nonlocal net_count
        net_count += 1
        return f"{args.prefix}_net_{net_count - 1}"

    def released_net(old_net):
        gate, pin = released.driver_gate(old_net)
        leaf = released.leaves.get(old_net)
        if gate is not None:
            return ("pin", odb_name(gate.name), pin)
        if leaf is not None and leaf[0] == "state":
            return ("pin", odb_name(leaf[1]), leaf[2])
        return ("net", odb_name(old_net))

    output_nets = {}
    for name in sorted(patch.added):
        gate = patch.added[name]
        for pin in new.outputs(gate):
            output_nets[(name, pin)] = new_net_name()
    for old_net in sorted(patch.inverters):
        output_nets[("inverter", old_net)] = new_net_name()

    def source_ref(net):
        source = patch.sources[net]
        if source[0] == "added":
            return ("new", output_nets[(source[1], source[2])])
        if source[0] == "inverter":
            return ("new", output_nets[("inverter", source[1])])
        return released_net(source[1])

    for (name, pin), net in sorted(output_nets.items()):
        edits.append(["net", net])
    for name in sorted(patch.added):
        gate = patch.added[name]
        edits.append(["add", names[name], gate.cell])
        for pin in new.inputs(gate):
            edits.append(["connect", names[name], pin, *source_ref(new.net(gate, pin))])
        for pin in new.outputs(gate):
            edits.append(["connect", names[name], pin, "new", output_nets[(name, pin)]])
    for old_net in sorted(patch.inverters):
        edits.append(["add", inverter_names[old_net], "INVx1_ASAP7_75t_R"])
        edits.append(["connect", inverter_names[old_net], "A", *released_net(old_net)])
        edits.append(["connect", inverter_names[old_net], "Y", "new", output_nets[("inverter", old_net)]])
    for (name, pin), net in sorted(changed.items()):
        edits.append(["reconnect", odb_name(name), pin, *source_ref(net)])
    for name in removed:
        edits.append(["remove", odb_name(name)])

    with open(args.edits, "w") as handle:
        handle.write(f"# Edit list of the functional ECO, written by eco/eco_patch.py from\n"
                     f"# {args.released} and {args.new}\n")
        for edit in edits:
            handle.write(" ".join("{" + item + "}" if re.search(r"[\s\[\]\\$;{}\"]", item) else item
                                  for item in edit) + "\n")

    added_cells = collections.Counter(netlist.base_name(gate.cell) for gate in patch.added.values())
    if patch.inverters:
        added_cells["INVx1"] += len(patch.inverters)
    removed_cells = collections.Counter(netlist.base_name(released.design.by_name[name].cell) for name in removed)
    # Released nets whose pins change: those that feed new gates, and the
    # inputs of removed gates that stay with other loads
    gaining = set()
    for gate in patch.added.values():
        for pin in new.inputs(gate):
            source = patch.sources[new.net(gate, pin)]
            if source[0] in ("old", "inverter"):
                gaining.add(source[1])
    gaining.update(patch.inverters)
    losing = set()
    for name in removed:
        gate = released.design.by_name[name]
        for pin in released.inputs(gate):
            net = released.net(gate, pin)
            if net not in dead_nets:
                losing.add(net)
    rerouted = len(output_nets) + len(gaining | losing) + len(dead_nets)
    lines = [
        f"eco-patch: {args.released} patched to {args.new}, module {args.top}",
        f"simulation: {WIDTH} random patterns, {', '.join(f'{k}={v}' for k, v in fixed.items())} held",
        f"release synthesis against the released layout: equal at all {len(synth_pins)} register inputs",
        f"release synthesis against the new synthesis: {len(synth_changed)} register inputs differ",
        f"changed register inputs: {len(changed)}",
    ]
    lines += [f"  {odb_name(name)}/{pin}" for name, pin in sorted(changed)]
    lines += [
        f"matches proved: {len(patch.proved)}, refuted: {len(patch.refuted)}, in {rounds} rounds",
        f"cells added: {len(patch.added) + len(patch.inverters)} "
        f"({', '.join(f'{c} {n}' for c, n in sorted(added_cells.items()))})",
        f"cells removed: {len(removed)} ({', '.join(f'{c} {n}' for c, n in sorted(removed_cells.items()))})",
        f"cells resized: 0 (the patch resizes nothing; repair may)",
        f"new nets: {len(output_nets)}",
        f"released nets that gain loads: {len(gaining)}",
        f"released nets that lose loads and keep others: {len(losing - gaining)}",
        f"released nets that lose their driver and every load: {len(dead_nets)}",
        f"nets rerouted: {rerouted} (new nets, released nets whose pins change, and removed nets)",
    ]
    lines += [f"  removed {odb_name(name)} {released.design.by_name[name].cell}" for name in removed]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except (PatchError, netlist.NetlistError) as error:
        print(f"eco-patch: FAIL {error}")
        sys.exit(1)
