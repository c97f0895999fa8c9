#!/usr/bin/env python3
# ============================================================================
# register_activity.py
# Idle share of every register group in a workload dump
# ============================================================================
import argparse
import csv
import json
import os
import re
import sys
import textwrap

# Exit codes: a differing expectation is told apart from a run that failed
DIFFERS = 1
BROKEN = 2


class Broken(Exception):
    pass


class Unevaluable(Exception):
    pass


# ============================================================================
# RTL tokens
# ============================================================================

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|`[^\n]*)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<number>(?:\d[\d_]*\s*)?'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ?_]+|'[01xXzZ](?![\w'])|\d[\d_]*(?:\.\d+)?)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*|\$[A-Za-z_][A-Za-z0-9_$]*|\\\S+)
  | (?P<operator><<<=|>>>=|===|!==|<<<|>>>|<<=|>>=|&&|\|\||==|!=|<=|>=|<<|>>|\*\*|::|\+:|-:|\+\+|--|\+=|-=|\|=|&=|\^=|->|\#\#|~&|~\||~\^|\^~|.)
""", re.S | re.X)

OPEN = {"(": ")", "[": "]", "{": "}"}
ASSERTIONS = {"assert", "assume", "cover", "restrict"}
LOOPS = {"for", "foreach", "while", "repeat", "do", "forever"}
DECLARATIONS = {"logic", "reg", "bit", "int", "integer", "byte", "shortint", "longint", "time",
                "real", "automatic", "static", "var", "signed", "unsigned", "wire", "localparam",
                "parameter", "genvar", "typedef"}
KEYWORDS = DECLARATIONS | ASSERTIONS | LOOPS | {
    "begin", "end", "if", "else", "case", "casez", "casex", "endcase", "default", "unique",
    "unique0", "priority", "posedge", "negedge", "or", "and", "input", "output", "inout",
    "module", "endmodule", "assign", "always", "always_ff", "always_comb", "always_latch",
    "initial", "function", "endfunction", "task", "endtask", "return", "import", "package",
    "endpackage", "generate", "endgenerate", "property", "disable", "iff"}


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        if match.lastgroup != "skip":
            tokens.append(match.group().replace(" ", "") if match.lastgroup == "number" else match.group())
    return tokens


def is_name(token):
    return bool(re.match(r"[A-Za-z_\\]", token)) and token not in KEYWORDS


def closing(tokens, index):
    """Index of the bracket that closes the one at tokens[index]."""
    depth = 0
    for position in range(index, len(tokens)):
        if tokens[position] in OPEN:
            depth += 1
        elif tokens[position] in (")", "]", "}"):
            depth -= 1
            if depth == 0:
                return position
    raise Broken(f"unbalanced {tokens[index]}")


def skip_to(tokens, index, stops):
    """Index of the first token in stops outside brackets."""
    while index < len(tokens):
        if tokens[index] in OPEN:
            index = closing(tokens, index)
        elif tokens[index] in stops:
            return index
        index += 1
    raise Broken(f"no {' or '.join(sorted(stops))} found")


def split_commas(tokens):
    parts = []
    start = 0
    index = 0
    while index < len(tokens):
        if tokens[index] in OPEN:
            index = closing(tokens, index)
        elif tokens[index] == ",":
            parts.append(tokens[start:index])
            start = index + 1
        index += 1
    parts.append(tokens[start:])
    return [part for part in parts if part]


def number_value(token):
    """Width (None when unsized) and value of a literal, with x and z as 0."""
    if "'" not in token:
        return None, int(token.replace("_", "").split(".")[0])
    size, rest = token.split("'", 1)
    rest = rest.lstrip("sS")
    if len(rest) == 1 and rest in "01xXzZ":
        return None, int(rest) if rest in "01" else 0
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = re.sub(r"[xXzZ?]", "0", rest[1:].replace("_", ""))
    return (int(size) if size else None), int(digits, base)


# ============================================================================
# Statements of an always_ff block
# ============================================================================

def parse_statement(tokens, index, local_names):
    token = tokens[index]

    if token in ("unique", "unique0", "priority"):
        return parse_statement(tokens, index + 1, local_names)

    if token == "begin":
        index += 1
        if tokens[index] == ":":
            index += 2
        items = []
        while tokens[index] != "end":
            item, index = parse_statement(tokens, index, local_names)
            items.append(item)
        index += 1
        if index < len(tokens) and tokens[index] == ":":
            index += 2
        return ("block", items), index

    if token == "if":
        end = closing(tokens, index + 1)
        condition = tokens[index + 2:end]
        then_branch, index = parse_statement(tokens, end + 1, local_names)
        else_branch = ("none",)
        if index < len(tokens) and tokens[index] == "else":
            else_branch, index = parse_statement(tokens, index + 1, local_names)
        return ("if", condition, then_branch, else_branch), index

    if token in LOOPS:
        if token in ("forever", "do"):
            raise Broken(f"{token} loop in an always_ff block")
        end = closing(tokens, index + 1)
        header = tokens[index + 2:end]
        for position, word in enumerate(header[:-1]):
            if word in DECLARATIONS and is_name(header[position + 1]):
                local_names.add(header[position + 1])
        if token == "foreach":
            local_names.update(word for word in header[header.index("["):] if is_name(word))
        body, index = parse_statement(tokens, end + 1, local_names)
        return ("loop", body), index

    if token in ("case", "casez", "casex"):
        end = closing(tokens, index + 1)
        select = tokens[index + 2:end]
        index = end + 1
        items = []
        while tokens[index] != "endcase":
            if tokens[index] == "default":
                index += 1
                if tokens[index] == ":":
                    index += 1
                labels = None
            else:
                colon = skip_to(tokens, index, {":"})
                labels = split_commas(tokens[index:colon])
                index = colon + 1
            item, index = parse_statement(tokens, index, local_names)
            items.append((labels, item))
        return ("case", select, items), index + 1

    labelled = is_name(token) and tokens[index + 1] == ":" and tokens[index + 2] in ASSERTIONS
    if token in ASSERTIONS or labelled or token.startswith("$") or token == ";":
        return ("none",), skip_to(tokens, index, {";"}) + 1

    # Declarations, with a user type given as two names in a row
    if token in DECLARATIONS or (is_name(token) and is_name(tokens[index + 1])):
        end = skip_to(tokens, index, {";"})
        for position in range(index, end):
            if is_name(tokens[position]) and tokens[position + 1] in (",", ";", "=", "["):
                local_names.add(tokens[position])
        return ("none",), end + 1

    # Assignment: the target is a name with selects, or a concatenation
    position = index
    if token == "{":
        position = closing(tokens, index) + 1
        targets = [word for word in tokens[index:position] if is_name(word)]
    elif is_name(token):
        position += 1
        while tokens[position] in ("[", "."):
            position = closing(tokens, position) + 1 if tokens[position] == "[" else position + 2
        targets = [token]
    else:
        raise Broken(f"statement not understood at '{' '.join(tokens[index:index + 8])}'")
    if tokens[position] not in ("<=", "=", "+=", "-=", "|=", "&=", "^=", "++", "--"):
        raise Broken(f"statement not understood at '{' '.join(tokens[index:index + 8])}'")
    end = skip_to(tokens, position, {";"})
    return ("assign", targets), end + 1


def targets_of(node):
    kind = node[0]
    if kind == "assign":
        return set(node[1])
    if kind == "block":
        return set().union(*[targets_of(item) for item in node[1]]) if node[1] else set()
    if kind == "if":
        return targets_of(node[2]) | targets_of(node[3])
    if kind == "loop":
        return targets_of(node[1])
    if kind == "case":
        return set().union(*[targets_of(item) for _, item in node[2]]) if node[2] else set()
    return set()


# ----------------------------------------------------------------------------
# Load conditions as formulas
# ----------------------------------------------------------------------------

TRUE = ("true",)
FALSE = ("false",)


def both(first, second):
    if first == FALSE or second == FALSE:
        return FALSE
    if first == TRUE:
        return second
    if second == TRUE:
        return first
    return ("and", first, second)


def either(first, second):
    if first == TRUE or second == TRUE:
        return TRUE
    if first == FALSE:
        return second
    if second == FALSE:
        return first
    return ("or", first, second)


def negate(formula):
    if formula == TRUE:
        return FALSE
    if formula == FALSE:
        return TRUE
    return ("not", formula)


def choose(condition, then_formula, else_formula):
    if then_formula == else_formula:
        return then_formula
    test = ("condition", tuple(condition))
    return either(both(test, then_formula), both(negate(test), else_formula))


def load_formula(node, target):
    kind = node[0]
    if kind == "assign":
        return TRUE if target in node[1] else FALSE
    if kind == "block":
        result = FALSE
        for item in node[1]:
            result = either(result, load_formula(item, target))
        return result
    if kind == "if":
        return choose(node[1], load_formula(node[2], target), load_formula(node[3], target))
    if kind == "loop":
        return load_formula(node[1], target)
    if kind == "case":
        select = list(node[1])
        rest = FALSE
        for labels, item in node[2]:
            if labels is None:
                rest = load_formula(item, target)
        for labels, item in reversed(node[2]):
            if labels is None:
                continue
            condition = []
            for label in labels:
                condition += (["||"] if condition else []) + ["("] + select + [")", "==", "("] + label + [")"]
            rest = choose(condition, load_formula(item, target), rest)
        return rest
    return FALSE


def reset_branch(node, reset):
    """The else branch of a leading reset test, or None."""
    while node[0] == "block" and len(node[1]) == 1:
        node = node[1][0]
    if node[0] != "if" or reset is None:
        return None
    condition = [token for token in node[1] if token not in ("(", ")")]
    active_low = condition in (["!", reset], ["~", reset]) or (
        len(condition) == 3 and condition[:2] == [reset, "=="] and number_value(condition[2])[1] == 0)
    return node[3] if active_low or condition == [reset] else None


# ============================================================================
# Modules and hierarchy
# ============================================================================

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.fields = {}
        self.instances = {}
        self.blocks = []


def parse_structs(tokens):
    """Field offsets and widths of packed structs with constant ranges."""
    structs = {}
    index = 0
    while index < len(tokens) - 2:
        if tokens[index:index + 3] != ["typedef", "struct", "packed"]:
            index += 1
            continue
        start = index + 3
        end = closing(tokens, start)
        name = tokens[end + 1]
        fields = []
        try:
            for declaration in " ".join(tokens[start + 1:end]).split(";"):
                words = declaration.split()
                if not words:
                    continue
                width = 1
                if "[" in words:
                    bounds = words[words.index("["):words.index("]") + 1]
                    width = int(bounds[1]) - int(bounds[3]) + 1 if len(bounds) == 5 else 1
                names = [word for word in words[words.index("]") + 1 if "]" in words else 1:] if word != ","]
                fields += [(field, width) for field in names]
        except ValueError:
            fields = None
        if fields:
            offset = 0
            layout = {}
            for field, width in reversed(fields):
                layout[field] = (offset, width)
                offset += width
            structs[name] = layout
        index = end + 1
    return structs


def parse_modules(paths):
    tokens = []
    for path in paths:
        with open(path) as handle:
            tokens += tokenize(handle.read())
    structs = parse_structs(tokens)

    spans = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "module":
            end = tokens.index("endmodule", index)
            spans.append((tokens[index + 1], tokens[index + 2:end]))
            index = end
        index += 1
    names = {name for name, _ in spans}

    modules = {}
    for name, body in spans:
        module = Module(name)
        modules[name] = module
        index = 0
        while index < len(body):
            token = body[index]
            if token in structs and is_name(body[index + 1]):
                module.fields[body[index + 1]] = structs[token]
            if token in ("function", "task"):
                index = body.index("end" + token, index) + 1
                continue
            if token in ("input", "output", "inout"):
                index = parse_ports(module, body, index)
                continue
            if token == "always_ff":
                index = parse_always(module, body, index)
                continue
            if token in names and (body[index + 1] == "#" or is_name(body[index + 1])):
                index = parse_instance(module, body, index)
                continue
            index += 1
    return modules


def parse_ports(module, body, index):
    direction = body[index]
    index += 1
    while True:
        end = skip_to(body, index, {",", ")", ";"})
        # The name is the last word, after any user type such as row_tag_t
        words = [word for word in body[index:end] if is_name(word)]
        if words:
            module.ports[words[-1]] = direction
        if body[end] != "," or body[end + 1] in ("input", "output", "inout"):
            return end + 1
        index = end + 1


def parse_always(module, body, index):
    if body[index + 1] != "@":
        raise Broken(f"always_ff without an event control in {module.name}")
    end = closing(body, index + 2)
    events = body[index + 3:end]
    edges = [events[position + 1] for position, word in enumerate(events) if word in ("posedge", "negedge")]
    if not edges:
        raise Broken(f"always_ff without an edge in {module.name}")
    local_names = set()
    statement, after = parse_statement(body, end + 1, local_names)
    reset = edges[1] if len(edges) > 1 else None
    module.blocks.append({"clock": edges[0], "reset": reset, "body": statement, "locals": local_names})
    return after


def parse_instance(module, body, index):
    kind = body[index]
    index += 1
    if body[index] == "#":
        index = closing(body, index + 1) + 1
    name = body[index]
    index += 1
    if body[index] == "[":
        raise Broken(f"instance array {name} in {module.name}")
    end = closing(body, index)
    connections = {}
    for part in split_commas(body[index + 1:end]):
        if part == [".", "*"]:
            connections["*"] = []
        elif part[0] == "." and len(part) == 2:
            connections[part[1]] = [part[1]]
        elif part[0] == "." and part[2] == "(":
            connections[part[1]] = part[3:-1]
        else:
            raise Broken(f"positional connection on {name} in {module.name}")
    module.instances[name] = (kind, connections)
    return end + 1


def connection(module, instance, port):
    kind, connections = module.instances[instance]
    if port in connections:
        return connections[port]
    if "*" in connections:
        return [port]
    raise Broken(f"port {port} of {instance} in {module.name} is not connected")


def elaborate(modules, top):
    """Every instance path below the top and its module."""
    found = {(): modules[top]}
    pending = [()]
    while pending:
        path = pending.pop()
        for instance, (kind, _) in found[path].instances.items():
            if kind in modules:
                found[path + (instance,)] = modules[kind]
                pending.append(path + (instance,))
    return found


def trace_clock(instances, path, net, gate_module, gate_output, gate_input):
    """Root clock port and the clock gate instance of a clock net."""
    module = instances[path]
    for instance, (kind, _) in module.instances.items():
        if kind == gate_module and connection(module, instance, gate_output) == [net]:
            source = connection(module, instance, gate_input)
            if len(source) != 1 or not is_name(source[0]):
                raise Broken(f"clock of gate {instance} in {module.name} is not a plain net")
            root, _ = trace_clock(instances, path, source[0], gate_module, gate_output, gate_input)
            return root, path + (instance,)
    if module.ports.get(net) == "input":
        if not path:
            return net, None
        source = connection(instances[path[:-1]], path[-1], net)
        if len(source) != 1 or not is_name(source[0]):
            raise Broken(f"clock {net} of {'.'.join(path)} is not a plain net in its parent")
        return trace_clock(instances, path[:-1], source[0], gate_module, gate_output, gate_input)
    raise Broken(f"clock {net} in {module.name} comes from neither a port nor a clock gate")


# ============================================================================
# Register groups
# ============================================================================

class Group:
    def __init__(self, path, name, root, gate):
        self.path = path
        self.name = name
        self.root = root
        self.gate = gate
        self.other_gates = []
        self.formula = FALSE
        self.locals = set()
        self.signals = []
        self.bits = 0
        self.changed = 0
        self.loads = 0
        self.load_code = None
        self.load_note = ""

    @property
    def unit(self):
        return ".".join(self.path) if self.path else "(top)"


def register_groups(instances, arguments):
    groups = {}
    for path in sorted(instances):
        module = instances[path]
        for block in module.blocks:
            root, gate = trace_clock(instances, path, block["clock"], arguments.gate_module,
                                     arguments.gate_output, arguments.gate_input)
            body = reset_branch(block["body"], block["reset"]) or block["body"]
            for name in sorted(targets_of(block["body"]) - block["locals"]):
                key = (path, name)
                if key not in groups:
                    groups[key] = Group(path, name, root, gate)
                group = groups[key]
                if group.root != root:
                    raise Broken(f"{group.unit}.{name} is assigned on two clocks")
                # A register split over gates of one enable, such as the
                # counter revision's CORRECTED_BITS_HI, is counted with the
                # openings of its first gate
                if group.gate != gate and gate not in group.other_gates:
                    group.other_gates.append(gate)
                group.formula = either(group.formula, load_formula(body, name))
                group.locals |= block["locals"]
    return list(groups.values())


# ============================================================================
# Dump header
# ============================================================================

def read_header(handle):
    scope = []
    variables = {}
    roots = []
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
            if len(scope) == 1:
                roots.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            width = int(words[2])
            lsb = 0
            if len(words) > 6:
                bounds = re.match(r"\[(-?\d+)(?::(-?\d+))?\]", words[5])
                if bounds:
                    lsb = int(bounds.group(2) if bounds.group(2) is not None else bounds.group(1))
            variables[".".join(scope + [words[4]])] = (words[3], width, lsb)
        elif words[0] == "$enddefinitions":
            return variables, roots
    raise Broken("dump ends inside its header")


# ============================================================================
# Condition expressions
# ============================================================================

BINARY = {
    "||": 1, "&&": 2, "|": 3, "^": 4, "~^": 4, "^~": 4, "&": 5,
    "==": 6, "!=": 6, "===": 6, "!==": 6, "<": 7, "<=": 7, ">": 7, ">=": 7,
    "<<": 8, ">>": 8, "<<<": 8, ">>>": 8, "+": 9, "-": 9, "*": 10, "/": 10, "%": 10}


class Expression:
    """Compiles a condition into Python over the value list of the dump."""

    def __init__(self, tokens, lookup, fields):
        self.tokens = tokens
        self.index = 0
        self.lookup = lookup
        self.fields = fields

    def compile(self):
        code, _ = self.ternary()
        if self.index != len(self.tokens):
            raise Unevaluable(" ".join(self.tokens))
        return f"bool({code})"

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected and token != expected):
            raise Unevaluable(" ".join(self.tokens))
        self.index += 1
        return token

    def ternary(self):
        condition = self.binary(1)
        if self.peek() != "?":
            return condition
        self.take("?")
        first = self.ternary()
        self.take(":")
        second = self.ternary()
        width = first[1] if first[1] == second[1] else None
        return f"({first[0]} if {condition[0]} else {second[0]})", width

    def binary(self, level):
        left = self.unary()
        while self.peek() in BINARY and BINARY[self.peek()] >= level:
            operator = self.take()
            right = self.binary(BINARY[operator] + 1)
            left = self.combine(operator, left, right)
        return left

    @staticmethod
    def combine(operator, left, right):
        widest = max(left[1], right[1]) if left[1] and right[1] else None
        if operator == "||":
            return f"(bool({left[0]}) or bool({right[0]}))", 1
        if operator == "&&":
            return f"(bool({left[0]}) and bool({right[0]}))", 1
        if operator in ("==", "!=", "<", "<=", ">", ">="):
            return f"int({left[0]} {operator} {right[0]})", 1
        if operator in ("===", "!=="):
            return f"int({left[0]} {operator[:2]} {right[0]})", 1
        if operator in ("~^", "^~"):
            if not widest:
                raise Unevaluable(operator)
            return f"(~({left[0]} ^ {right[0]}) & {(1 << widest) - 1})", widest
        if operator in ("<<<", ">>>"):
            operator = operator[:2]
        if operator in ("-", "<<", "+", "*") and widest:
            return f"(({left[0]} {operator} {right[0]}) & {(1 << widest) - 1})", widest
        if operator == "-":
            raise Unevaluable(operator)
        return f"({left[0]} {operator.replace('/', '//')} {right[0]})", widest

    def unary(self):
        token = self.peek()
        if token in ("!", "~", "&", "|", "^", "~&", "~|", "~^", "^~", "-", "+"):
            self.take()
            code, width = self.unary()
            if token == "!":
                return f"int(not {code})", 1
            if token == "+":
                return code, width
            if token == "|":
                return f"int({code} != 0)", 1
            if token == "^":
                return f"(bin({code}).count('1') & 1)", 1
            if not width:
                raise Unevaluable(f"{token} on an operand of unknown width")
            mask = (1 << width) - 1
            if token == "~":
                return f"(~{code} & {mask})", width
            if token == "-":
                return f"(-{code} & {mask})", width
            if token == "&":
                return f"int({code} == {mask})", 1
            if token == "~&":
                return f"int({code} != {mask})", 1
            if token == "~|":
                return f"int({code} == 0)", 1
            return f"(1 - (bin({code}).count('1') & 1))", 1
        return self.selects(self.primary())

    def primary(self):
        token = self.take()
        if token == "(":
            inner = self.ternary()
            self.take(")")
            return f"({inner[0]})", inner[1]
        if token == "{":
            return self.concatenation()
        if re.match(r"\d|'", token):
            width, value = number_value(token)
            if self.peek() == "'" and width is None:
                self.take("'")
                self.take("(")
                inner = self.ternary()
                self.take(")")
                return f"({inner[0]} & {(1 << value) - 1})", value
            return str(value), width
        if is_name(token):
            if self.peek() == "::":
                self.take()
                token = self.take()
            return self.name(token)
        raise Unevaluable(token)

    def name(self, token):
        # An unpacked element is a variable of its own in the dump
        element = token
        while self.peek() == "[" and self.tokens[self.index + 2:self.index + 3] == ["]"] \
                and re.match(r"\d+$", self.tokens[self.index + 1]) and self.lookup(f"{element}[{self.tokens[self.index + 1]}]"):
            element += f"[{self.tokens[self.index + 1]}]"
            self.index += 3
        found = self.lookup(element)
        if not found:
            raise Unevaluable(element)
        slot, width, lsb = found
        if self.peek() == "." and element in self.fields:
            self.take(".")
            field = self.take()
            if field not in self.fields[element]:
                raise Unevaluable(f"{element}.{field}")
            offset, size = self.fields[element][field]
            return f"((v[{slot}] >> {offset}) & {(1 << size) - 1})", size, 0
        if self.peek() in (".", "("):
            raise Unevaluable(f"{element}{self.peek()}")
        return f"v[{slot}]", width, lsb

    def selects(self, operand):
        if len(operand) == 2:
            return operand
        code, width, lsb = operand
        while self.peek() == "[":
            self.take("[")
            high = self.ternary()
            if self.peek() == ":":
                self.take(":")
                low = self.ternary()
                start = low[0]
                size = f"({high[0]} - {low[0]} + 1)"
                width = int(high[0]) - int(low[0]) + 1 if high[0].isdigit() and low[0].isdigit() else None
            elif self.peek() in ("+:", "-:"):
                direction = self.take()
                size, _ = self.ternary()
                start = high[0] if direction == "+:" else f"({high[0]} - {size} + 1)"
                width = int(size) if size.isdigit() else None
            else:
                start, size, width = high[0], "1", 1
            self.take("]")
            code = f"(({code} >> ({start} - {lsb})) & ((1 << {size}) - 1))"
            lsb = 0
        return code, width

    def concatenation(self):
        parts = []
        first = self.ternary()
        if self.peek() == "{":
            self.take("{")
            inner = self.concatenation()
            count = first[0]
            if not re.match(r"\d+$", count) or not inner[1]:
                raise Unevaluable("replication")
            self.take("}")
            return f"int(format({inner[0]}, '0{inner[1]}b') * {count}, 2)", inner[1] * int(count)
        parts.append(first)
        while self.peek() == ",":
            self.take(",")
            parts.append(self.ternary())
        self.take("}")
        if any(not width for _, width in parts):
            raise Unevaluable("concatenation of unknown widths")
        code = "0"
        total = 0
        for part, width in parts:
            code = f"(({code} << {width}) | {part})"
            total += width
        return code, total


def compile_formula(formula, lookup, fields):
    kind = formula[0]
    if kind == "true":
        return "True"
    if kind == "false":
        return "False"
    if kind == "condition":
        return Expression(list(formula[1]), lookup, fields).compile()
    if kind == "not":
        return f"(not {compile_formula(formula[1], lookup, fields)})"
    operator = " and " if kind == "and" else " or "
    return "(" + operator.join(compile_formula(part, lookup, fields) for part in formula[1:]) + ")"


# ============================================================================
# Counting
# ============================================================================

def same(first, second, width):
    def full(value):
        if len(value) >= width:
            return value
        return (value[0] if value[0] in "xXzZ" else "0") * (width - len(value)) + value
    return full(first) == full(second)


def as_number(value):
    try:
        return int(value, 2)
    except ValueError:
        return int(re.sub(r"[^01]", "0", value), 2)


def count(handle, groups, domains, clock_signals, reset_signals, gate_signals, widths, number_slots, values):
    """Stream the value changes and count changed cycles and loads."""
    owners = {}
    for position, group in enumerate(groups):
        for signal in group.signals:
            owners.setdefault(signal, []).append(position)
    domain_of = {}
    for signal, positions in owners.items():
        domain_of[signal] = groups[positions[0]].root

    clock_domain = {signal: domain for domain, signal in clock_signals.items()}
    current = {}
    dirty = {domain: {} for domain in domains}
    active = {domain: False for domain in domains}
    cycles = {domain: 0 for domain in domains}
    gates = set(gate_signals.values())
    watched = set(owners) | set(clock_domain) | set(reset_signals.values()) | gates | set(number_slots)
    loaded = [group for group in groups if group.load_code]
    for group in loaded:
        group.check = eval(f"lambda v, opened: {group.load_code}")

    def close_interval(domain):
        changed = set()
        for signal, start in dirty[domain].items():
            if not same(start, current[signal], widths[signal]):
                changed.update(owners[signal])
        for position in changed:
            groups[position].changed += 1

    def settle(batch):
        rising = {signal for signal, value in batch
                  if (signal in clock_domain or signal in gates) and value == "1" and current.get(signal) != "1"}
        for signal in rising & set(clock_domain):
            domain = clock_domain[signal]
            if active[domain]:
                close_interval(domain)
            dirty[domain] = {}
            active[domain] = current.get(reset_signals[domain]) == "1"
            if not active[domain]:
                continue
            cycles[domain] += 1
            for group in loaded:
                if group.root == domain and group.check(values, rising):
                    group.loads += 1
        for signal, value in batch:
            if signal in owners:
                domain = domain_of[signal]
                if active[domain] and signal not in dirty[domain]:
                    dirty[domain][signal] = current.get(signal, "x")
            current[signal] = value
            if signal in number_slots:
                values[number_slots[signal]] = as_number(value)

    batch = []
    lines = 0
    for line in handle:
        lines += 1
        first = line[:1]
        if first == "#":
            if batch:
                settle(batch)
                batch = []
        elif first in "01xXzZ" and first:
            signal = line[1:].strip()
            if signal in watched:
                batch.append((signal, first))
        elif first in "bB":
            value, signal = line[1:].split()
            if signal in watched:
                batch.append((signal, value))
    if batch:
        settle(batch)
    for domain in domains:
        if active[domain]:
            close_interval(domain)
    return cycles, lines


# ============================================================================
# Results
# ============================================================================

def clock_label(group, free_clock):
    gate = ".".join(group.gate) if group.gate else None
    if group.root == free_clock:
        return gate or "free"
    return f"{group.root}, {gate}" if gate else group.root


def result_rows(groups, cycles, free_clock):
    rows = []
    for group in groups:
        total = cycles[group.root]
        activity = group.changed / total if total else 0.0
        if group.load_code is None:
            load_cycles, load_share = ("n/a", "n/a") if group.load_note else ("", "")
        else:
            load_cycles, load_share = group.loads, f"{100.0 * group.loads / total:.1f}" if total else ""
        rows.append({
            "unit": group.unit,
            "register": group.name,
            "bits": group.bits,
            "cycles": total,
            "changed": group.changed,
            "idle_percent": f"{100.0 * (total - group.changed) / total:.1f}" if total else "",
            "load_cycles": load_cycles,
            "load_percent": load_share,
            "clock": clock_label(group, free_clock),
            "weight": group.bits * activity,
        })
    rows.sort(key=lambda row: (-row["weight"], row["unit"], row["register"]))
    return rows


COLUMNS = ["unit", "register", "bits", "cycles", "changed", "idle_percent", "load_cycles", "load_percent", "clock"]


def write_csv(rows, path):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(COLUMNS + ["bits_x_activity"])
        for row in rows:
            writer.writerow([row[column] for column in COLUMNS] + [f"{row['weight']:.3f}"])


def write_rst(rows, cycles, title, path, notes):
    headings = ["Unit", "Register", "Bits", "Changed", "Idle %", "Loaded", "Load %", "Bits x activity", "Clock"]
    table = [[row["unit"], row["register"], str(row["bits"]), str(row["changed"]), row["idle_percent"],
              str(row["load_cycles"]), str(row["load_percent"]), f"{row['weight']:.2f}", row["clock"]]
             for row in rows]
    widths = [max(len(heading), *(len(cells[column]) for cells in table)) for column, heading in enumerate(headings)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    counted = " and ".join(f"{number:,} {domain} cycles" for domain, number in cycles.items())
    text = [title, "=" * len(title), ""]
    text += textwrap.wrap(
        f"The workload is counted over {counted} after reset. A group has changed in a cycle when "
        "any of its bits differs at the next edge of its clock, so a group on another clock than the "
        "free one is counted over that clock's cycles. A group is loaded in a cycle when its clock "
        "gate is open and its load condition is true, and the load columns stay empty for a group "
        "that has neither.", 100) + [""]
    text += notes
    text += ["The groups are given in the table below, sorted by bits times activity.", "",
             rule, line(headings), rule]
    text += [line(cells) for cells in table]
    text += [rule, ""]
    with open(path, "w") as handle:
        handle.write("\n".join(text))


def compare(rows, expected_path):
    """Differences between the rows and an expected CSV, one line each."""
    with open(expected_path, newline="") as handle:
        expected = list(csv.DictReader(handle))
    found = {(row["unit"], row["register"]): row for row in rows}
    differences = []
    for wanted in expected:
        key = (wanted["unit"], wanted["register"])
        if key not in found:
            differences.append(f"{key[0]}.{key[1]}: expected but not found")
            continue
        for column, value in wanted.items():
            if column in ("unit", "register") or value is None:
                continue
            if str(found[key][column]) != value:
                differences.append(f"{key[0]}.{key[1]}: {column} {found[key][column]}, expected {value}")
    for key in sorted(set(found) - {(wanted["unit"], wanted["register"]) for wanted in expected}):
        differences.append(f"{key[0]}.{key[1]}: found but not expected")
    return differences


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--design", help="design file that gives the top and the RTL files")
    parser.add_argument("--rtl", nargs="+", help="RTL files, in place of the design file's")
    parser.add_argument("--top")
    parser.add_argument("--scope", default="sundress_tpd_tb.dut", help="the top's instance in the dump")
    parser.add_argument("--domain", action="append", default=None,
                        help="CLOCK=RESET, a root clock and its active-low reset; the first is the free clock")
    parser.add_argument("--gate-module", default="clock_gate")
    parser.add_argument("--gate-input", default="clk")
    parser.add_argument("--gate-output", default="gated_clk")
    parser.add_argument("--title", default="Register activity")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--expect", help="CSV of expected results; any difference fails")
    arguments = parser.parse_args()

    try:
        files, top = arguments.rtl, arguments.top
        if arguments.design:
            with open(arguments.design) as handle:
                design = json.load(handle)
            files = files or design["files"]
            top = top or design["top"]
        if not files or not top:
            raise Broken("give --design, or --rtl and --top")
        domains = dict(item.split("=", 1) for item in (arguments.domain or ["clk=rst_n", "ring_clk=ring_rst_n"]))
        free_clock = next(iter(domains))

        modules = parse_modules(files)
        if top not in modules:
            raise Broken(f"top {top} is not in the RTL files")
        instances = elaborate(modules, top)
        groups = register_groups(instances, arguments)
        for group in groups:
            if group.root not in domains:
                raise Broken(f"{group.unit}.{group.name} runs on {group.root}, which has no --domain")

        with open(arguments.vcd) as handle:
            variables, roots = read_header(handle)

            def variable(path, name):
                return variables.get(".".join([arguments.scope, *path, name]))

            # Register bits, clocks, resets and gates in the dump. An unpacked
            # array comes as one variable per element.
            elements = {}
            for full, (signal, width, _) in variables.items():
                scope, _, name = full.rpartition(".")
                elements.setdefault(f"{scope}.{name.split('[')[0]}", []).append((signal, width))
            widths = {}
            missing = []
            for group in groups:
                for signal, width in elements.get(".".join([arguments.scope, *group.path, group.name]), []):
                    group.signals.append(signal)
                    group.bits += width
                    widths[signal] = width
                if not group.signals:
                    missing.append(f"{group.unit}.{group.name}")
            if missing:
                raise Broken("registers not in the dump: " + ", ".join(missing))
            clock_signals = {}
            reset_signals = {}
            for clock, reset in domains.items():
                for port, table in ((clock, clock_signals), (reset, reset_signals)):
                    found = variable((), port)
                    if not found:
                        raise Broken(f"{arguments.scope}.{port} is not in the dump")
                    table[clock] = found[0]
            gate_signals = {}
            for group in groups:
                if group.gate and group.gate not in gate_signals:
                    found = variable(group.gate, arguments.gate_output)
                    if not found:
                        raise Broken(f"{'.'.join(group.gate)}.{arguments.gate_output} is not in the dump")
                    gate_signals[group.gate] = found[0]

            # Load conditions over the values just before each edge
            number_slots = {}
            for group in groups:
                formula = group.formula
                if formula == TRUE and not group.gate:
                    continue

                def lookup(name, group=group):
                    if name in group.locals:
                        return None
                    found = variable(group.path, name)
                    for root in roots:
                        found = found or variables.get(f"{root}.{name}")
                    if not found:
                        return None
                    signal, width, lsb = found
                    slot = number_slots.setdefault(signal, len(number_slots))
                    return slot, width, lsb

                try:
                    code = compile_formula(formula, lookup, instances[group.path].fields)
                except Unevaluable as error:
                    group.load_note = str(error)
                    continue
                if group.gate:
                    code = f"({gate_signals[group.gate]!r} in opened and {code})"
                group.load_code = code
            values = [0] * len(number_slots)
            cycles, lines = count(handle, groups, domains, clock_signals, reset_signals, gate_signals, widths,
                                  number_slots, values)

        for domain, number in cycles.items():
            if number == 0 and any(group.root == domain for group in groups):
                raise Broken(f"no {domain} edge after reset in the dump")
    except (Broken, OSError, ValueError, KeyError, IndexError) as error:
        print(f"register-activity: {error}", file=sys.stderr)
        return BROKEN

    notes = []
    for group in groups:
        if group.load_note:
            notes += textwrap.wrap(f"The load condition of {group.unit}.{group.name} is not counted, "
                                   f"because the dump cannot give {group.load_note}.", 100) + [""]
    rows = result_rows(groups, cycles, free_clock)
    for path in (arguments.rst, arguments.csv):
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    write_rst(rows, cycles, arguments.title, arguments.rst, notes)
    write_csv(rows, arguments.csv)
    print(f"register-activity: {len(rows)} groups, {sum(row['bits'] for row in rows)} bits, "
          + ", ".join(f"{number} {domain} cycles" for domain, number in cycles.items())
          + f", {lines} dump lines")

    if arguments.expect:
        differences = compare(rows, arguments.expect)
        for difference in differences:
            print(f"register-activity: {difference}")
        if differences:
            print(f"register-activity: {len(differences)} differences from {arguments.expect}")
            return DIFFERS
        print(f"register-activity: every group as in {arguments.expect}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
