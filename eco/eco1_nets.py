#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco1_nets.py : locate the token eligibility nets by simulation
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

# ============================================================================
# Cell functions and netlists
# ============================================================================

functions = {}
text = open(liberty_file).read()
for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
    name = block.split(")")[0].strip().strip('"')
    for pin, function in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]*)"', block):
        expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
        # The clock gate's output rests on its internal latch and is left free
        if "int_" in expression:
            continue
        expression = re.sub(r"\b1\b", "ONES", re.sub(r"\b0\b", "ZERO", expression))
        functions.setdefault(name, {})[pin] = expression


def plain(name):
    return name.strip().lstrip("\\").strip()


class Netlist:
    def __init__(self, path):
        source = open(path).read()
        body = source[source.index(");") + 2:]
        self.drivers = {}
        self.loads = {}
        self.cells = {}
        self.flops = {}
        self.macros = {}
        pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
        pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|\\\S+\s|[^()\s]*)\s*\)", re.S)
        for match in pattern.finditer(body):
            master, instance, pins = match.group(1), plain(match.group(2)), match.group(3)
            connections = {}
            for pin, value in pin_pattern.findall(pins):
                value = value.strip()
                if value.startswith("{"):
                    connections[pin] = [plain(n) for n in re.findall(r"\\\S+\s|[^,{}\s]+", value[1:-1])]
                elif value:
                    connections[pin] = plain(value)
            if master.startswith("RM_"):
                self.macros[instance] = connections
                continue
            self.cells[instance] = (master, connections)
            if master.startswith("sg13g2_sdf") or master.startswith("sg13g2_df"):
                self.flops[instance] = connections
                continue
            outputs = functions.get(master, {})
            for pin, net in connections.items():
                if pin in outputs:
                    self.drivers[net] = (instance, master, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def evaluate(self, values, net, free):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            if top not in self.drivers:
                values[top] = free(top)
                stack.pop()
                continue
            instance, master, pin = self.drivers[top]
            connections = self.cells[instance][1]
            expression = functions[master][pin]
            names = set(re.findall(r"[A-Za-z_]\w*", expression)) - {"ONES", "ZERO"}
            missing = [connections[n] for n in names if connections[n] not in values]
            if missing:
                stack.extend(missing)
                continue
            scope = {n: values[connections[n]] for n in names}
            scope.update(ONES=mask, ZERO=0)
            values[top] = eval(expression, {}, scope) & mask
            stack.pop()
        return values[net]

    def gate(self, instance, values, replaced):
        master, connections = self.cells[instance]
        pin = [p for p in connections if p in functions[master]][0]
        expression = functions[master][pin]
        scope = {n: replaced.get(n, values[connections[n]]) for n in connections if n != pin}
        scope.update(ONES=mask, ZERO=0)
        return eval(expression, {}, scope) & mask


# ============================================================================
# Random state
# ============================================================================

def bucket_names(p, q):
    regulator = "g_port[%d].u_regulator" % p
    return {
        "tokens": ["%s.g_bucket[%d].tokens[%d]" % (regulator, q, i) for i in range(24)],
        "rate": ["%s.g_program[%d].rate_value[%d]" % (regulator, q, i) for i in range(17)],
        "nonempty": "g_port[%d].u_queue.g_nonempty[%d]" % (p, q),
        "full": "g_port[%d].u_queue.g_full[%d]" % (p, q),
    }


def pack(vector):
    value = 0
    for index, bit in enumerate(vector):
        value |= bit << index
    return value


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


def eligibility(tokens, rate):
    carry = ((tokens & 0xFFFF) + (rate & 0xFFFF)) >> 16
    return 1 if (rate >> 16) or carry or (tokens >> 16) else 0


# Register values by name, the same for both netlists
def random_state(seed):
    rng = random.Random(seed)
    state = {}
    terms = {}
    for p in range(ports):
        for q in range(queues):
            names = bucket_names(p, q)
            samples = bucket_samples(rng)
            for i in range(24):
                state[names["tokens"][i]] = pack([(tokens >> i) & 1 for tokens, _ in samples])
            for i in range(17):
                state[names["rate"][i]] = pack([(rate >> i) & 1 for _, rate in samples])
            terms[(p, q)] = pack([eligibility(tokens, rate) for tokens, rate in samples])
    return state, terms


def register_name(instance):
    return instance.split("$")[0]


def start_values(netlist, state, seed):
    values = {}
    for instance, connections in netlist.flops.items():
        name = register_name(instance)
        if name not in state:
            state[name] = random.Random("%s %d" % (name, seed)).getrandbits(width)
        if "Q" in connections:
            values[connections["Q"]] = state[name]
    for instance, connections in netlist.macros.items():
        for pin in ("A_DOUT", "B_DOUT"):
            for index, net in enumerate(connections.get(pin, [])):
                values[net] = random.Random("%s %s %d %d" % (instance, pin, index, seed)).getrandbits(width)
    return values


def free_input(seed):
    return lambda net: random.Random("%s %d" % (net, seed)).getrandbits(width)


# ============================================================================
# Signature match
# ============================================================================

design = Netlist(netlist_file)
for name in bucket_names(0, 0)["tokens"] + [bucket_names(0, 0)["nonempty"], bucket_names(0, 0)["full"]]:
    if not any(register_name(i) == name for i in design.flops):
        sys.exit("no register %s in %s" % (name, netlist_file))

candidates = None
for round_index in range(rounds):
    state, terms = random_state(round_index)
    values = start_values(design, state, round_index)
    for net in list(design.drivers):
        design.evaluate(values, net, free_input(round_index))
    found = {}
    for (p, q), term in terms.items():
        ready = term & state[bucket_names(p, q)["nonempty"]]
        for kind, reference in (("ready", ready), ("term", term)):
            for polarity, wanted in (("true", reference), ("inverted", reference ^ mask)):
                found[((p, q), kind, polarity)] = {n for n in design.drivers if values[n] == wanted}
    if candidates is None:
        candidates = found
    else:
        candidates = {key: candidates[key] & found[key] for key in candidates}

# ============================================================================
# Patch points
# ============================================================================

outputs_of = {}
for net, (instance, _, _) in design.drivers.items():
    outputs_of.setdefault(instance, []).append(net)


def fanout(net):
    seen = set()
    stack = [net]
    while stack:
        for instance, _ in design.loads.get(stack.pop(), []):
            for output in outputs_of.get(instance, []):
                if output not in seen:
                    seen.add(output)
                    stack.append(output)
    return seen


# A net fed by another match of the same queue (a buffered copy, or the
# ready term behind the token term) changes with it and is left alone.
roots = {}
missing = []
for p in range(ports):
    for q in range(queues):
        matches = {}
        for kind in ("ready", "term"):
            for polarity in ("true", "inverted"):
                for net in candidates[((p, q), kind, polarity)]:
                    matches[net] = (kind, polarity)
        if not matches:
            missing.append((p, q))
            continue
        reached = set()
        for net in matches:
            reached |= fanout(net)
        roots[(p, q)] = [(net,) + matches[net] for net in sorted(matches) if net not in reached]
if missing:
    sys.exit("no eligibility net found for queues %s" % missing)

# Synthesis can fold a copy of the token term into a gate that reads the
# same nets as the term's own gate (the granted candidate, say). Then one
# input of the term's gate is patched, for that gate and every such copy.
state, terms = random_state(100)
values = start_values(design, state, 100)
for net in list(design.drivers):
    design.evaluate(values, net, free_input(100))

points = []
for (p, q), nets in roots.items():
    names = bucket_names(p, q)
    full = state[names["full"]]
    nonempty = state[names["nonempty"]]
    for net, kind, polarity in nets:
        instance, master, pin = design.drivers[net]
        connections = design.cells[instance][1]
        inputs = {n: v for n, v in connections.items() if n != pin}
        copies = [i for i, (m, c) in design.cells.items()
                  if i != instance and m in functions and len(inputs) > 1
                  and set(inputs.values()) <= set(c.values())]
        if not copies:
            points.append((p, q, kind + ("" if polarity == "true" else "_inverted"), net, "*", names))
            continue
        extra = (full & nonempty) if kind == "ready" else full
        if polarity == "true":
            wanted = values[net] | extra
        else:
            wanted = ((values[net] ^ mask) | extra) ^ mask
        choice = None
        for input_pin, input_net in sorted(inputs.items()):
            for change, patched in (("input_and_not_full", values[input_net] & ~full & mask),
                                    ("input_or_full", values[input_net] | full)):
                if design.gate(instance, values, {input_pin: patched}) == wanted:
                    choice = (change, input_net)
                    break
            if choice:
                break
        if choice is None:
            sys.exit("queue %d %d: no input of %s carries the patch" % (p, q, instance))
        points.append((p, q, choice[0], choice[1], " ".join([instance] + copies), names))

# ============================================================================
# Check against the patched RTL's synthesis
# ============================================================================

# Every register input, SRAM input and output of the patched netlist must
# match the synthesized patched RTL over random states.
reference = Netlist(reference_file)


def patched_value(old, function, full, nonempty):
    if function == "ready":
        return old | (full & nonempty)
    if function == "ready_inverted":
        return old & ~(full & nonempty) & mask
    if function in ("term", "input_or_full"):
        return old | full
    if function in ("term_inverted", "input_and_not_full"):
        return old & ~full & mask
    raise ValueError(function)


def endpoints(netlist, values, seed):
    result = {}
    free = free_input(seed)
    for instance, connections in netlist.flops.items():
        if instance.startswith("spare_"):
            continue
        result[register_name(instance)] = netlist.evaluate(values, connections["D"], free)
    for instance, connections in netlist.macros.items():
        for pin, nets in connections.items():
            if pin.endswith("DOUT") or pin.endswith("CLK"):
                continue
            for index, net in enumerate(nets if isinstance(nets, list) else [nets]):
                result[(instance, pin, index)] = netlist.evaluate(values, net, free)
    return result


differences = set()
for round_index in range(rounds):
    seed = 200 + round_index
    state, _ = random_state(seed)
    golden = endpoints(reference, start_values(reference, dict(state), seed), seed)

    # Patched values of the patch points, then every endpoint with the
    # moved loads reading them
    values = start_values(design, state, seed)
    free = free_input(seed)
    patched = {}
    redirect = {}
    for p, q, function, net, consumers, names in points:
        old = design.evaluate(values, net, free)
        patched[net] = patched_value(old, function, state[names["full"]], state[names["nonempty"]])
        for instance, pin in design.loads.get(net, []):
            if consumers == "*" or instance in consumers.split():
                redirect[(instance, pin)] = net
    trial = start_values(design, state, seed)
    for (instance, pin), net in redirect.items():
        design.cells[instance][1][pin] = net + "$eco1"
        trial[net + "$eco1"] = patched[net]
    try:
        revised = endpoints(design, trial, seed)
    finally:
        for (instance, pin), net in redirect.items():
            design.cells[instance][1][pin] = net
    if set(golden) != set(revised):
        sys.exit("register names differ between %s and %s" % (netlist_file, reference_file))
    differences |= {str(k) for k in golden if golden[k] != revised[k]}

# ============================================================================
# Report
# ============================================================================

with open(output_file + ".new", "w") as out:
    for p, q, function, net, consumers, names in points:
        out.write("%d %d %s {%s} {%s} {%s} {%s}\n" % (p, q, function, net, consumers,
                                                      names["nonempty"], names["full"]))
for p, q, function, net, consumers, names in points:
    print("%d %d %-18s %-10s %s" % (p, q, function, net, consumers))
if differences:
    sys.exit("%d endpoints differ from the patched RTL, for example %s"
             % (len(differences), ", ".join(sorted(differences)[:5])))
os.replace(output_file + ".new", output_file)
print("%d patch points, every endpoint matches the patched RTL" % len(points))
