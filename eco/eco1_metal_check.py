#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco1_metal_check.py : simulate the spare-patched netlist against the patched RTL
# ----------------------------------------------------------------------------

import os
import random
import re
import sys

netlist_file = os.environ["NETLIST"]
reference_file = os.environ["REFERENCE"]
liberty_file = os.environ["LIBERTY"]
output_file = os.environ["OUTPUT"]
ports = int(os.environ.get("PORTS", "5"))
queues = int(os.environ.get("NUM_CONN", "6"))
rounds = int(os.environ.get("ROUNDS", "6"))
width = 4096
mask = (1 << width) - 1

# The chains are stitched after synthesis, so the reference ties scan_out low
held_out_ports = {"scan_out"}

if os.path.exists(output_file):
    os.remove(output_file)


def fail(message):
    sys.exit("FAIL: " + message)


def natural(name):
    return [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", name)]


def examples(names, count=5):
    return ", ".join(sorted(names, key=natural)[:count])


# ============================================================================
# Cell functions
# ============================================================================

def compile_function(expression):
    translated = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s~&|^()]", translated) or re.search(r"[\w)]\s+[\w(~]", translated):
        raise ValueError(expression)
    translated = re.sub(r"\b1\b", "M", translated)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", translated)) - {"M"})
    function = eval("lambda %s: (%s) & M" % (", ".join(names), translated), {"M": mask})
    return function, names


# Each master: its kind, and the function and input pins of each output
library = {}
text = open(liberty_file).read()
for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
    name = block.split(")")[0].strip().strip('"')
    outputs = {}
    for pin, attributes in re.findall(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)', block):
        direction = re.search(r'\bdirection\s*:\s*"?(\w+)', attributes)
        function = re.search(r'\bfunction\s*:\s*"([^"]*)"', attributes)
        if direction and direction.group(1) == "output":
            outputs[pin] = function.group(1) if function else None
    if re.search(r"\bff\s*\(", block):
        kind = "flop"
    elif "clock_gating_integrated_cell" in block:
        kind = "clock_gate"
    elif re.search(r"\b(latch|statetable)\s*\(", block):
        kind = "latch"
    else:
        kind = "logic"
        try:
            outputs = {p: f if f is None else compile_function(f) for p, f in outputs.items()}
        except ValueError as error:
            fail("%s: unsupported Liberty function %s" % (name, error))
    library[name] = (kind, outputs)
del text

# ============================================================================
# Netlist reading
# ============================================================================

token_pattern = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)|(\S)")
keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


class Netlist:
    def __init__(self, path):
        self.path = path
        source = open(path).read()
        source = re.sub(r"(\\\S+)|//[^\n]*|/\*.*?\*/", lambda m: m.group(1) or " ", source, flags=re.S)
        self.tokens = []
        for escaped, word, number, symbol in token_pattern.findall(source):
            if escaped:
                self.tokens.append(("name", escaped))
            elif word:
                self.tokens.append(("name" if word not in keywords else word, word))
            elif number:
                self.tokens.append(("number", number))
            else:
                self.tokens.append((symbol, symbol))
        self.position = 0
        self.ranges = {}
        self.declared = {"input": [], "output": []}
        self.assigns = []
        self.instances = []
        self.read_module()
        del self.tokens
        self.build()

    # Token stream
    def peek(self):
        return self.tokens[self.position][0] if self.position < len(self.tokens) else "end"

    def take(self, kind=None):
        if self.position >= len(self.tokens):
            fail("%s: unexpected end of file" % self.path)
        token = self.tokens[self.position]
        if kind is not None and token[0] != kind:
            context = " ".join(t[1] for t in self.tokens[max(0, self.position - 6):self.position + 6])
            fail("%s: expected %s, read '%s' near: %s" % (self.path, kind, token[1], context))
        self.position += 1
        return token[1]

    def number(self):
        return int(self.take("number"))

    # Module, declarations, assigns and instances
    def read_module(self):
        self.take("module")
        self.take("name")
        self.take("(")
        while self.peek() != ")":
            if self.peek() != "name":
                fail("%s: only a plain port list is read in the module header" % self.path)
            self.take("name")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            kind = self.peek()
            if kind in ("input", "output", "wire"):
                self.read_declaration()
            elif kind == "assign":
                self.read_assign()
            elif kind == "name":
                self.read_instance()
            else:
                fail("%s: '%s' is not a declaration, assign or instance" % (self.path, self.take()))
        self.take("endmodule")
        if self.peek() != "end":
            fail("%s: one flat module is expected" % self.path)

    def read_declaration(self):
        kind = self.take()
        if self.peek() == "wire":
            self.take()
        bus = None
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            bus = (msb, lsb)
        while True:
            name = self.take("name")
            if bus:
                self.ranges[name] = bus
            if kind in self.declared:
                self.declared[kind].append(name)
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def read_assign(self):
        self.take("assign")
        while True:
            target = self.read_expression()
            self.take("=")
            self.assigns.append((target, self.read_expression()))
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def read_instance(self):
        master = self.take("name")
        if self.peek() == "#":
            fail("%s: parameters on %s" % (self.path, master))
        instance = self.take("name")
        connections = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take("name")
            self.take("(")
            connections[pin] = self.read_expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances.append((master, instance, connections))

    # Expressions stay unexpanded until every range is known
    def read_expression(self):
        if self.peek() == "{":
            self.take("{")
            parts = [self.read_expression()]
            while self.peek() == ",":
                self.take(",")
                parts.append(self.read_expression())
            self.take("}")
            return [atom for part in parts for atom in part]
        if self.peek() == "number":
            return [("constant", self.take())]
        name = self.take("name")
        if self.peek() != "[":
            return [("net", name, None)]
        self.take("[")
        msb = self.number()
        lsb = msb
        if self.peek() == ":":
            self.take(":")
            lsb = self.number()
        self.take("]")
        return [("net", name, (msb, lsb))]

    def bits(self, expression):
        result = []
        for atom in expression:
            if atom[0] == "constant":
                match = re.fullmatch(r"(\d+)'[bB]([01_]+)", atom[1])
                if not match:
                    fail("%s: constant %s is not read" % (self.path, atom[1]))
                digits = match.group(2).replace("_", "").zfill(int(match.group(1)))
                result += ["1'b" + d for d in digits[-int(match.group(1)):]]
                continue
            name, select = atom[1], atom[2]
            if select is None:
                select = self.ranges.get(name)
                if select is None:
                    result.append(name)
                    continue
            step = -1 if select[0] >= select[1] else 1
            result += ["%s[%d]" % (name, i) for i in range(select[0], select[1] + step, step)]
        return result

    # Drivers, registers, SRAMs and ports
    def build(self):
        self.gates = {}
        self.sources = {}
        self.registers = {}
        self.macros = {}
        self.unknown_masters = set()
        self.inputs = [bit for name in self.declared["input"] for bit in self.bits([("net", name, None)])]
        self.outputs = [bit for name in self.declared["output"] for bit in self.bits([("net", name, None)])]
        drivers = {}

        def drive(net, what):
            if net in drivers:
                fail("%s: net %s has two drivers (%s, %s)" % (self.path, net, drivers[net], what))
            drivers[net] = what

        for net in self.inputs:
            drive(net, "input port")
            self.sources[net] = ("input", net)
        for constant, value in (("1'b0", 0), ("1'b1", mask)):
            drivers[constant] = "constant"
            self.sources[constant] = ("constant", value)
        for targets, values in self.assigns:
            targets, values = self.bits(targets), self.bits(values)
            if len(targets) != len(values):
                fail("%s: assign of %d bits from %d" % (self.path, len(targets), len(values)))
            for target, value in zip(targets, values):
                drive(target, "assign")
                self.gates[target] = (lambda a: a, [value], "assign to " + target)

        for master, instance, connections in self.instances:
            nets = {pin: self.bits(expression) for pin, expression in connections.items()}
            if master.startswith("RM_"):
                self.macros[instance] = nets
                for pin, bits in nets.items():
                    if pin.endswith("DOUT"):
                        for index, net in enumerate(reversed(bits)):
                            drive(net, instance)
                            self.sources[net] = ("sram", "%s %s %d" % (instance, pin, index))
                continue
            if master not in library:
                self.unknown_masters.add(master)
                continue
            kind, outputs = library[master]
            single = {}
            for pin, bits in nets.items():
                if len(bits) > 1:
                    fail("%s: %d bits on pin %s of %s" % (self.path, len(bits), pin, instance))
                single[pin] = bits[0] if bits else None
            if kind == "latch":
                self.unknown_masters.add(master)
                continue
            if kind == "flop":
                register = instance.split("$")[0]
                if register in self.registers:
                    fail("%s: register %s appears twice" % (self.path, register))
                self.registers[register] = single.get("D")
                for pin, function in outputs.items():
                    if single.get(pin) is None:
                        continue
                    if function not in ("IQ", "IQN"):
                        fail("%s: flop output %s.%s is not read" % (self.path, master, pin))
                    drive(single[pin], instance)
                    self.sources[single[pin]] = ("register", register, function == "IQN")
                continue
            for pin, function in outputs.items():
                net = single.get(pin)
                if net is None:
                    continue
                drive(net, instance)

                # The clock gate's output rests on its latch and is left free
                if kind == "clock_gate":
                    self.sources[net] = ("input", net)
                elif function is None:
                    self.unknown_masters.add(master)
                else:
                    self.gates[net] = (function[0], [single.get(n) for n in function[1]], instance)

    # Gates behind the endpoints, each after its inputs
    def order(self, endpoints):
        order = []
        state = {}
        undriven = set()
        for root in endpoints:
            stack = [root]
            while stack:
                net = stack[-1]
                if state.get(net) == 2:
                    stack.pop()
                    continue
                if net in self.sources or net not in self.gates:
                    if net not in self.sources:
                        undriven.add(net)
                    state[net] = 2
                    stack.pop()
                    continue
                gate = self.gates[net]
                if None in gate[1]:
                    fail("%s: %s has an open input" % (self.path, gate[2]))
                if state.get(net) == 1:
                    state[net] = 2
                    order.append(net)
                    stack.pop()
                    continue
                state[net] = 1
                for n in gate[1]:
                    if state.get(n) == 1:
                        fail("%s: combinational loop through %s" % (self.path, n))
                    if state.get(n) != 2:
                        stack.append(n)
        return order, undriven


# ============================================================================
# Random state
# ============================================================================

def bucket_names(p, q):
    regulator = "g_port[%d].u_regulator" % p
    return {
        "tokens": ["%s.g_bucket[%d].tokens[%d]" % (regulator, q, i) for i in range(24)],
        "rate": ["%s.g_program[%d].rate_value[%d]" % (regulator, q, i) for i in range(17)],
        "nonempty": ["g_port[%d].u_queue.g_nonempty[%d]" % (p, q)],
        "full": ["g_port[%d].u_queue.g_full[%d]" % (p, q)],
    }


def pack(bits):
    return int("".join("1" if b else "0" for b in reversed(bits)), 2)


# Uniform values leave the whole part almost never zero and the carry half
# set, so each bucket draws from cases around the eligibility edge.
def bucket_samples(rng):
    samples = []
    for _ in range(width):
        whole = rng.choice([0, 0, 0, 1, 2, rng.randrange(256)])
        rate = rng.choice([0, 65536, rng.randrange(65536), rng.randrange(1 << 17)])
        if rng.random() < 0.5:
            fraction = (65536 - (rate & 0xFFFF) + rng.choice([-1, 0, 1, -2])) & 0xFFFF
        else:
            fraction = rng.randrange(65536)
        samples.append(((whole << 16) | fraction, rate))
    return samples


def bucket_state(seed):
    rng = random.Random(seed)
    state = {}
    for p in range(ports):
        for q in range(queues):
            names = bucket_names(p, q)
            samples = bucket_samples(rng)
            for i, name in enumerate(names["tokens"]):
                state[name] = pack([(tokens >> i) & 1 for tokens, _ in samples])
            for i, name in enumerate(names["rate"]):
                state[name] = pack([(rate >> i) & 1 for _, rate in samples])
    return state


# Every other value is drawn from its name, so both netlists agree
def source_value(source, state, seed):
    if source[0] == "constant":
        return source[1]
    if source[0] == "register":
        if source[1] not in state:
            state[source[1]] = random.Random("%s %d" % (source[1], seed)).getrandbits(width)
        return state[source[1]] ^ mask if source[2] else state[source[1]]
    return random.Random("%s %s %d" % (source[0], source[1], seed)).getrandbits(width)


# ============================================================================
# Endpoints
# ============================================================================

def endpoints(netlist):
    result = {}
    for register, net in netlist.registers.items():
        if register.startswith("spare_"):
            continue
        if net is None:
            fail("%s: register %s has no D connection" % (netlist.path, register))
        result[("register", register)] = net
    for instance, pins in netlist.macros.items():
        for pin, bits in pins.items():
            if pin.endswith("DOUT") or pin.endswith("CLK"):
                continue
            for index, net in enumerate(reversed(bits)):
                result[("sram", "%s.%s[%d]" % (instance, pin, index))] = net
    for bit in netlist.outputs:
        if bit.split("[")[0] not in held_out_ports:
            result[("output", bit)] = bit
    return result


design = Netlist(netlist_file)
reference = Netlist(reference_file)

for netlist in (design, reference):
    if netlist.unknown_masters:
        fail("%s: no Liberty function for %s" % (netlist.path, examples(netlist.unknown_masters, 20)))

design_points = endpoints(design)
reference_points = endpoints(reference)
kinds = ("register", "sram", "output")
labels = {"register": "registers", "sram": "SRAM pins", "output": "outputs"}
for kind in kinds:
    in_design = {k[1] for k in design_points if k[0] == kind}
    in_reference = {k[1] for k in reference_points if k[0] == kind}
    only_design = in_design - in_reference
    only_reference = in_reference - in_design
    if only_design or only_reference:
        fail("%s differ: %d only in %s (%s), %d only in %s (%s)"
             % (labels[kind], len(only_design), netlist_file, examples(only_design),
                len(only_reference), reference_file, examples(only_reference)))

# Bucket registers must exist, or the draw around the edge is lost
for netlist in (design, reference):
    for p in range(ports):
        for q in range(queues):
            for name in sum(bucket_names(p, q).values(), []):
                if name not in netlist.registers:
                    fail("%s: no register %s" % (netlist.path, name))

plans = {}
for netlist, points in ((design, design_points), (reference, reference_points)):
    order, undriven = netlist.order(points.values())
    if undriven:
        fail("%s: %d undriven nets reach an endpoint, for example %s"
             % (netlist.path, len(undriven), examples(undriven)))
    plans[netlist] = (order, points)

# ============================================================================
# Comparison
# ============================================================================

def simulate(netlist, state, seed):
    order, points = plans[netlist]
    values = {net: source_value(source, state, seed) for net, source in netlist.sources.items()}
    gates = netlist.gates
    for net in order:
        function, inputs = gates[net][0], gates[net][1]
        values[net] = function(*[values[n] for n in inputs])
    return {key: values[net] for key, net in points.items()}


differences = {}
for round_index in range(rounds):
    seed = 500 + round_index
    state = bucket_state(seed)
    golden = simulate(reference, state, seed)
    revised = simulate(design, state, seed)
    for key, value in golden.items():
        if revised[key] != value and key not in differences:
            differences[key] = round_index
    print("round %d: %d endpoints differ so far" % (round_index, len(differences)), flush=True)

# ============================================================================
# Report
# ============================================================================

counts = {kind: sum(1 for k in reference_points if k[0] == kind) for kind in kinds}
compared = "%d registers, %d SRAM pins, %d outputs, %d rounds of %d states" % (
    counts["register"], counts["sram"], counts["output"], rounds, width)
if differences:
    split = ", ".join("%d %s" % (sum(1 for k in differences if k[0] == kind), labels[kind]) for kind in kinds)
    names = sorted((k[1] for k in differences), key=natural)
    groups = {}
    for name in names:
        group = re.sub(r"\[\d+\]$", "", name)
        groups[group] = groups.get(group, 0) + 1
    busiest = sorted(groups, key=lambda g: -groups[g])[:5]
    fail("%d of %d endpoints differ from the reference (%s), for example %s; by signal %s; compared %s"
         % (len(differences), len(reference_points), split, ", ".join(names[:3]),
            ", ".join("%s %d bits" % (g, groups[g]) for g in busiest), compared))
result = "%d endpoints, every endpoint matches the reference (%s)" % (len(reference_points), compared)
with open(output_file, "w") as out:
    out.write(result + "\n")
print(result)
