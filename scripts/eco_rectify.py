"""Patch logic for a changed RTL: each changed endpoint and new register is rebuilt from base nets."""
import collections
import random

import eco_logic
from eco_logic import LogicError

PATTERNS = 2048
MAX_SUPPORT = 8


class Target:
    """The next-state function of a changed endpoint or a new register, on the changed netlist."""

    def __init__(self, key, net, enable=None, state=None, old=None, register=None):
        self.key = key
        self.net = net
        self.enable = enable
        self.state = state
        self.old = old
        self.register = register

    def smt(self, encoder):
        data = encoder.term(self.net)
        if self.enable is None:
            return data
        enable = encoder.term(self.enable)
        state = encoder.leaves.name(("register", self.register, self.state))
        return f"(ite {enable} {data} (not {state}))"

    def nets(self):
        return [net for net in (self.net, self.enable) if net is not None]

    def value(self, evaluator):
        data = evaluator.value(self.net)
        if self.enable is None:
            return data
        enable = evaluator.value(self.enable)
        state = ~evaluator.leaf(evaluator.encoder.leaves.name(("register", self.register, self.state))) & evaluator.mask
        return (enable & data) | (~enable & state & evaluator.mask)


class Rectifier:
    def __init__(self, patch, functions, solver_timeout, work, log):
        self.patch = patch
        self.base = patch.base
        self.changed = patch.changed
        self.leaves = eco_logic.Leaves()
        self.base_encoder = eco_logic.Encoder(self.base, functions, self.leaves, "b")
        self.changed_encoder = eco_logic.Encoder(self.changed, functions, self.leaves, "c")
        self.functions = functions
        self.solver = eco_logic.Solver(self.leaves, solver_timeout, work)
        self.work = work
        self.log = log
        self.random = random.Random(1)

    # endpoints
    def prove_equal(self, pairs, batch=64):
        """Proof for each (key, base net, changed net): True, False, or None when undecided."""
        verdicts = {}
        items = list(pairs)
        for start in range(0, len(items), batch):
            chunk = items[start:start + batch]
            questions = []
            for key, base_net, changed_net in chunk:
                questions.append(f"(xor {self.base_encoder.term(base_net)} {self.changed_encoder.term(changed_net)})")
            definitions = self.definitions(questions)
            for (key, _, _), (answer, _) in zip(chunk, self.solver.run(definitions, questions)):
                verdicts[key] = {"unsat": True, "sat": False}.get(answer)
        return verdicts

    def definitions(self, formulas):
        names = set()
        for formula in formulas:
            for prefix in ("b", "c"):
                names.update(token for token in formula.replace("(", " ").replace(")", " ").split()
                             if token[:1] == prefix and token[1:].isdigit())
        result = {}
        for encoder in (self.base_encoder, self.changed_encoder):
            for name in encoder.closure([name for name in names if name[0] == encoder.prefix]):
                result[name] = encoder.definitions[name]
        return result

    # targets
    def targets(self, comparison, endpoint_nets):
        """Changed endpoints and the next state of every new register."""
        result = []
        for key in comparison["changed"]:
            # The old function is offered at the endpoint itself, after any hold
            # buffers, so that a patch that keeps it leaves those buffers on the
            # old paths and gives its new inputs no hold delay they do not need.
            target = Target(key, self.patch.changed_points[key], old=self.patch.base_points[key])
            target.entry = self.reconnection_net(key)
            result.append(target)
        registers = sorted({key.rsplit("/", 1)[0] for key in comparison["new"] if "/" in key})
        for name in registers:
            inputs = self.changed.inputs[name]
            if "D" not in inputs:
                raise LogicError(f"new register {name} has no D input")
            clock = inputs.get("CLK")
            enable, root_clock = self.clock_enable(clock)
            target = Target(f"{name}/D", inputs["D"], enable=enable,
                            state="QN", register=name)
            target.clock = root_clock
            result.append(target)
        return result

    def reconnection_net(self, key):
        if "/" in key:
            name, pin = key.rsplit("/", 1)
            net = self.base.inputs[name][pin]
        else:
            net = key
        while True:
            driver = self.base.driver.get(net)
            if (driver is None or driver[0] != "pin" or self.base.kind[driver[1]] != "buffer"
                    or len(self.base.loads[net]) != 1):
                return net
            net = next(iter(self.base.inputs[driver[1]].values()))

    def clock_enable(self, clock):
        """The enable of the clock gate that drives a register, and the ungated clock, if there is one."""
        driver = self.changed.driver.get(clock)
        while driver and driver[0] == "pin" and self.changed.kind[driver[1]] == "buffer":
            clock = next(iter(self.changed.inputs[driver[1]].values()))
            driver = self.changed.driver.get(clock)
        if driver and driver[0] == "pin" and self.changed.function[driver[1]].startswith("ICG"):
            pins = self.changed.inputs[driver[1]]
            return pins["ENA"], pins["CLK"]
        return None, clock

    # candidates
    def cone_nets(self, encoder, net, depth):
        result = []
        seen = set()
        frontier = [net]
        for _ in range(depth):
            following = []
            for current in frontier:
                if current in seen:
                    continue
                seen.add(current)
                result.append(current)
                if encoder.leaf(current) is None:
                    following.extend(encoder.inputs(current))
            frontier = following
        return result

    def siblings(self, key):
        """Base endpoints of registers that differ from key's only in a bit index."""
        stem = key.split("[")[0]
        return [other for other in self.patch.base_points
                if other != key and other.split("[")[0] == stem and other.endswith(key.rsplit("/", 1)[-1])]

    def cut_nets(self, target):
        """Base nets that equal nets of the target's changed cone by structure."""
        result = []
        seen = set()
        stack = list(target.nets())
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            value = self.patch.changed_hash.hash(net)
            if value in self.patch.base_index and net not in target.nets():
                result.append(min(self.patch.base_index[value]))
                continue
            if self.changed_encoder.leaf(net) is None:
                stack.extend(self.changed_encoder.inputs(net))
        return result

    def candidates(self, target):
        ordered = []
        if target.old is not None:
            ordered.append(("base", target.old))
            ordered.append(("base", target.entry))
        ordered.extend(("base", net) for net in self.cut_nets(target))
        nets = []
        if target.old is not None:
            nets.extend(self.cone_nets(self.base_encoder, target.old, 6))
        for sibling in self.siblings(target.key):
            nets.extend(self.cone_nets(self.base_encoder, self.patch.base_points[sibling], 6))
            name = sibling.rsplit("/", 1)[0]
            clock = self.base.inputs[name].get("CLK")
            driver = self.base.driver.get(clock)
            while driver and driver[0] == "pin" and self.base.kind[driver[1]] in ("buffer", "inverter"):
                driver = self.base.driver.get(next(iter(self.base.inputs[driver[1]].values())))
            if driver and driver[0] == "pin" and self.base.function[driver[1]].startswith("ICG"):
                nets.extend(self.cone_nets(self.base_encoder, self.base.inputs[driver[1]]["ENA"], 6))
        ordered.extend(("base", net) for net in nets)
        seen = set()
        result = []
        for item in ordered:
            if item not in seen and not self.is_clock(item[1]):
                seen.add(item)
                result.append(item)
        return result

    def is_clock(self, net):
        return any(pin == "CLK" for _, _, pin in [load for load in self.base.loads.get(net, []) if load[0] == "pin"])

    # support
    def leaf_patterns(self, names, extra):
        width = PATTERNS + len(extra)
        values = {}
        for name in names:
            value = self.random.getrandbits(PATTERNS)
            for index, pattern in enumerate(extra):
                if pattern.get(name, self.random.getrandbits(1)):
                    value |= 1 << (PATTERNS + index)
            values[name] = value
        return values, width

    def signature(self, item, base_eval, new_leaf_values):
        kind, value = item
        if kind == "base":
            return base_eval.value(value)
        return new_leaf_values[value]

    def smt_of_item(self, item):
        kind, value = item
        if kind == "base":
            return self.base_encoder.term(value)
        return value

    def rectify(self, target, new_registers):
        """A small support of base nets and new register outputs, and the target's table over it."""
        target_smt = target.smt(self.changed_encoder)
        target_leaves = self.changed_encoder.support[target.net]
        if target.enable is not None:
            target_leaves = target_leaves | self.changed_encoder.support[target.enable] | {
                self.leaves.name(("register", target.register, target.state))}
        required = []
        for register in new_registers:
            name = self.leaves.name(("register", register, "QN"))
            if name in target_leaves:
                required.append(("new", name))
        candidates = [item for item in self.candidates(target)]
        for item in candidates:
            if item[0] == "base":
                self.base_encoder.term(item[1])
        candidates = [item for item in candidates
                      if item[0] != "base" or self.base_encoder.support[item[1]] <= target_leaves]
        extra = []
        for _ in range(40):
            leaf_names = sorted(set(self.leaves.keys))
            values, width = self.leaf_patterns(leaf_names, extra)
            base_eval = eco_logic.Evaluator(self.base_encoder, values, width)
            changed_eval = eco_logic.Evaluator(self.changed_encoder, values, width)
            goal = target.value(changed_eval)
            support = self.select(required, candidates, goal, base_eval, values, width)
            answer = self.sufficient(target_smt, support)
            if answer is True:
                break
            extra.extend(answer)
        else:
            raise LogicError(f"no small support found for {target.key}")
        return support

    def select(self, required, candidates, goal, base_eval, leaf_values, width):
        mask = (1 << width) - 1
        support = list(required)
        blocks = [mask]
        for item in support:
            blocks = self.split(blocks, self.signature(item, base_eval, leaf_values))

        def impurity(blocks):
            total = 0
            for block in blocks:
                ones = bin(block & goal).count("1")
                zeros = bin(block & ~goal & mask).count("1")
                total += ones * zeros
            return total

        current = impurity(blocks)
        while current > 0:
            if len(support) >= MAX_SUPPORT:
                raise LogicError(f"the target needs more than {MAX_SUPPORT} inputs")
            best = None
            for rank, item in enumerate(candidates):
                if item in support:
                    continue
                value = self.signature(item, base_eval, leaf_values)
                score = impurity(self.split(blocks, value))
                if score < current and (best is None or score < best[0]):
                    best = (score, rank, item, value)
            if best is None:
                raise LogicError("no candidate net separates the target's values")
            support.append(best[2])
            blocks = self.split(blocks, best[3])
            current = best[0]
        return support

    @staticmethod
    def split(blocks, value):
        result = []
        for block in blocks:
            for part in (block & value, block & ~value):
                if part:
                    result.append(part)
        return result

    def sufficient(self, target_smt, support):
        """True when the target is a function of the support, else patterns that show it is not."""
        terms = [self.smt_of_item(item) for item in support]
        first = target_smt
        definitions = self.definitions([target_smt] + terms)
        copies = {eco_logic.rename(name, "_2"): eco_logic.rename(text, "_2") for name, text in definitions.items()}
        same = " ".join(f"(= {term} {eco_logic.rename(term, '_2')})" for term in terms) or "true"
        question = f"(and {same} (xor {first} {eco_logic.rename(first, '_2')}))"
        leaf_names = sorted(set(self.leaves.keys))
        lines = dict(definitions)
        lines.update(copies)
        declared = leaf_names + [name + "_2" for name in leaf_names]
        answer, values = self.solver.run_named(lines, [question], declared)[0]
        if answer == "unsat":
            return True
        if answer != "sat":
            raise LogicError("the support check was undecided")
        first_pattern = {name: values.get(name, 0) for name in leaf_names}
        second_pattern = {name: values.get(name + "_2", 0) for name in leaf_names}
        return [first_pattern, second_pattern]

    def table(self, target, support):
        """Ones and don't-cares of the target over its support, by proof for every minterm."""
        target_smt = target.smt(self.changed_encoder)
        terms = [self.smt_of_item(item) for item in support]
        questions = []
        for minterm in range(1 << len(support)):
            condition = " ".join(term if minterm >> index & 1 else f"(not {term})" for index, term in enumerate(terms))
            questions.append(f"(and {condition or 'true'} {target_smt})")
            questions.append(f"(and {condition or 'true'} (not {target_smt}))")
        definitions = self.definitions([target_smt] + terms)
        answers = self.solver.run(definitions, questions)
        ones, dont_cares = [], []
        for minterm in range(1 << len(support)):
            one = answers[2 * minterm][0]
            zero = answers[2 * minterm + 1][0]
            if "unknown" in (one, zero):
                raise LogicError(f"{target.key}: undecided minterm {minterm}")
            if one == "sat" and zero == "sat":
                raise LogicError(f"{target.key}: the support does not decide minterm {minterm}")
            if one == "sat":
                ones.append(minterm)
            elif zero == "unsat":
                dont_cares.append(minterm)
        return ones, dont_cares
