"""Boolean functions of netlist cones: SMT proofs with z3, and mapping of small functions onto spare kinds."""
import collections
import itertools
import os
import pathlib
import re
import subprocess
import tempfile


class LogicError(Exception):
    pass


FUNCTION_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][A-Za-z0-9_]*)|(?P<const>[01])|(?P<op>[!'()*&+|^]))")


def parse_function(text):
    """A Liberty function as nested tuples: ("var", pin), ("const", bit), ("not", x), ("and"|"or"|"xor", [...])."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise LogicError(f"cannot read the function '{text}'")
        position = match.end()
        kind = match.lastgroup
        tokens.append((kind, match.group(kind)))
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else (None, None)

    def primary():
        nonlocal index
        kind, value = peek()
        if kind == "op" and value == "!":
            index += 1
            node = ("not", primary())
        elif kind == "op" and value == "(":
            index += 1
            node = expression()
            if peek() != ("op", ")"):
                raise LogicError(f"unbalanced parentheses in '{text}'")
            index += 1
        elif kind == "name":
            index += 1
            node = ("var", value)
        elif kind == "const":
            index += 1
            node = ("const", int(value))
        else:
            raise LogicError(f"unexpected '{value}' in '{text}'")
        while peek() == ("op", "'"):
            index += 1
            node = ("not", node)
        return node

    def term():
        nonlocal index
        items = [primary()]
        while True:
            kind, value = peek()
            if kind == "op" and value in "*&":
                index += 1
                items.append(primary())
            elif kind in ("name", "const") or (kind == "op" and value in "!("):
                items.append(primary())
            else:
                break
        return items[0] if len(items) == 1 else ("and", items)

    def xor_term():
        nonlocal index
        items = [term()]
        while peek() == ("op", "^"):
            index += 1
            items.append(term())
        node = items[0]
        for item in items[1:]:
            node = ("xor", [node, item])
        return node

    def expression():
        nonlocal index
        items = [xor_term()]
        while peek()[0] == "op" and peek()[1] in "+|":
            index += 1
            items.append(xor_term())
        return items[0] if len(items) == 1 else ("or", items)

    node = expression()
    if index != len(tokens):
        raise LogicError(f"cannot read the end of '{text}'")
    return node


def smt_of(node, names):
    kind = node[0]
    if kind == "var":
        if node[1] not in names:
            raise LogicError(f"pin {node[1]} has no net")
        return names[node[1]]
    if kind == "const":
        return "true" if node[1] else "false"
    if kind == "not":
        return f"(not {smt_of(node[1], names)})"
    parts = " ".join(smt_of(item, names) for item in node[1])
    return f"({kind} {parts})"


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    results = [evaluate(item, values) for item in node[1]]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return results[0] ^ results[1]


class Leaves:
    """SMT names of cone leaves, shared by every design that is compared."""

    def __init__(self):
        self.names = {}
        self.keys = {}

    def name(self, key):
        if key not in self.names:
            name = f"x{len(self.names)}"
            self.names[key] = name
            self.keys[name] = key
        return self.names[key]


class Encoder:
    """SMT definitions of the nets of one design, by a prefix of its own."""

    def __init__(self, design, functions, leaves, prefix, leaf_key=None):
        self.design = design
        self.functions = functions
        self.leaves = leaves
        self.prefix = prefix
        self.leaf_key = leaf_key or (lambda key: key)
        self.defined = {}
        self.definitions = {}
        self.parsed = {}
        self.support = {}

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.parsed:
            text = self.functions.get(master, {}).get(pin)
            if text is None:
                raise LogicError(f"no Liberty function for {master}/{pin}")
            self.parsed[key] = parse_function(text)
        return self.parsed[key]

    def leaf(self, net):
        """The leaf key of a net that starts a cone, or None for a gate output."""
        if net in ("1'b0", "1'b1"):
            return ("const", net[-1])
        driver = self.design.driver.get(net)
        if driver is None:
            return ("undriven", self.prefix, net)
        if driver[0] == "port":
            return ("port", driver[1])
        if driver[0] == "assign":
            return None
        _, name, pin = driver
        kind = self.design.kind[name]
        if kind == "tie":
            return ("const", "0" if self.design.function[name] == "TIELO" else "1")
        if kind in ("register", "macro"):
            return self.leaf_key((kind, name, pin))
        return None

    def inputs(self, net):
        driver = self.design.driver[net]
        if driver[0] == "assign":
            return [driver[1]]
        return list(self.design.inputs[driver[1]].values())

    def term(self, net):
        """SMT name of a net, defining its cone as needed."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.defined:
                stack.pop()
                continue
            key = self.leaf(current)
            if key is not None:
                if key[0] == "const":
                    self.defined[current] = "true" if key[1] == "1" else "false"
                    self.support[current] = frozenset()
                else:
                    name = self.leaves.name(key)
                    self.defined[current] = name
                    self.support[current] = frozenset([name])
                stack.pop()
                continue
            missing = [inner for inner in self.inputs(current) if inner not in self.defined]
            if missing:
                if len(stack) > 4 * len(self.design.driver) + 100:
                    raise LogicError(f"{self.design.path}: loop through {current}")
                stack.extend(missing)
                continue
            driver = self.design.driver[current]
            if driver[0] == "assign":
                self.defined[current] = self.defined[driver[1]]
                self.support[current] = self.support[driver[1]]
            else:
                _, name, pin = driver
                pins = self.design.inputs[name]
                body = smt_of(self.function(self.design.master(name), pin),
                              {inner_pin: self.defined[inner] for inner_pin, inner in pins.items()})
                smt_name = f"{self.prefix}{len(self.definitions)}"
                self.definitions[smt_name] = body
                self.defined[current] = smt_name
                self.support[current] = frozenset().union(*(self.support[inner] for inner in pins.values()))
            stack.pop()
        return self.defined[net]

    def closure(self, names):
        """Definitions that the given SMT names need, in order of definition."""
        needed = set()
        stack = [name for name in names if name in self.definitions]
        while stack:
            name = stack.pop()
            if name in needed:
                continue
            needed.add(name)
            for inner in re.findall(rf"\b{re.escape(self.prefix)}\d+\b", self.definitions[name]):
                if inner not in needed:
                    stack.append(inner)
        return sorted(needed, key=lambda name: int(name[len(self.prefix):]))


LEAF_NAME = re.compile(r"\bx\d+(?:_2)?\b")


def leaf_order(name):
    number, _, copy = name[1:].partition("_")
    return (int(number), copy)


class Solver:
    """Batches of questions to z3, one process a batch."""

    def __init__(self, leaves, timeout_s=20, work=None):
        self.leaves = leaves
        self.timeout_ms = int(timeout_s * 1000)
        self.work = work
        self.calls = 0

    def run(self, definitions, questions, model_of=None):
        """Each question is an SMT formula that must be unsatisfiable for a proof.

        Returns one of "unsat", "sat" or "unknown" a question, and for a
        satisfiable one the values of the leaves named in model_of.
        """
        lines = ["(set-option :produce-models true)", f"(set-option :timeout {self.timeout_ms})"]
        declared = set()
        for text in list(definitions.values()) + list(questions):
            declared.update(LEAF_NAME.findall(text))
        model_of = sorted(set(model_of or []) | declared, key=leaf_order)
        for name in model_of:
            lines.append(f"(declare-const {name} Bool)")
        for name, text in definitions.items():
            lines.append(f"(define-fun {name} () Bool {text})")
        for formula in questions:
            lines.append("(push 1)")
            lines.append(f"(assert {formula})")
            lines.append("(check-sat)")
            lines.append(f"(get-value ({' '.join(model_of)}))" if model_of else "(get-value (true))")
            lines.append("(pop 1)")
        self.calls += 1
        with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False, dir=self.work) as file:
            file.write("\n".join(lines) + "\n")
            path = file.name
        try:
            result = subprocess.run(["z3", "-smt2", path], capture_output=True, text=True,
                                    timeout=60 + len(questions) * self.timeout_ms / 1000)
        except FileNotFoundError:
            raise LogicError("z3 is not on PATH")
        except subprocess.TimeoutExpired:
            raise LogicError(f"z3 did not finish {len(questions)} questions in time")
        finally:
            os.unlink(path)
        answers = []
        text = result.stdout
        position = 0
        verdict = re.compile(r"^(sat|unsat|unknown)\s*$", re.M)
        for _ in questions:
            match = verdict.search(text, position)
            if not match:
                raise LogicError(f"z3 gave no answer: {result.stdout[-300:]} {result.stderr[-300:]}")
            position = match.end()
            values = {}
            if match.group(1) == "sat":
                start = text.index("(", position)
                depth = 0
                end = start
                for end in range(start, len(text)):
                    depth += {"(": 1, ")": -1}.get(text[end], 0)
                    if depth == 0:
                        break
                for name, value in re.findall(r"\((x\d+(?:_2)?) (true|false)\)", text[start:end + 1]):
                    values[name] = 1 if value == "true" else 0
                position = end + 1
            answers.append((match.group(1), values))
        return answers

    def run_named(self, definitions, questions, names):
        return self.run(definitions, questions, model_of=names)


# spare kinds as functions of their inputs, for the mapper and the patch
SPARE_GATES = {
    "INV": ("INVx2_ASAP7_75t_L", ["A"], "Y", "!A"),
    "BUF": ("BUFx2_ASAP7_75t_L", ["A"], "Y", "A"),
    "NAND2": ("NAND2x1_ASAP7_75t_L", ["A", "B"], "Y", "!(A*B)"),
    "NOR2": ("NOR2x1_ASAP7_75t_L", ["A", "B"], "Y", "!(A+B)"),
    "AOI21": ("AOI21x1_ASAP7_75t_L", ["A1", "A2", "B"], "Y", "!(A1*A2+B)"),
    "OAI21": ("OAI21x1_ASAP7_75t_L", ["A1", "A2", "B"], "Y", "!((A1+A2)*B)"),
    "XNOR2": ("XNOR2x1_ASAP7_75t_L", ["A", "B"], "Y", "!(A*!B+!A*B)"),
    "AO22": ("AO22x1_ASAP7_75t_L", ["A1", "A2", "B1", "B2"], "Y", "A1*A2+B1*B2"),
}


def prime_cover(ones, dont_cares, width):
    """A small sum of products for a function of up to eight inputs (Quine-McCluskey, greedy cover)."""
    if not ones:
        return []
    terms = {(minterm, 0) for minterm in set(ones) | set(dont_cares)}
    primes = set()
    while terms:
        merged = set()
        used = set()
        grouped = collections.defaultdict(list)
        for value, mask in terms:
            grouped[mask].append(value)
        for mask, values in grouped.items():
            present = set(values)
            for value in values:
                for bit in range(width):
                    flag = 1 << bit
                    if mask & flag or value & flag:
                        continue
                    partner = value | flag
                    if partner in present:
                        merged.add((value, mask | flag))
                        used.add((value, mask))
                        used.add((partner, mask))
        primes |= terms - used
        terms = merged
    remaining = set(ones)
    cover = []

    def covers(prime, minterm):
        value, mask = prime
        return (minterm & ~mask) == value

    while remaining:
        best = max(sorted(primes), key=lambda prime: (sum(covers(prime, m) for m in remaining), bin(prime[1]).count("1")))
        cover.append(best)
        remaining = {m for m in remaining if not covers(best, m)}
    return cover


def blif_of_cone(gates, inputs):
    """BLIF rows for a cone given as (output, function node, {pin: source}) in order of evaluation."""
    lines = []
    for output, node, pins in gates:
        names = sorted(pins)
        rows = []
        for minterm in range(1 << len(names)):
            values = {pin: minterm >> index & 1 for index, pin in enumerate(names)}
            if evaluate(node, values):
                rows.append("".join(str(values[pin]) for pin in names) + " 1")
        lines.append(".names " + " ".join(pins[pin] for pin in names) + f" {output}")
        lines.extend(rows)
    return lines


def map_function(inputs, ones, dont_cares, costs, work, name="g", structure=None):
    """Gates of spare kinds for one function of the given inputs, by ABC's mapper.

    Returns a list of (kind, {pin: source}) in order, where a source is an
    input name or the index of an earlier gate, and the index of the output
    gate (or an input name when the function is a wire).
    """
    width = len(inputs)
    if structure is None and not ones:
        return [], ("const", 0)
    if structure is None and len(ones) + len(dont_cares) == 1 << width:
        return [], ("const", 1)
    cover = prime_cover(ones, dont_cares, width)
    if structure is None and len(cover) == 1 and bin(cover[0][1]).count("1") == width - 1:
        value, mask = cover[0]
        index = next(bit for bit in range(width) if not mask >> bit & 1)
        if value >> index & 1:
            return [], inputs[index]
        return [("INV", {"A": inputs[index]})], 0
    all_ones = len(ones) + len(dont_cares) == 1 << width and ones
    lines = [f".model {name}", ".inputs " + " ".join(f"i{index}" for index in range(width)), ".outputs f"]
    if structure is not None:
        lines.extend(structure)
    elif not cover:
        lines.append(".names f")
    elif all_ones and cover == [(0, (1 << width) - 1)]:
        lines.append(".names f\n1")
    else:
        lines.append(".names " + " ".join(f"i{index}" for index in range(width)) + " f")
        for value, mask in cover:
            row = "".join("-" if mask >> bit & 1 else str(value >> bit & 1) for bit in range(width))
            lines.append(f"{row} 1")
    lines.append(".end")
    genlib = []
    for kind, (master, pins, output, formula) in SPARE_GATES.items():
        if kind not in costs:
            continue
        body = formula.replace("*", "*")
        genlib.append(f"GATE {kind} {costs[kind]:.2f} {output}={body};")
        for pin in pins:
            genlib.append(f"PIN {pin} UNKNOWN 1 999 1 0 1 0")
    genlib.append("GATE ZERO 0 Y=CONST0;")
    genlib.append("GATE ONE 0 Y=CONST1;")
    folder = pathlib.Path(tempfile.mkdtemp(dir=work))
    (folder / "in.blif").write_text("\n".join(lines) + "\n")
    (folder / "spares.genlib").write_text("\n".join(genlib) + "\n")
    script = ("read_library spares.genlib; read_blif in.blif; strash; "
              "dch; map -a; strash; dch; map -a; write_blif out.blif")
    result = subprocess.run(["yosys-abc", "-c", script], cwd=folder, capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"), timeout=120)
    out = folder / "out.blif"
    if result.returncode != 0 or not out.exists():
        raise LogicError(f"ABC could not map {name}: {result.stdout[-400:]} {result.stderr[-400:]}")
    gates = []
    driver = {f"i{index}": inputs[index] for index in range(width)}
    pending = []
    for line in out.read_text().replace("\\\n", " ").splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == ".gate":
            kind = fields[1]
            pins = dict(field.split("=", 1) for field in fields[2:])
            pending.append((kind, pins))
        elif fields[0] == ".names" and len(fields) == 3:
            pending.append(("WIRE", {"A": fields[1], "Y": fields[2]}))
    # order gates by dependence
    placed = True
    while pending and placed:
        placed = False
        for item in list(pending):
            kind, pins = item
            output_pin = "Y"
            sources = {pin: net for pin, net in pins.items() if pin != output_pin}
            if all(net in driver for net in sources.values()):
                if kind == "WIRE":
                    driver[pins["Y"]] = driver[sources["A"]]
                elif kind in ("ZERO", "ONE"):
                    driver[pins["Y"]] = ("const", 1 if kind == "ONE" else 0)
                else:
                    gates.append((kind, {pin: driver[net] for pin, net in sources.items()}))
                    driver[pins["Y"]] = len(gates) - 1
                pending.remove(item)
                placed = True
    if pending or "f" not in driver:
        raise LogicError(f"ABC's netlist for {name} could not be read back")
    return gates, driver["f"]


def truth_of(gates, output, inputs, values):
    """Value of a mapped function for one assignment of its inputs."""
    result = []
    for kind, pins in gates:
        formula = parse_function(SPARE_GATES[kind][3])
        pin_values = {}
        for pin, source in pins.items():
            if isinstance(source, int):
                pin_values[pin] = result[source]
            elif isinstance(source, tuple):
                pin_values[pin] = source[1]
            else:
                pin_values[pin] = values[source]
        result.append(evaluate(formula, pin_values))
    if isinstance(output, int):
        return result[output]
    if isinstance(output, tuple):
        return output[1]
    return values[output]


def check_mapping(gates, output, inputs, ones, dont_cares):
    for minterm in range(1 << len(inputs)):
        if minterm in dont_cares:
            continue
        values = {name: minterm >> index & 1 for index, name in enumerate(inputs)}
        if truth_of(gates, output, inputs, values) != (minterm in ones):
            raise LogicError(f"the mapped function differs from its table at minterm {minterm}")


def rename(text, suffix):
    """A copy of SMT text whose leaves and definitions carry a suffix."""
    return re.sub(r"\b([xbc]\d+)\b", lambda match: match.group(1) + suffix, text)


class Evaluator:
    """Values of nets on a set of patterns, each leaf a bit vector."""

    def __init__(self, encoder, leaf_values, width):
        self.encoder = encoder
        self.leaf_values = leaf_values
        self.width = width
        self.mask = (1 << width) - 1
        self.values = {}

    def leaf(self, name):
        return self.leaf_values[name]

    def value(self, net):
        encoder = self.encoder
        design = encoder.design
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = encoder.leaf(current)
            if key is not None:
                if key[0] == "const":
                    self.values[current] = self.mask if key[1] == "1" else 0
                else:
                    self.values[current] = self.leaf_values[encoder.leaves.name(key)]
                stack.pop()
                continue
            missing = [inner for inner in encoder.inputs(current) if inner not in self.values]
            if missing:
                stack.extend(missing)
                continue
            driver = design.driver[current]
            if driver[0] == "assign":
                self.values[current] = self.values[driver[1]]
            else:
                _, name, pin = driver
                pins = {inner_pin: self.values[inner] for inner_pin, inner in design.inputs[name].items()}
                self.values[current] = self.bits(encoder.function(design.master(name), pin), pins)
            stack.pop()
        return self.values[net]

    def bits(self, node, values):
        kind = node[0]
        if kind == "var":
            return values[node[1]]
        if kind == "const":
            return self.mask if node[1] else 0
        if kind == "not":
            return ~self.bits(node[1], values) & self.mask
        results = [self.bits(item, values) for item in node[1]]
        if kind == "and":
            value = self.mask
            for item in results:
                value &= item
            return value
        if kind == "or":
            value = 0
            for item in results:
                value |= item
            return value
        return results[0] ^ results[1]
