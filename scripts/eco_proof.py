#!/usr/bin/env python3
# =============================================================================
# eco_proof.py
# Proofs of net equality between netlists, by SAT
# =============================================================================

import ast
import gzip
import os
import re
import shutil
import subprocess
import tempfile

SOLVERS = ("yices-sat", "z3")
DRIVE = re.compile(r"^(.*?)x[0-9p]+f?_ASAP7_75t_\w+$")
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d+$")


class ProofError(Exception):
    pass


def solver_command():
    """The first SAT solver on the path, or the one that ECO_SAT_SOLVER names."""
    names = [os.environ["ECO_SAT_SOLVER"]] if os.environ.get("ECO_SAT_SOLVER") else SOLVERS
    for name in names:
        path = shutil.which(name)
        if path:
            return [path, "-dimacs"] if os.path.basename(path) == "z3" else [path, "--model"]
    raise ProofError(f"no SAT solver found on the path (tried {', '.join(names)})")


def function_of(cell):
    match = DRIVE.match(cell)
    return match.group(1) if match else cell


def function_texts(liberty_paths):
    """Liberty function of each output pin, by cell family."""
    texts = {}
    for path in liberty_paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = function_of(match.group(1))
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    texts[(cell, pin)] = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
    if not texts:
        raise ProofError("no cell functions read from the Liberty files")
    return texts


# -----------------------------------------------------------------------------
# Cones as clauses
# -----------------------------------------------------------------------------
# Every net becomes a literal. Leaves (register and macro outputs, ports,
# constants) get one variable by name in every netlist, and gates of the same
# function on the same literals share one, so that the parts of two cones
# that synthesis left alike are one and the same in the solver.
class Prover:
    def __init__(self, texts, leaf, timeout=300):
        self.texts = texts
        self.trees = {}
        self.leaf = leaf
        self.timeout = timeout
        self.count = 1
        self.true = 1
        self.leaf_vars = {}
        self.key_of_var = {}
        self.gates = {}
        self.clauses = {}
        self.inputs = {}
        self.literal_of = {}
        self.calls = 0
        self.undecided = 0

    def new_var(self):
        self.count += 1
        return self.count

    def tree(self, family, pin):
        key = (family, pin)
        if key not in self.trees:
            text = self.texts.get(key)
            if text is None:
                raise ProofError(f"no function for {family}/{pin}")
            self.trees[key] = ast.parse(text, mode="eval").body
        return self.trees[key]

    def gate(self, kind, operands):
        """Literal of AND, OR or XOR of two literals, shared by structure."""
        a, b = sorted(operands)
        if kind == "and":
            if a == -b or -self.true in (a, b):
                return -self.true
            if a == self.true:
                return b
            if b == self.true or a == b:
                return a
        elif kind == "or":
            return -self.gate("and", (-a, -b))
        elif kind == "xor":
            if a == b:
                return -self.true
            if a == -b:
                return self.true
            if abs(a) == self.true:
                return b if a == -self.true else -b
            if abs(b) == self.true:
                return a if b == -self.true else -a
            sign = (a < 0) != (b < 0)
            a, b = sorted((abs(a), abs(b)))
            key = ("xor", a, b)
            if key not in self.gates:
                var = self.new_var()
                self.gates[key] = var
                self.clauses[var] = [(-var, a, b), (-var, -a, -b), (var, -a, b), (var, a, -b)]
                self.inputs[var] = (a, b)
            return -self.gates[key] if sign else self.gates[key]
        key = ("and", a, b)
        if key not in self.gates:
            var = self.new_var()
            self.gates[key] = var
            self.clauses[var] = [(-var, a), (-var, b), (var, -a, -b)]
            self.inputs[var] = (a, b)
        return self.gates[key]

    def expression(self, node, pins):
        if isinstance(node, ast.Name):
            return pins[node.id]
        if isinstance(node, ast.Constant):
            return self.true if node.value else -self.true
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
            return -self.expression(node.operand, pins)
        if isinstance(node, ast.BinOp):
            kinds = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}
            kind = kinds.get(type(node.op))
            if kind:
                return self.gate(kind, (self.expression(node.left, pins), self.expression(node.right, pins)))
        raise ProofError(f"cannot read the function {ast.dump(node)}")

    def leaf_literal(self, key):
        if key[0] == "const":
            return self.true if key[1] else -self.true
        if key not in self.leaf_vars:
            var = self.new_var()
            self.leaf_vars[key] = var
            self.key_of_var[var] = key
        return self.leaf_vars[key]

    def literal(self, design, net):
        """Literal of a net, with its cone added."""
        net = design.through_buffers(net)
        cache = self.literal_of.setdefault(design.label, {})
        stack = [net]
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            key, inst = self.leaf(design, current)
            if key is not None:
                cache[current] = self.leaf_literal(key)
                stack.pop()
                continue
            pins = design.input_pins(inst)
            inputs = {pin: design.through_buffers(inst.pins[pin][0]) if inst.pins[pin] else "const:0"
                      for pin in pins}
            pending = [item for item in inputs.values() if item not in cache and item != "const:0"]
            if pending:
                if len(stack) > 1_000_000:
                    raise ProofError(f"{design.label}: combinational loop near {current}")
                stack.extend(pending)
                continue
            values = {pin: -self.true if item == "const:0" else cache[item] for pin, item in inputs.items()}
            family = function_of(inst.cell)
            cache[current] = self.expression(self.tree(family, design.driver[current][1]), values)
            stack.pop()
        return cache[net]

    def cone_clauses(self, literals):
        clauses = [(self.true,)]
        leaves = set()
        seen = set()
        stack = [abs(item) for item in literals]
        while stack:
            var = stack.pop()
            if var in seen or var == self.true:
                continue
            seen.add(var)
            if var in self.key_of_var:
                leaves.add(var)
                continue
            clauses.extend(self.clauses[var])
            stack.extend(abs(item) for item in self.inputs[var])
        return clauses, leaves

    # -------------------------------------------------------------------------
    # Queries
    # -------------------------------------------------------------------------
    def solve(self, clauses):
        """None if unsatisfiable, else the model as a set of true variables."""
        self.calls += 1
        # The solver numbers the query's own variables from 1, since its
        # model lists every variable of the header
        variables = sorted({abs(literal) for clause in clauses for literal in clause})
        number = {var: index for index, var in enumerate(variables, 1)}
        with tempfile.NamedTemporaryFile("w", suffix=".cnf", delete=False) as handle:
            handle.write(f"p cnf {len(variables)} {len(clauses)}\n")
            handle.write("".join(" ".join(str(number[literal] if literal > 0 else -number[-literal])
                                          for literal in clause) + " 0\n" for clause in clauses))
            path = handle.name
        command = solver_command()
        try:
            result = subprocess.run(command + [path], capture_output=True, text=True, timeout=self.timeout)
        except subprocess.TimeoutExpired:
            self.undecided += 1
            return "undecided"
        except OSError as error:
            raise ProofError(f"the SAT solver {command[0]} cannot run: {error}")
        finally:
            os.unlink(path)
        # yices-sat prints sat or unsat and the model; z3 the DIMACS s and v lines
        words = [word for word in result.stdout.split() if word not in ("s", "v")]
        if not words:
            raise ProofError(f"the SAT solver printed nothing: {result.stderr.strip()[:200]}")
        if words[0] in ("unsat", "UNSATISFIABLE"):
            return None
        if words[0] not in ("sat", "SATISFIABLE"):
            raise ProofError(f"the SAT solver printed {words[0]}")
        return {variables[int(word) - 1] for word in words[1:] if word.lstrip("-").isdigit() and int(word) > 0}

    def counterexample(self, model, leaves):
        return {self.key_of_var[var]: int(var in model) for var in leaves}

    def differ(self, pairs):
        """Pairs of literals that can differ: (index, counterexample) for one
        of them, None if none can, or 'undecided'."""
        live = [(index, a, b) for index, (a, b) in enumerate(pairs) if a != b]
        if not live:
            return None
        for index, a, b in live:
            if a == -b:
                return index, {}
        clauses, leaves = self.cone_clauses([x for _, a, b in live for x in (a, b)])
        selectors = []
        for index, a, b in live:
            select = self.new_var()
            selectors.append(select)
            clauses += [(-select, a, b), (-select, -a, -b)]
        clauses.append(tuple(selectors))
        model = self.solve(clauses)
        if model is None or model == "undecided":
            return model
        values = lambda literal: (abs(literal) in model) == (literal > 0)
        for index, a, b in live:
            if values(a) != values(b):
                return index, self.counterexample(model, leaves)
        raise ProofError("the solver's model shows no difference")

    def equal(self, design_a, net_a, design_b, net_b, inverted=False):
        """True if proved equal, else the counterexample (or 'undecided')."""
        a = self.literal(design_a, net_a)
        b = self.literal(design_b, net_b)
        found = self.differ([(a, -b if inverted else b)])
        if found is None:
            return True
        if found == "undecided":
            return found
        return found[1]
