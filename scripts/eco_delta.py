#!/usr/bin/env python3
"""Delta of a functional change between a routed netlist and a new synthesis.

The released design's final netlist keeps every cell; the new synthesis of
the patched RTL supplies the logic of the registers that are new or whose
next state changed. Each net in the fan-in cone of such a register is
simulated on weighted random values of the registers, ports and macro
outputs that both netlists share, and a net whose values equal those of a
net of the released netlist is taken from there. Only the cells behind the
nets that have no equal become new cells. The released cells that then
drive nothing are listed for removal.

Equal values over random patterns are not a proof: the ECO netlist is
proved equal to the new synthesis and to the RTL afterwards.

Writes a delta file of tab-separated lines:
  net     NEW_NET
  cell    NAME  MASTER  ROLE  UNIT          (ROLE: register or logic)
  pin     NAME  PIN  NET
  connect CELL  PIN  NET                    (a released register's new input)
  remove  CELL  MASTER
  clock   REGISTER  PEER                    (a released register of the same unit on the same clock net)
  leaves  REGISTER  NET..                   (the clock nets of all such registers in the released layout)
"""

import argparse
import gzip
import hashlib
import re
import sys
from collections import defaultdict

import numpy as np

WORDS = 256          # 16,384 patterns
EXAMPLE_WORDS = 16   # the last 1,024 patterns hold counterexamples of the prover
CONSTANT_SLACK = 12  # a net with fewer ones or zeros than this is not matched
PROBABILITIES = (0.5, 0.5, 0.25, 0.75, 0.1, 0.9, 0.03, 0.97)


# Liberty: each cell's pins, directions, output functions and whether it stores

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                next_open = text.find("{", index)
                next_close = text.find("}", index)
                if next_open != -1 and next_open < next_close:
                    depth += 1
                    index = next_open + 1
                else:
                    depth -= 1
                    index = next_close + 1
            body = text[start:index]
            cells.setdefault(name, parse_cell(body))
    return cells


def parse_cell(body):
    cell = {"inputs": [], "outputs": {}, "stores": False}
    if re.search(r"\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(", body) or "clock_gating_integrated_cell" in body:
        cell["stores"] = True
    if re.search(r"\bis_macro_cell\s*:\s*true", body) or "memory" in body[:2000]:
        cell["stores"] = True
    for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        pin = match.group(1)
        chunk = body[match.end():match.end() + 4000]
        direction = re.search(r"direction\s*:\s*(\w+)", chunk)
        if not direction:
            continue
        if direction.group(1) == "input":
            cell["inputs"].append(pin)
        elif direction.group(1) == "output":
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk.split("timing")[0].split("internal_power")[0])
            cell["outputs"][pin] = function.group(1) if function else None
    for match in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)", body):
        cell["stores"] = True
    return cell


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "ONES", re.sub(r"\b0\b", "ZEROS", expression))
    return compile(expression, "<liberty>", "eval")


# Verilog netlists as written by synthesis and by the layout tool

def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    instances = {}
    aliases = {}
    for statement in split_statements(text):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("module", "endmodule", "wire", "reg", "supply0", "supply1"):
            if head == "module":
                statement = statement.split(")", 1)[-1].strip()
                if not statement:
                    continue
                head = statement.split(None, 1)[0]
            else:
                continue
        if head in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, re.S)
            for name in match.group(5).split(","):
                name = name.strip()
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = match.group(1)
                else:
                    ports[name] = match.group(1)
            continue
        if head == "assign":
            match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)", statement)
            aliases[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"eco_delta: unparsed statement in {path}: {statement[:120]}")
        master, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
            if net.strip():
                pins[pin] = net_name(net)
        instances[name.lstrip("\\")] = (master, pins)
    return ports, instances, aliases


def split_statements(text):
    statement = []
    escaped = False
    for character in text:
        if escaped:
            if character.isspace():
                escaped = False
            statement.append(character)
            continue
        if character == "\\":
            escaped = True
        if character == ";":
            yield "".join(statement)
            statement = []
        else:
            statement.append(character)


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


class Netlist:
    def __init__(self, path, cells):
        self.ports, self.instances, aliases = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.alias = aliases
        self.instances = {name: entry for name, entry in self.instances.items() if entry[0] in cells or entry[1]}
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if cell is None and not pins:
                continue
            if cell is None:
                raise SystemExit(f"eco_delta: no Liberty cell {master} for {name}")
            for pin, net in pins.items():
                net = self.resolve(net)
                pins[pin] = net
                if pin in cell["outputs"]:
                    self.driver[net] = (name, pin)
                elif pin in cell["inputs"]:
                    self.loads[net].append((name, pin))

    def resolve(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def is_register(self, name):
        return self.cells[self.instances[name][0]]["stores"]


# Simulation on shared random sources

class Values:
    """Weighted random words for each source; the last words carry counterexamples."""

    def __init__(self, seed):
        self.seed = seed
        self.cache = {}
        self.examples = []

    def add_example(self, assignment):
        if len(self.examples) >= EXAMPLE_WORDS * 64:
            raise SystemExit("eco_delta: too many counterexamples")
        self.examples.append(assignment)
        self.final = {}

    def source(self, key):
        base = self.random(key)
        if not self.examples:
            return base
        if key not in self.final:
            array = base.copy()
            for index, assignment in enumerate(self.examples):
                if key in assignment:
                    word = WORDS - EXAMPLE_WORDS + index // 64
                    bit = np.uint64(1 << (index % 64))
                    if assignment[key]:
                        array[word] |= bit
                    else:
                        array[word] &= ~bit
            self.final[key] = array
        return self.final[key]

    def random(self, key):
        if key not in self.cache:
            digest = hashlib.sha256(f"{self.seed}/{key}".encode()).digest()
            generator = np.random.default_rng(int.from_bytes(digest[:8], "little"))
            blocks = len(PROBABILITIES)
            chunk = WORDS // blocks
            parts = []
            order = generator.permutation(blocks)
            for block in range(blocks):
                probability = PROBABILITIES[order[block]]
                bits = generator.random((chunk, 64)) < probability
                parts.append(np.packbits(bits, axis=1, bitorder="little").view(np.uint64).reshape(chunk))
            self.cache[key] = np.concatenate(parts)
        return self.cache[key]


ONES = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF))
ZEROS = np.zeros(WORDS, dtype=np.uint64)


def simulate(netlist, values, compiled):
    """Values of every net: sources from shared keys, logic in topological order."""
    value = {}
    for port, direction in netlist.ports.items():
        if direction == "input":
            value[port] = values.source(f"port/{port}")
    value["1'b0"] = ZEROS
    value["1'b1"] = ONES
    # nets that nothing drives read 0, as the checks take them
    for net in netlist.loads:
        if net not in value and net not in netlist.driver:
            value[net] = ZEROS
    pending = {}
    ready = []
    for name, (master, pins) in netlist.instances.items():
        cell = netlist.cells[master]
        if not cell["outputs"]:
            continue
        if cell["stores"] or any(function is None for function in cell["outputs"].values()):
            for pin in cell["outputs"]:
                if pin in pins:
                    value[pins[pin]] = values.source(f"cell/{name}/{pin}")
            continue
        needed = {pins[pin] for pin in cell["inputs"] if pin in pins}
        pending[name] = needed
    waiting = defaultdict(list)
    for name, needed in pending.items():
        missing = [net for net in needed if net not in value]
        if missing:
            for net in missing:
                waiting[net].append(name)
            pending[name] = set(missing)
        else:
            ready.append(name)
    while ready:
        name = ready.pop()
        master, pins = netlist.instances[name]
        cell = netlist.cells[master]
        scope = {"ONES": ONES, "ZEROS": ZEROS}
        for pin in cell["inputs"]:
            scope[pin] = value.get(pins.get(pin), ZEROS)
        for pin, function in cell["outputs"].items():
            if pin not in pins:
                continue
            result = eval(compiled[(master, pin)], {}, scope)
            net = pins[pin]
            value[net] = result
            for follower in waiting.pop(net, []):
                pending[follower].discard(net)
                if not pending[follower]:
                    ready.append(follower)
    stuck = [name for name, needed in pending.items() if needed and any(n not in value for n in needed)]
    if stuck:
        raise SystemExit(f"eco_delta: {len(stuck)} cells in a loop or undriven, e.g. {stuck[:3]}")
    return value


# Cones as SMT-LIB formulas over the shared sources, for the prover

def expression_to_smt(text, terms):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+&|()]|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        items = [parse_and()]
        while peek() in ("+", "|"):
            take()
            items.append(parse_and())
        return items[0] if len(items) == 1 else "(or " + " ".join(items) + ")"

    def parse_and():
        items = [parse_unary()]
        while peek() in ("*", "&"):
            take()
            items.append(parse_unary())
        return items[0] if len(items) == 1 else "(and " + " ".join(items) + ")"

    def parse_unary():
        token = take()
        if token == "!":
            return "(not " + parse_unary() + ")"
        if token == "(":
            inner = parse_or()
            if take() != ")":
                raise SystemExit(f"eco_delta: unbalanced function {text}")
            return inner
        if token == "1":
            return "true"
        if token == "0":
            return "false"
        return terms[token]

    result = parse_or()
    if position != len(tokens):
        raise SystemExit(f"eco_delta: unparsed function {text}")
    return result


def smt_name(text):
    return "|" + text.replace("|", "/").replace("\\", "/") + "|"


class Cones:
    """SMT definitions of nets of one netlist, each written once."""

    def __init__(self, netlist, prefix, source_key):
        self.netlist = netlist
        self.prefix = prefix
        self.source_key = source_key
        self.defined = {}
        self.sources = {}
        self.lines = []

    def term(self, net):
        if net == "1'b0":
            return "false"
        if net == "1'b1":
            return "true"
        if net in self.defined:
            return self.defined[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.defined:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                if current in self.netlist.ports:
                    self.defined[current] = self.source(f"port/{current}")
                else:
                    self.defined[current] = "false"
                stack.pop()
                continue
            name, pin = driver
            master, pins = self.netlist.instances[name]
            cell = self.netlist.cells[master]
            if cell["stores"] or cell["outputs"][pin] is None:
                self.defined[current] = self.source(self.source_key(name, pin))
                stack.pop()
                continue
            inputs = [pins[p] for p in cell["inputs"] if p in pins]
            waiting = [n for n in inputs if n not in self.defined and n not in ("1'b0", "1'b1")]
            if waiting:
                stack.extend(waiting)
                continue
            terms = {p: (self.term(pins[p]) if p in pins else "false") for p in cell["inputs"]}
            identifier = smt_name(f"{self.prefix}:{current}")
            self.lines.append(f"(define-fun {identifier} () Bool {expression_to_smt(cell['outputs'][pin], terms)})")
            self.defined[current] = identifier
            stack.pop()
        return self.defined[net]

    def source(self, key):
        identifier = smt_name(f"s:{key}")
        if key not in self.sources:
            self.sources[key] = identifier
            self.lines.append(f"(declare-const {identifier} Bool)")
        return identifier


def prove(pairs, released, patched, solver):
    """Each pair (patched net, released net) proved equal, or a counterexample."""
    keys = {}
    old_cones = Cones(released, "o", lambda name, pin: f"cell/{name}/{pin}")
    new_cones = Cones(patched, "n", lambda name, pin: f"cell/{name}/{pin}")
    new_cones.sources = old_cones.sources
    new_cones.lines = old_cones.lines
    script = []
    checks = []
    for new_net, old_net in pairs:
        before = len(old_cones.sources)
        left = new_cones.term(new_net)
        right = old_cones.term(old_net)
        script.extend(old_cones.lines)
        old_cones.lines.clear()
        script.append("(push 1)")
        script.append(f"(assert (distinct {left} {right}))")
        script.append("(check-sat)")
        script.append("(get-model)")
        script.append("(pop 1)")
        checks.append((new_net, old_net))
    import subprocess
    result = subprocess.run(solver + ["-in"], input="\n".join(script) + "\n", capture_output=True, text=True)
    output = result.stdout
    verdicts = []
    position = 0
    for check in checks:
        match = re.compile(r"\s*(sat|unsat|unknown)\b").match(output, position)
        if not match:
            raise SystemExit(f"eco_delta: the prover gave no verdict for {check}: {output[position:position + 200]} {result.stderr[:200]}")
        verdict = match.group(1)
        position = match.end()
        # the model, or the error that there is none, as one balanced expression
        depth = 0
        start = output.index("(", position)
        index = start
        while True:
            character = output[index]
            if character == "|":
                index = output.index("|", index + 1)
            elif character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        model = output[start:index + 1]
        position = index + 1
        if verdict == "unknown":
            raise SystemExit(f"eco_delta: the prover could not decide {check}")
        assignment = None
        if verdict == "sat":
            assignment = {}
            for name, value in re.findall(r"\(define-fun \|s:([^|]*)\| \(\) Bool\s+(true|false)\)", model):
                assignment[name] = value == "true"
        verdicts.append((check, assignment))
    return verdicts


def signature(array):
    return hashlib.blake2b(array.tobytes(), digest_size=16).digest()


def popcount(array):
    return int(np.unpackbits(array.view(np.uint8)).sum())


def unit_of(name):
    parts = name.split(".")
    return parts[0] if len(parts) > 1 else ""


def glob_match(pattern, name):
    expression = re.escape(pattern).replace(r"\*", ".*")
    return re.fullmatch(expression, name) is not None


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--released", required=True, help="final netlist of the released layout")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--changed", nargs="*", default=[],
                        help="released registers whose next state may change (glob); the rest must not")
    parser.add_argument("--output", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--solver", default="z3", help="SMT-LIB solver that reads a script on standard input with -in")
    parser.add_argument("--rounds", type=int, default=12)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    compiled = {}
    for master, cell in cells.items():
        for pin, function in cell["outputs"].items():
            if function is not None:
                compiled[(master, pin)] = compile_function(function)

    released = Netlist(arguments.released, cells)
    patched = Netlist(arguments.patched, cells)
    print(f"eco_delta: released {len(released.instances)} cells, new synthesis {len(patched.instances)} cells")

    old_registers = {name for name in released.instances if released.is_register(name)}
    new_registers = {name for name in patched.instances if patched.is_register(name)}
    added = sorted(new_registers - old_registers)
    gone = sorted(name for name in old_registers if name not in patched.instances
                  and released.instances[name][0].startswith(("SDF", "DFF")))
    if gone:
        raise SystemExit(f"eco_delta: {len(gone)} released registers are not in the new synthesis, e.g. {gone[:5]}")
    changed = sorted(name for name in old_registers & new_registers
                     if any(glob_match(pattern, name) for pattern in arguments.changed))
    for pattern in arguments.changed:
        if not any(glob_match(pattern, name) for name in changed):
            raise SystemExit(f"eco_delta: no register matches {pattern}")

    values = Values(arguments.seed)
    for round_number in range(1, arguments.rounds + 1):
        old_value = simulate(released, values, compiled)
        new_value = simulate(patched, values, compiled)

        # A register that is not listed must keep its next state on every pattern
        unexpected = []
        for name in sorted((old_registers & new_registers) - set(changed)):
            old_net = released.instances[name][1].get("D")
            new_net = patched.instances[name][1].get("D")
            if old_net is None or new_net is None:
                continue
            if not np.array_equal(old_value[old_net], new_value[new_net]):
                unexpected.append(name)
        if unexpected:
            raise SystemExit(f"eco_delta: next state differs on registers not listed as changed: {unexpected[:10]}")

        # Nets of the released netlist by their values
        # (a port's own net is left out: cells read it behind its input buffer)
        by_value = {}
        for net, array in old_value.items():
            if net not in released.driver:
                continue
            ones = popcount(array)
            if ones < CONSTANT_SLACK or ones > WORDS * 64 - CONSTANT_SLACK:
                continue
            key = signature(array)
            current = by_value.get(key)
            if current is None or (is_buffered(released, current) and not is_buffered(released, net)):
                by_value[key] = net

        # Walk back from the inputs of new and changed registers
        mapping = {}
        trivial = set()
        new_cells = set(added)
        frontier = []
        for name in added + changed:
            master, pins = patched.instances[name]
            for pin in cells[master]["inputs"]:
                if pin in pins and ((name in added and pin != "CLK") or pin == "D"):
                    frontier.append(pins[pin])
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen or net in ("1'b0", "1'b1"):
                continue
            seen.add(net)
            if patched.ports.get(net) == "input":
                # behind the port's input buffer, as the released cells read it
                mapping[net] = port_net(released, net)
                trivial.add(net)
                continue
            driver = patched.driver.get(net)
            if driver is None:
                raise SystemExit(f"eco_delta: net {net} of the new synthesis has no driver")
            cell_name, pin = driver
            if cell_name in added:
                continue
            if patched.is_register(cell_name) or cells[patched.instances[cell_name][0]]["outputs"][pin] is None:
                released_pins = released.instances.get(cell_name, (None, {}))[1]
                if pin not in released_pins:
                    raise SystemExit(f"eco_delta: {cell_name}/{pin} of the new synthesis is not in the released netlist")
                mapping[net] = released_pins[pin]
                trivial.add(net)
                continue
            array = new_value[net]
            ones = popcount(array)
            if CONSTANT_SLACK <= ones <= WORDS * 64 - CONSTANT_SLACK:
                match = by_value.get(signature(array))
                if match is not None:
                    mapping[net] = match
                    continue
            new_cells.add(cell_name)
            master, pins = patched.instances[cell_name]
            for input_pin in cells[master]["inputs"]:
                if input_pin in pins:
                    frontier.append(pins[input_pin])

        pairs = [(net, mapping[net]) for net in sorted(mapping) if net not in trivial]
        verdicts = prove(pairs, released, patched, [arguments.solver])
        refuted = [(check, assignment) for check, assignment in verdicts if assignment is not None]
        print(f"eco_delta: round {round_number}: {len(new_cells) - len(added)} logic cells, "
              f"{len(pairs)} nets matched by value, {len(pairs) - len(refuted)} proved, {len(refuted)} refuted")
        if not refuted:
            break
        for _, assignment in refuted:
            values.add_example(assignment)
    else:
        raise SystemExit(f"eco_delta: matches still refuted after {arguments.rounds} rounds")

    # Listed registers whose next state is proved unchanged keep their input
    kept = [name for name in changed
            if mapping.get(patched.instances[name][1]["D"]) == released.instances[name][1]["D"]]
    changed = [name for name in changed if name not in kept]
    print(f"eco_delta: {len(changed)} released registers change; {len(kept)} listed ones are proved unchanged")

    # Names: registers keep theirs, logic and nets get eco_ names
    cell_names = {}
    counter = 0
    for name in sorted(new_cells):
        if name in added:
            cell_names[name] = name
        else:
            cell_names[name] = f"eco_{counter}"
            counter += 1
    net_names = {}

    def released_net(net):
        if net in ("1'b0", "1'b1"):
            return net
        if net in mapping:
            return mapping[net]
        if net not in net_names:
            net_names[net] = f"eco_net_{len(net_names)}"
        return net_names[net]

    lines = []
    for name in sorted(new_cells, key=lambda item: cell_names[item]):
        master, pins = patched.instances[name]
        role = "register" if name in added else "logic"
        lines.append(("cell", cell_names[name], master, role, unit_of(name)))
        for pin in sorted(pins):
            if name in added and pin == "CLK":
                continue
            lines.append(("pin", cell_names[name], pin, released_net(pins[pin])))
    for name in changed:
        lines.append(("connect", name, "D", released_net(patched.instances[name][1]["D"])))

    # Each new register's clock: a released register of its own unit on the same clock net
    clock_loads = defaultdict(list)
    for name in sorted(old_registers & new_registers):
        clock = patched.instances[name][1].get("CLK")
        if clock is not None:
            clock_loads[clock].append(name)
    for name in added:
        clock = patched.instances[name][1]["CLK"]
        peers = clock_loads.get(clock, [])
        own = [peer for peer in peers if unit_of(peer) == unit_of(name)]
        if not own:
            raise SystemExit(f"eco_delta: no released register of unit {unit_of(name)} shares the clock of {name}")
        lines.append(("clock", name, own[0]))
        leaves = sorted({released.instances[peer][1]["CLK"] for peer in own})
        lines.append(("leaves", name, *leaves))

    # Released logic that no longer drives anything
    loads = {net: set(entries) for net, entries in released.loads.items()}
    for name in changed:
        loads[released.instances[name][1]["D"]].discard((name, "D"))
    used = set(mapping.values())
    removed = []
    queue = [released.instances[name][1]["D"] for name in changed]
    while queue:
        net = queue.pop()
        if net in used or loads.get(net) or net in released.ports:
            continue
        driver = released.driver.get(net)
        if driver is None:
            continue
        cell_name, _ = driver
        master, pins = released.instances[cell_name]
        if cells[master]["stores"] or cell_name in removed:
            continue
        if any(loads.get(pins[pin]) or pins[pin] in used for pin in cells[master]["outputs"] if pin in pins):
            continue
        removed.append(cell_name)
        for pin in cells[master]["inputs"]:
            if pin in pins:
                loads[pins[pin]].discard((cell_name, pin))
                queue.append(pins[pin])
    for name in sorted(removed):
        lines.append(("remove", name, released.instances[name][0]))

    with open(arguments.output, "w") as handle:
        handle.write("# Written by scripts/eco_delta.py: the delta between the released final netlist and the new synthesis\n")
        for net in sorted(net_names.values(), key=lambda item: int(item.split("_")[-1])):
            handle.write(f"net\t{net}\n")
        for line in lines:
            handle.write("\t".join(line) + "\n")
    logic = len(new_cells) - len(added)
    print(f"eco_delta: {len(added)} new registers, {logic} new logic cells, {len(net_names)} new nets, "
          f"{len(pairs)} nets of the released netlist proved equal and reused, {len(removed)} released cells removed")


def port_net(netlist, port):
    """The net that the released cells read for an input port: the output of
    the port's input buffer where it has one, else the port's own net."""
    buffers = sorted(name for name, pin in netlist.loads.get(port, [])
                     if netlist.instances[name][0].startswith("BUF"))
    if not buffers:
        return port
    master, pins = netlist.instances[buffers[0]]
    return pins["Y"]


def is_buffered(netlist, net):
    driver = netlist.driver.get(net)
    if driver is None:
        return False
    master = netlist.instances[driver[0]][0]
    return master.startswith(("BUF", "HB", "clkbuf")) or driver[0].startswith(("hold", "clkbuf", "split", "rebuffer", "wire"))


if __name__ == "__main__":
    main()
