#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys

WORDS = 4
MASK = (1 << 64) - 1


def parse_liberty(path):
    functions = {}
    text = open(path).read()
    for match in re.finditer(r"\n\s*cell \((\w+)\) \{", text):
        end = text.find(" cell (", match.end())
        body = text[match.end():end if end > 0 else len(text)]
        pins = {}
        for pin in re.finditer(r'pin \((\w+)\) \{\s*direction : "?(\w+)"?;\s*function : "(.*?)";', body, re.S):
            if pin.group(2) == "output":
                pins[pin.group(1)] = pin.group(3)
        functions[match.group(1)] = pins
    functions["sg13g2_tiehi"] = {"L_HI": "1"}
    functions["sg13g2_tielo"] = {"L_LO": "0"}
    return functions


def compile_function(expression):
    tokens = re.findall(r"[A-Za-z_][A-Za-z_0-9]*|[01]|[!*+^()']", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def disjunction():
        node = exclusive()
        while peek() == "+":
            take()
            node = ("|", node, exclusive())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("^", node, conjunction())
        return node

    def conjunction():
        node = unary()
        while peek() not in (None, "+", "^", ")"):
            if peek() == "*":
                take()
            node = ("&", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("~", unary())
        if peek() == "(":
            take()
            node = disjunction()
            take()
        else:
            token = take()
            node = ("1", MASK if token == "1" else 0) if token in "01" else ("pin", token)
        while peek() == "'":
            take()
            node = ("~", node)
        return node

    return disjunction()


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "1":
        return node[1]
    if kind == "~":
        return ~evaluate(node[1], values) & MASK
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    return left & right if kind == "&" else left | right if kind == "|" else left ^ right


def parse_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", body, re.S)}
        cells[name.lstrip("\\")] = (master, pins)
    return cells


class Netlist:
    def __init__(self, path, functions, renames):
        self.functions = functions
        self.cells = {renames.get(name, name): cell for name, cell in parse_netlist(path).items()}
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            outputs = functions.get(master, {})
            for pin, net in pins.items():
                if pin in outputs or (master.startswith("RM_") and "DOUT" in pin) or pin == "GCLK":
                    self.driver[net] = (name, pin)
        self.trees = {}
        self.register_names = {name for name, (master, pins) in self.cells.items()
                                if "D" in pins and self.sequential(master)}

    def sequential(self, master):
        functions = self.functions.get(master)
        return not functions or any(f in ("IQ", "IQN") for f in functions.values())

    def leaf(self, net):
        # the name of the point a net comes from when it is not a gate output
        if net in ("1'b0", "1'h0"):
            return "constant 0"
        if net in ("1'b1", "1'h1"):
            return "constant 1"
        source = self.driver.get(net)
        if source is None:
            return "port " + net
        name, pin = source
        master = self.cells[name][0]
        if self.sequential(master) or master.startswith("RM_"):
            return f"{name}.{pin}"
        return None

    def value(self, net, inputs, memo):
        if net in memo:
            return memo[net]
        leaf = self.leaf(net)
        if leaf is not None:
            result = inputs(leaf)
        else:
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            key = (master, pin)
            if key not in self.trees:
                self.trees[key] = compile_function(self.functions[master][pin])
            values = {p: self.value(n, inputs, memo) for p, n in pins.items() if p not in self.functions[master]}
            result = evaluate(self.trees[key], values)
        memo[net] = result
        return result

    def leaves(self, net, seen):
        if net in seen:
            return set()
        seen.add(net)
        leaf = self.leaf(net)
        if leaf is not None:
            return {leaf}
        name, _ = self.driver[net]
        master, pins = self.cells[name]
        found = set()
        for pin, other in pins.items():
            if pin not in self.functions[master]:
                found |= self.leaves(other, seen)
        return found


def stimulus(leaf, word):
    digest = hashlib.sha256(f"{leaf} {word}".encode()).digest()
    return int.from_bytes(digest[:8], "little")


def signature(netlist, register, paired):
    net = netlist.cells[register][1]["D"]
    own = f"{register}.Q"
    for leaf in netlist.leaves(net, set()):
        name = leaf.rsplit(".", 1)[0]
        if name in netlist.cells and name in netlist.register_names and name != register and name not in paired:
            return None
    result = []
    for word in range(WORDS):
        def inputs(leaf, word=word):
            name = leaf.rsplit(".", 1)[0]
            if leaf == own:
                return stimulus("own", word)
            return stimulus(paired.get(name, name) + leaf[len(name):], word)
        result.append(netlist.value(net, inputs, {}))
    return tuple(result)


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("gold")
    parser.add_argument("gate")
    parser.add_argument("--flops", help="spare flops of the gate netlist and the registers that they implement")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    functions = parse_liberty(options.liberty)
    renames = {}
    if options.flops:
        for line in open(options.flops):
            if len(line.split()) == 2:
                old, new = line.split()
                renames[old] = new
    gold = Netlist(options.gold, functions, {})
    gate = Netlist(options.gate, functions, renames)
    common = gold.register_names & gate.register_names
    spare = re.compile(r"^(spare_|scan_lockup_)")
    open_gold = sorted(gold.register_names - common)
    open_gate = sorted(name for name in gate.register_names - common if not spare.match(name))

    # Synthesis names the flops of a mapped memory in the order that it meets
    # them, so a change elsewhere can swap their names. A register left without
    # a partner of its own name is paired with the one whose D input computes
    # the same function of the registers already paired, found by simulation.
    # The equivalence check then proves each pair.
    gold_pairs = {name: name for name in common}
    gate_pairs = {name: name for name in common}
    progress = True
    while progress and open_gold:
        progress = False
        gold_signatures = {}
        for name in open_gold:
            key = signature(gold, name, {n: n for n in gold_pairs})
            if key is not None:
                gold_signatures.setdefault(key, []).append(name)
        gate_signatures = {}
        for name in open_gate:
            key = signature(gate, name, {n: gate_pairs[n] for n in gate_pairs})
            if key is not None:
                gate_signatures.setdefault(key, []).append(name)
        for key, names in gold_signatures.items():
            partners = gate_signatures.get(key, [])
            if len(names) == 1 and len(partners) == 1:
                gold_pairs[names[0]] = partners[0]
                gate_pairs[partners[0]] = names[0]
                open_gold.remove(names[0])
                open_gate.remove(partners[0])
                progress = True

    with open(options.out, "w") as stream:
        for name in sorted(gold_pairs):
            if gold_pairs[name] != name:
                stream.write(f"{name} {gold_pairs[name]}\n")
    paired = sum(1 for name in gold_pairs if gold_pairs[name] != name)
    print(f"pair registers: {len(common)} by name, {paired} by function, {len(open_gold)} synthesized and "
          f"{len(open_gate)} changed left without a partner")
    for name in open_gold[:10]:
        print(f"pair registers: no partner for {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
