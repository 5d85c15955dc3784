# ==============================================================================
# cones.py : changed registers and their new fan-in cones
# ==============================================================================
"""Compares release 1.0's synthesized top with the patched one and writes
the edit list that the ECO stage applies to 1.0's database.

usage: cones.py RELEASE_JSON PATCHED_JSON OUT_TCL

Both netlists are yosys JSON, flattened with '/' between levels, so a
register has the same name in both. A register's next state is its D
input's cone, traced back to ports, register outputs, macro pins and
constants. Cones are compared by structure (cell type, pin and input cone,
recursively, with buffers passed through and cells taken by function, not
size or threshold voltage), since gate and net names differ between the two
runs. A
register whose cone differs, or that only the patched netlist has, gets the
patched netlist's cone; the cones of all such registers are merged, so a
gate they share is copied once.
"""

import glob
import gzip
import hashlib
import json
import os
import random
import re
import sys

REGISTER = re.compile(r"^DFFHQNx[123]_ASAP7_75t_")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
MACROS = ("fakeregfile_64x64", "bbc_channel")

# Synthesis buffers ports and long nets differently from run to run, so a
# buffer counts as its input.
BUFFER = re.compile(r"^(BUFx|HB[1-4]x)")

# Synthesis also picks sizes and threshold voltages by timing, which differ
# with the design around a cone, so cells compare by function.
CELL_NAME = re.compile(r"^(\w+?)x(p?\d+)f?_ASAP7_75t_\w+$")


def function(cell_type):
    match = CELL_NAME.match(cell_type)
    return match.group(1) if match else cell_type


def liberty_functions():
    """Output pin functions of the kit's cells, as Python expressions on
    64-bit words, from the slow-corner Liberty files."""
    functions = {}
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    for path in sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_SS_*.lib*"))):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as channel:
            text = channel.read()
        for cell_text in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = cell_text.split(")", 1)[0].strip().strip('"')
            pins = {}
            for pin, body in re.findall(r"pin\s*\((\w+)\)\s*\{(.*?)\n\s{4}\}", cell_text, re.S):
                match = re.search(r'function\s*:\s*"([^"]*)"', body)
                if match and "direction : output" in body:
                    expression = match.group(1)
                    expression = expression.replace("!", " ~").replace("*", "&").replace("+", "|")
                    pins[pin] = expression
            functions[name] = pins
    return functions


MASK = (1 << 64) - 1
COMPILED = {}
SIMULATION_ROUNDS = 32
SKEW = (0, 0, 1, 1, 2, 2, 4, 4)


class Netlist:
    def __init__(self, path):
        data = json.load(open(path))
        top = data["modules"]["bbc_top"]
        self.cells = top["cells"]
        self.ports = top["ports"]
        self.driver = {}
        self.loads = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.driver[bit] = ("port", self.bit_name(name, index, len(port["bits"])))
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                raise SystemExit("cones: cell %s (%s) has no pin directions" % (name, cell["type"]))
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    pin_name = self.bit_name(pin, index, len(bits))
                    if directions[pin] == "output":
                        if bit in self.driver and not isinstance(bit, str):
                            raise SystemExit("cones: net bit %s has two drivers" % bit)
                        self.driver[bit] = ("cell", name, pin_name)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin_name))
        self.names = {}
        for name, net in top["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, str):
                    self.names.setdefault(bit, []).append(self.bit_name(name, index, len(net["bits"])))
        self.memo = {}

    @staticmethod
    def bit_name(name, index, width):
        return "%s[%d]" % (name, index) if width > 1 else name

    def kind(self, cell_name):
        cell_type = self.cells[cell_name]["type"]
        if cell_type in MACROS:
            return "macro"
        if SEQUENTIAL.match(cell_type):
            return "sequential"
        return "gate"

    def input_bits(self, cell_name):
        cell = self.cells[cell_name]
        pins = []
        for pin in sorted(cell["connections"]):
            if cell["port_directions"][pin] != "output":
                bits = cell["connections"][pin]
                for index, bit in enumerate(bits):
                    pins.append((self.bit_name(pin, index, len(bits)), bit))
        return pins

    def leaf(self, bit):
        """The leaf that drives a bit, or None for a gate's output."""
        if isinstance(bit, str):
            return "const:" + bit
        source = self.driver.get(bit)
        if source is None:
            return "undriven"
        if source[0] == "port":
            return "port:" + source[1]
        _, cell_name, pin = source
        kind = self.kind(cell_name)
        if kind == "sequential":
            return "reg:%s/%s" % (cell_name, pin)
        if kind == "macro":
            return "macro:%s/%s" % (cell_name, pin)
        return None

    def signature(self, bit):
        """Structural digest of a bit's cone, computed without recursion,
        since adder chains run thousands of gates deep."""
        leaf = self.leaf(bit)
        if leaf is not None:
            return leaf
        stack = [bit]
        visiting = set()
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            _, cell_name, pin = self.driver[current]
            inputs = self.input_bits(cell_name)
            pending = [b for _, b in inputs if self.leaf(b) is None and b not in self.memo]
            if pending:
                if current in visiting:
                    raise SystemExit("cones: combinational loop through %s" % cell_name)
                visiting.add(current)
                stack.extend(pending)
                continue
            if BUFFER.match(self.cells[cell_name]["type"]):
                input_bit = inputs[0][1]
                input_leaf = self.leaf(input_bit)
                self.memo[current] = input_leaf if input_leaf is not None else self.memo[input_bit]
                visiting.discard(current)
                stack.pop()
                continue
            parts = [function(self.cells[cell_name]["type"]), pin]
            for input_pin, input_bit in inputs:
                input_leaf = self.leaf(input_bit)
                parts.append("%s=%s" % (input_pin, input_leaf if input_leaf is not None
                                        else self.memo[input_bit]))
            self.memo[current] = hashlib.sha1("|".join(parts).encode()).hexdigest()
            visiting.discard(current)
            stack.pop()
        return self.memo[bit]

    def cone_gates(self, bit, found, stop=()):
        """Gates of a bit's cone, added to found with every gate after its
        inputs' gates, not going past the bits in stop."""
        stack = [(bit, False)]
        while stack:
            current, expanded = stack.pop()
            if self.leaf(current) is not None or (current in stop and current != bit):
                continue
            _, cell_name, _ = self.driver[current]
            if cell_name in found:
                continue
            if expanded:
                found[cell_name] = True
                continue
            stack.append((current, True))
            for _, input_bit in reversed(self.input_bits(cell_name)):
                stack.append((input_bit, False))

    def simulate(self, leaf_values, functions, bits):
        """Values of the given bits on 64 random patterns, with every leaf
        taking the value that leaf_values gives its name."""
        values = {}
        stack = list(bits)
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf == "const:0":
                    values[current] = 0
                elif leaf == "const:1":
                    values[current] = MASK
                else:
                    values[current] = leaf_values(leaf)
                stack.pop()
                continue
            _, cell_name, pin = self.driver[current]
            inputs = self.input_bits(cell_name)
            pending = [b for _, b in inputs if b not in values]
            if pending:
                stack.extend(pending)
                continue
            cell_type = self.cells[cell_name]["type"]
            expression = functions.get(cell_type, {}).get(pin)
            if expression is None:
                raise SystemExit("cones: no function for %s/%s" % (cell_type, pin))
            names = {input_pin: values[input_bit] for input_pin, input_bit in inputs}
            values[current] = eval(COMPILED.setdefault(expression, compile(expression.strip(), "f", "eval")),
                                   {}, names) & MASK
            stack.pop()
        return [values[bit] for bit in bits]

    def leaves(self, bit, found):
        stack = [bit]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            leaf = self.leaf(current)
            if leaf is not None:
                found.add(leaf)
                continue
            stack.extend(b for _, b in self.input_bits(self.driver[current][1]))

    def supports(self, bits, leaf_index):
        """The leaves that each bit depends on, as a bit mask over
        leaf_index, which grows with every new leaf name."""
        masks = {}
        stack = list(bits)
        while stack:
            current = stack[-1]
            if current in masks:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                masks[current] = 0 if leaf.startswith("const:") else \
                    1 << leaf_index.setdefault(leaf, len(leaf_index))
                stack.pop()
                continue
            inputs = [b for _, b in self.input_bits(self.driver[current][1])]
            pending = [b for b in inputs if b not in masks]
            if pending:
                stack.extend(pending)
                continue
            mask = 0
            for b in inputs:
                mask |= masks[b]
            masks[current] = mask
            stack.pop()
        return [masks[bit] for bit in bits]

    def registers(self):
        return {name: cell for name, cell in self.cells.items()
                if SEQUENTIAL.match(cell["type"])}

    def clock_source(self, cell_name):
        bit = self.cells[cell_name]["connections"]["CLK"][0]
        source = self.driver.get(bit)
        if source is None or source[0] == "port":
            return "port:" + (source[1] if source else "undriven")
        return "%s/%s" % (source[1], source[2])


def database_name(name):
    """Instance and net names as OpenROAD keeps them: brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


def main():
    release = Netlist(sys.argv[1])
    patched = Netlist(sys.argv[2])
    out_path = sys.argv[3]

    old_registers = release.registers()
    new_registers = patched.registers()

    for name, cell in new_registers.items():
        if not REGISTER.match(cell["type"]):
            if name not in old_registers or old_registers[name]["type"] != cell["type"]:
                raise SystemExit("cones: %s is a new or changed %s, which the ECO does not handle"
                                 % (name, cell["type"]))

    # Registers by next state
    changed, added, unchanged = [], [], 0
    for name in sorted(new_registers):
        cell = new_registers[name]
        if name not in old_registers:
            added.append(name)
            continue
        if not REGISTER.match(cell["type"]):
            unchanged += 1
            continue
        new_signature = patched.signature(cell["connections"]["D"][0])
        old_signature = release.signature(old_registers[name]["connections"]["D"][0])
        if new_signature != old_signature:
            changed.append(name)
        else:
            unchanged += 1
    removed = sorted(set(old_registers) - set(new_registers))

    # A cone that differs in structure may still compute the same next
    # state (synthesis restructures shared decode logic). Such registers
    # are compared on random leaf values and kept if every pattern agrees.
    # This is a screen, not a proof: the sign-off's equivalence check
    # proves the patched database against the patched netlist.
    functions = liberty_functions()
    seeds = {}

    # Rounds alternate fair and skewed words, so that decodes of several
    # leaves (an address, say) are hit too.
    def leaf_values(name):
        if name not in seeds:
            generator = random.Random(name + ":%d" % round_index)
            word = generator.getrandbits(64)
            for _ in range(SKEW[round_index % len(SKEW)]):
                word &= generator.getrandbits(64)
            if round_index % 2:
                word ^= MASK
            seeds[name] = word
        return seeds[name]

    differing = set()
    for round_index in range(SIMULATION_ROUNDS):
        seeds.clear()
        new_values = patched.simulate(leaf_values, functions,
                                      [patched.cells[n]["connections"]["D"][0] for n in changed])
        old_values = release.simulate(leaf_values, functions,
                                      [old_registers[n]["connections"]["D"][0] for n in changed])
        differing.update(n for n, new, old in zip(changed, new_values, old_values) if new != old)
    # A cone that reads a register of the patched netlist alone has changed
    for name in changed:
        leaves = set()
        patched.leaves(patched.cells[name]["connections"]["D"][0], leaves)
        if any(leaf.startswith("reg:") and leaf[4:].rsplit("/", 1)[0] in added for leaf in leaves):
            differing.add(name)
    same_function = [n for n in changed if n not in differing]
    changed = [n for n in changed if n in differing]

    # Outputs and macro inputs must keep their cones
    differing = []
    for name, port in patched.ports.items():
        if port["direction"] != "output":
            continue
        old_bits = release.ports.get(name, {}).get("bits", [])
        for index, bit in enumerate(port["bits"]):
            if index >= len(old_bits) or patched.signature(bit) != release.signature(old_bits[index]):
                differing.append("port %s[%d]" % (name, index))
    for name, cell in patched.cells.items():
        if cell["type"] not in MACROS:
            continue
        for pin, bit in patched.input_bits(name):
            old = dict(release.input_bits(name)).get(pin)
            if old is None or patched.signature(bit) != release.signature(old):
                differing.append("macro pin %s/%s" % (name, pin))
    if differing:
        raise SystemExit("cones: outputs or macro inputs changed, which the ECO does not handle: "
                         + ", ".join(differing[:20]))

    # Signals of the new cones that release 1.0's netlist already computes
    # are taken from its nets, found by their values on the same random
    # leaf values, so that only the logic that differs is copied. A match
    # is a screen, as above; constant signals are never matched, since a
    # rarely set decode reads constant on random patterns.
    all_gates = {}
    for name in changed + added:
        patched.cone_gates(patched.cells[name]["connections"]["D"][0], all_gates)
    cone_bits = [patched.cells[n]["connections"][p][0]
                 for n in all_gates for p in patched.cells[n]["connections"]
                 if patched.cells[n]["port_directions"][p] == "output"]
    release_bits = [release.cells[n]["connections"][p][0]
                    for n in release.cells if release.kind(n) == "gate"
                    for p in release.cells[n]["connections"]
                    if release.cells[n]["port_directions"][p] == "output"]
    new_words = {bit: [] for bit in cone_bits}
    old_words = {bit: [] for bit in release_bits}
    for round_index in range(SIMULATION_ROUNDS):
        seeds.clear()
        for bit, value in zip(cone_bits, patched.simulate(leaf_values, functions, cone_bits)):
            new_words[bit].append(value)
        for bit, value in zip(release_bits, release.simulate(leaf_values, functions, release_bits)):
            old_words[bit].append(value)
    # A match also needs the same leaves: a signal that is rarely set (a
    # decode) can agree with another on every pattern while it reads one
    # more leaf, which the sign-off's equivalence check found in an
    # earlier version of this list.
    leaf_index = {}
    old_support = dict(zip(release_bits, release.supports(release_bits, leaf_index)))
    new_support = dict(zip(cone_bits, patched.supports(cone_bits, leaf_index)))
    constant = ((0,) * SIMULATION_ROUNDS, (MASK,) * SIMULATION_ROUNDS)
    release_by_value = {}
    for bit, words in old_words.items():
        words = tuple(words)
        if words not in constant and release.names.get(bit):
            release_by_value.setdefault((words, old_support[bit]), []).append(bit)
    matched = {}
    for bit, words in new_words.items():
        words = (tuple(words), new_support[bit])
        if words in release_by_value:
            names = []
            for old_bit in release_by_value[words]:
                names += release.names[old_bit]
            names = sorted(set(names), key=lambda n: (n.count("/"), len(n), n))
            matched[bit] = [database_name(n) for n in names]

    # Gates of the new cones, each once
    gates = {}
    for name in changed + added:
        patched.cone_gates(patched.cells[name]["connections"]["D"][0], gates, matched)

    # Synthesis buffers are not copied: the ECO's own repair buffers the new
    # nets for their placed loads.
    def through_buffers(bit):
        while patched.leaf(bit) is None:
            _, cell_name, _ = patched.driver[bit]
            if not BUFFER.match(patched.cells[cell_name]["type"]):
                break
            bit = patched.input_bits(cell_name)[0][1]
        return bit

    def reference(bit):
        bit = through_buffers(bit)
        leaf = patched.leaf(bit)
        if leaf is None and bit in matched:
            return "match:" + "|".join(matched[bit])
        if leaf is None:
            return "net:eco1_net_%s" % bit
        if leaf.startswith("reg:") or leaf.startswith("macro:"):
            kind, path = leaf.split(":", 1)
            cell_name, pin = path.rsplit("/", 1)
            return "%s:%s/%s" % (kind, database_name(cell_name), pin)
        if leaf.startswith("port:"):
            return leaf
        if leaf in ("const:0", "const:1"):
            return leaf
        raise SystemExit("cones: a new cone reads %s" % leaf)

    lines = [
        "# Generated by flow/bbc_top_eco1/cones.py from the release's and the patched",
        "# synthesized netlists; the ECO stage reads it. Do not edit.",
        "",
        "set eco_registers_unchanged %d" % (unchanged + len(same_function)),
        "set eco_registers_changed {",
    ]
    for name in changed:
        cell = patched.cells[name]
        lines.append("  %s %s" % (tcl_word(database_name(name)),
                                   tcl_word(reference(cell["connections"]["D"][0]))))
    lines.append("}")
    lines.append("set eco_registers_added {")
    for name in added:
        cell = patched.cells[name]
        lines.append("  %s %s %s %s" % (tcl_word(database_name(name)), cell["type"],
                                        tcl_word(reference(cell["connections"]["D"][0])),
                                        tcl_word(database_name(patched.clock_source(name)))))
    lines.append("}")
    lines.append("set eco_registers_removed {")
    for name in removed:
        lines.append("  " + tcl_word(database_name(name)))
    lines.append("}")
    gates = [name for name in gates if not BUFFER.match(patched.cells[name]["type"])]
    lines.append("set eco_gates {")
    for name in gates:
        cell = patched.cells[name]
        pins = []
        for pin in sorted(cell["connections"]):
            bit = cell["connections"][pin][0]
            if cell["port_directions"][pin] == "output":
                if patched.loads.get(bit) or any(bit in p["bits"] for p in patched.ports.values()):
                    pins.append("%s %s" % (pin, tcl_word("net:eco1_net_%s" % bit)))
            else:
                pins.append("%s %s" % (pin, tcl_word(reference(bit))))
        lines.append("  %s %s {%s}" % (tcl_word("eco1_" + re.sub(r"[^A-Za-z0-9_]", "_", name)),
                                       cell["type"], " ".join(pins)))
    lines.append("}")
    open(out_path, "w").write("\n".join(lines) + "\n")

    print("cones: %d registers unchanged, %d of them in structure and %d on %d random patterns"
          % (unchanged + len(same_function), unchanged, len(same_function), 64 * SIMULATION_ROUNDS))
    print("cones: %d changed, %d added, %d removed; %d gates in the new cones, %d copied"
          % (len(changed), len(added), len(removed), len(all_gates), len(gates)))
    for name in changed:
        print("changed  " + name)
    for name in added:
        print("added    %s on %s" % (name, patched.clock_source(name)))
    for name in removed:
        print("removed  " + name)


if __name__ == "__main__":
    main()
