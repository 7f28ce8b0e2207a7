#!/usr/bin/env python3
"""Find the decoded nets that the iteration-limit flags take, by their function of named registers."""

import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    sys.exit(subprocess.run(["openroad", "-python", "-exit", __file__, *sys.argv[1:]]).returncode)

sys.path.insert(0, str(Path(__file__).resolve().parent))
from pair_registers import MASK, compile_function, evaluate, parse_liberty  # noqa: E402

WORDS = 64
EXHAUSTIVE = 16
DEPTH = 8
FANOUT = 8


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Design:
    def __init__(self, block, functions):
        self.block = block
        self.functions = functions
        self.driver = {}
        for inst in block.getInsts():
            outputs = functions.get(inst.getMaster().getName(), {})
            for iterm in inst.getITerms():
                if iterm.isOutputSignal() and iterm.getNet() is not None:
                    self.driver[iterm.getNet().getName()] = (inst, iterm.getMTerm().getName(), outputs)
        self.trees = {}

    def register(self, name):
        inst = self.block.findInst(escaped(name))
        if inst is None:
            sys.exit(f"trace: no register {name}")
        return inst

    def q_net(self, name):
        net = self.register(name).findITerm("Q").getNet()
        if net is None:
            sys.exit(f"trace: {name} has no Q net")
        return net.getName()

    def gate(self, net):
        # a combinational cell drives the net, else None
        source = self.driver.get(net)
        if source is None:
            return None
        inst, pin, outputs = source
        function = outputs.get(pin)
        if function is None or function in ("IQ", "IQN"):
            return None
        return source

    def leaves(self, net, seen, depth=0):
        if net in seen:
            return seen[net]
        source = self.gate(net)
        if source is None or depth > 3 * DEPTH:
            result = frozenset([net])
        else:
            inst, pin, outputs = source
            result = frozenset()
            for iterm in inst.getITerms():
                name = iterm.getMTerm().getName()
                if iterm.isInputSignal() and name not in outputs and iterm.getNet() is not None:
                    result |= self.leaves(iterm.getNet().getName(), seen, depth + 1)
        seen[net] = result
        return result

    def value(self, net, inputs, memo):
        if net in memo:
            return memo[net]
        if net in inputs:
            result = inputs[net]
        else:
            inst, pin, outputs = self.gate(net)
            key = (inst.getMaster().getName(), pin)
            if key not in self.trees:
                self.trees[key] = compile_function(outputs[pin])
            if self.trees[key][0] == "1":
                result = self.trees[key][1]
            else:
                values = {}
                for iterm in inst.getITerms():
                    name = iterm.getMTerm().getName()
                    if iterm.isInputSignal() and name not in outputs:
                        values[name] = self.value(iterm.getNet().getName(), inputs, memo)
                result = evaluate(self.trees[key], values)
        memo[net] = result
        return result

    def fanout(self, nets):
        # nets reached forward from the given ones through combinational cells
        found = set()
        front = set(nets)
        for _ in range(DEPTH):
            following = set()
            for name in front:
                net = self.block.findNet(name)
                for iterm in net.getITerms():
                    if not iterm.isInputSignal():
                        continue
                    inst = iterm.getInst()
                    outputs = self.functions.get(inst.getMaster().getName(), {})
                    for other in inst.getITerms():
                        if other.isOutputSignal() and other.getNet() is not None:
                            function = outputs.get(other.getMTerm().getName())
                            if function and function not in ("IQ", "IQN"):
                                following.add(other.getNet().getName())
            following -= found
            found |= following
            front = following
        return found

    def loads(self, net):
        return sum(1 for iterm in self.block.findNet(net).getITerms() if iterm.isInputSignal())


def matches(design, bits, draw, expected, candidates):
    # Every candidate whose value equals the expected one on all vectors: all
    # input values up to 16 bits, random ones drawn from the care set above.
    seen = {}
    sources = {net for net, inverted in bits.values()}
    alive = [net for net in candidates if design.leaves(net, seen) <= sources and design.gate(net) is not None]
    keys = list(bits)
    exhaustive = len(keys) <= EXHAUSTIVE
    for word in range((1 << len(keys)) // 64 + 1 if exhaustive else WORDS):
        if not alive:
            break
        if exhaustive:
            codes = [(64 * word + lane) % (1 << len(keys)) for lane in range(64)]
            vectors = [{key: (code >> index) & 1 for index, key in enumerate(keys)} for code in codes]
        else:
            generator = random.Random(word)
            vectors = [draw(generator) for _ in range(64)]
        inputs = {net: 0 for net in sources}
        want = 0
        for lane, values in enumerate(vectors):
            for key, (net, inverted) in bits.items():
                if values[key] ^ inverted:
                    inputs[net] |= 1 << lane
            if expected(values):
                want |= 1 << lane
        memo = {}
        alive = [net for net in alive if design.value(net, inputs, memo) == want]
    return alive


# The kit's flops reset to 0 only, so synthesis stores a bit that resets to
# 1 inverted. Such bits are given here by the register's reset value.
def bus(design, pattern, width, reset=0):
    return {(pattern, bit): (design.q_net(pattern.format(bit)), (reset >> bit) & 1) for bit in range(width)}


def number(values, pattern, width):
    return sum(values[(pattern, bit)] << bit for bit in range(width))


def random_bits(keys):
    return lambda generator: {key: generator.getrandbits(1) for key in keys}


def choose(design, signal, found, table):
    if not found:
        sys.exit(f"trace: no net computes {signal}")
    best = sorted(found, key=lambda net: (design.loads(net), net))[0]
    if design.loads(best) >= FANOUT:
        sys.exit(f"trace: {signal} is on {best}, which already drives {design.loads(best)} loads")
    inst, pin, _ = design.driver[best]
    table.append((signal, best, inst.getName(), inst.getMaster().getName(), len(found)))
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("liberty")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, options.database)
    design = Design(db.getChip().getBlock(), parse_liberty(options.liberty))
    table = []

    # loop sequencer, binary state with FINISH at 8
    state = bus(design, "u_loop_sequencer.state[{}]_reg", 4)
    found = matches(design, state, random_bits(state), lambda v: number(v, "u_loop_sequencer.state[{}]_reg", 4) != 8,
                    design.fanout(net for net, inverted in state.values()))
    choose(design, "finish_n", found, table)

    iteration = bus(design, "u_loop_sequencer.iteration[{}]_reg", 8)
    iter_limit = bus(design, "u_reg_file.iter_limit[{}]_reg", 8, reset=8)
    bits = {**iteration, **iter_limit}

    def below_limit(values):
        limit = number(values, "u_reg_file.iter_limit[{}]_reg", 8)
        return number(values, "u_loop_sequencer.iteration[{}]_reg", 8) < max(limit, 1)

    # Compares are tested near their edge as well, since random words are seldom close.
    def near(pattern_a, pattern_b, width):
        keys = list(bits)

        def draw(generator):
            values = {key: generator.getrandbits(1) for key in keys}
            if generator.random() < 0.5:
                b = number(values, pattern_b, width)
                a = max(0, min((1 << width) - 1, b + generator.randint(-2, 2)))
                for bit in range(width):
                    values[(pattern_a, bit)] = (a >> bit) & 1
            return values
        return draw

    found = matches(design, bits, near("u_loop_sequencer.iteration[{}]_reg", "u_reg_file.iter_limit[{}]_reg", 8), below_limit,
                    design.fanout(net for net, inverted in bits.values()))
    choose(design, "below_limit", found, table)

    residual = bus(design, "u_loop_sequencer.residual_value[{}]_reg", 32)
    level = bus(design, "u_reg_file.level[{}]_reg", 32, reset=2684)
    bits = {**residual, **level}
    found = matches(design, bits, near("u_loop_sequencer.residual_value[{}]_reg", "u_reg_file.level[{}]_reg", 32),
                    lambda v: not number(v, "u_loop_sequencer.residual_value[{}]_reg", 32) < number(v, "u_reg_file.level[{}]_reg", 32),
                    design.fanout(net for net, inverted in bits.values()))
    choose(design, "not_converged", found, table)

    # chain selects, in the polarity that each flag's gate form takes
    chain = bus(design, "u_loop_sequencer.active_chain[{}]_reg", 2)
    candidates = design.fanout(net for net, inverted in chain.values())
    for index, (signal, wanted) in enumerate([("chain_select_0", True), ("chain_select_n_1", False),
                                              ("chain_select_2", True), ("chain_select_n_3", False)]):
        found = matches(design, chain, random_bits(chain),
                        lambda v, c=index, w=wanted: (number(v, "u_loop_sequencer.active_chain[{}]_reg", 2) == c) == w, candidates)
        choose(design, signal, found, table)

    # register address 0x05
    address = bus(design, "u_reg_bridge.acc_addr[{}]_reg", 8)
    found = matches(design, address, random_bits(address), lambda v: number(v, "u_reg_bridge.acc_addr[{}]_reg", 8) == 5,
                    design.fanout(net for net, inverted in address.values()))
    choose(design, "status_address", found, table)

    # The register file's state is one-hot with the idle bit stored inverted.
    # Its REGISTER bit is the one set from idle by a valid access to the
    # register region, acc_addr[11:8] at 0.
    states = {}
    index = 0
    while design.block.findInst(escaped(f"u_reg_file.state[{index}]_reg")) is not None:
        states[("state", index)] = (design.q_net(f"u_reg_file.state[{index}]_reg"), 0)
        index += 1
    if len(states) < 3:
        sys.exit(f"trace: u_reg_file.state has {len(states)} flops")
    valid = {("valid", 0): (design.q_net("u_reg_bridge.acc_valid_reg"), 0)}
    region = {("region", bit - 8): (design.q_net(f"u_reg_bridge.acc_addr[{bit}]_reg"), 0) for bit in range(8, 12)}
    bits = {**states, **valid, **region}
    found_states = []
    for register in range(len(states)):
        data = design.register(f"u_reg_file.state[{register}]_reg").findITerm("D").getNet().getName()
        for idle in range(len(states)):
            if idle == register:
                continue
            expected = lambda v, i=idle: (not v[("state", i)]) and v[("valid", 0)] and not any(v[("region", b)] for b in range(4))
            if matches(design, bits, random_bits(bits), expected, [data]):
                found_states.append((register, idle))
    if len(found_states) != 1:
        sys.exit(f"trace: {len(found_states)} register-file state flops load like the REGISTER state, not one: {found_states}")
    register_state = found_states[0][0]
    write = (design.q_net("u_reg_bridge.acc_write_reg"), 0)
    bits = {("state", register_state): states[("state", register_state)], ("write", 0): write}
    found = matches(design, bits, random_bits(bits), lambda v: v[("state", register_state)] and not v[("write", 0)],
                    design.fanout(net for net, inverted in bits.values()))
    choose(design, "register_read", found, table)

    with open(options.out, "w") as stream:
        for signal, net, driver, master, count in table:
            stream.write(f"{signal} {net} {driver} {master}\n")
    for signal, net, driver, master, count in table:
        print(f"trace: {signal:18s} {net:28s} {master:18s} of {count} nets with its function")
    print(f"trace: register file state REGISTER is u_reg_file.state[{register_state}], idle is bit {found_states[0][1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
