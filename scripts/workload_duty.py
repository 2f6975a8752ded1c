#!/usr/bin/env python3
# ==========================================================================
# workload_duty.py
# Macro enable and register load duty tables
# ==========================================================================

import argparse
import math
import pathlib
import re
import sys

MACROS = 20
PORT_CLOCKS = ("clk", "reg_clk")


class ParseError(Exception):
    pass


def strip_comment(text):
    return re.sub(r"//.*", "", text)


# --------------------------------------------------------------------------
# Expressions
# --------------------------------------------------------------------------

def literal(match):
    base, digits = match.group(1).lower(), match.group(2).replace("_", "")
    return str(int(digits, {"d": 10, "h": 16, "b": 2, "o": 8}[base]))


def evaluate(expression, names):
    text = re.sub(r"\d*'([dhbo])([0-9a-fA-F_]+)", literal, expression)
    text = text.replace("$clog2", "clog2").replace("&&", " and ").replace("||", " or ")
    text = re.sub(r"(?<![<>=!])/(?!/)", "//", text)
    for name in re.findall(r"[A-Za-z_]\w*", text):
        if name not in names and name not in ("clog2", "and", "or"):
            raise ParseError(f"unknown name {name} in '{expression}'")
    if re.search(r"[^\w\s+\-*/%()<>=!,]", text.replace(" and ", "").replace(" or ", "")):
        raise ParseError(f"cannot evaluate '{expression}'")
    scope = dict(names)
    scope["clog2"] = lambda value: max(1, math.ceil(math.log2(value))) if value > 1 else 0
    try:
        return int(eval(text, {"__builtins__": {}}, scope))
    except Exception as error:
        raise ParseError(f"cannot evaluate '{expression}': {error}") from error


def top_level(text):
    """The text with every nested bracket and brace group blanked."""
    out, depth = "", 0
    for char in text:
        if char in "[{(":
            depth += 1
        out += char if depth == 0 else " "
        if char in "]})":
            depth -= 1
    return out


def is_range(text):
    return ":" in top_level(text)


def range_width(text, names):
    flat = top_level(text)
    match = re.search(r"[+-]:", flat)
    if match:
        return evaluate(text[match.end():], names)
    if ":" in flat:
        split = flat.index(":")
        return abs(evaluate(text[:split], names) - evaluate(text[split + 1:], names)) + 1
    return evaluate(text, names)


def brackets(text):
    """Split 'a[1][x +: 4]' style selects into their bracket contents."""
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "[":
            if depth:
                current += char
            depth += 1
        elif char == "]":
            depth -= 1
            if depth:
                current += char
            else:
                parts.append(current)
                current = ""
        elif depth:
            current += char
        elif not char.isspace():
            raise ParseError(f"unexpected '{char}' in '{text}'")
    if depth:
        raise ParseError(f"unbalanced brackets in '{text}'")
    return parts


# --------------------------------------------------------------------------
# RTL scan
# --------------------------------------------------------------------------

class Declaration:
    def __init__(self, packed, unpacked, base):
        self.packed = packed
        self.unpacked = unpacked
        self.base = base

    def dims(self, names):
        unpacked = [range_width(text, names) for text in self.unpacked]
        packed = [range_width(text, names) for text in self.packed]
        return unpacked, packed

    def bits(self, names):
        unpacked, packed = self.dims(names)
        return math.prod(unpacked) * math.prod(packed) * self.base(names)

    def loaded(self, selects, names):
        """Bits of one load through the selects, and the entries they pick from."""
        unpacked, packed = self.dims(names)
        element = self.base(names)
        dims = unpacked + packed
        inner = [math.prod(dims[k + 1:]) * element for k in range(len(dims))]
        if len(selects) > len(dims) + (1 if element > 1 else 0):
            raise ParseError("more selects than dimensions")
        width = math.prod(dims) * element
        entries = 1
        for level, select in enumerate(selects):
            step = inner[level] if level < len(dims) else 1
            count = range_width(select, names) if is_range(select) else 1
            if not is_range(select) and level < len(dims):
                entries *= dims[level]
            width = count * step
        return width, entries


class Block:
    def __init__(self, line, clock, scope):
        self.line = line
        self.clock = clock
        self.scope = scope
        self.rows = []


class Row:
    def __init__(self, line, loops):
        self.line = line
        self.loops = loops
        self.targets = []
        self.lines = []


class Module:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.parameters = {}
        self.parameter_names = []
        self.types = {}
        self.fields = {}
        self.declarations = {}
        self.blocks = []
        self.ports = set()


DECLARATION = re.compile(
    r"^(?:(?:input|output|inout)\s+)?(logic|reg|bit|int|integer|longint|[A-Za-z_]\w*_t)\b"
    r"(?:\s+(?:signed|unsigned))?\s*((?:\[[^\]]*\]\s*)*)(.*?)[;,]?$")
GENERATE_FOR = re.compile(r"^for\s*\(\s*genvar\s+(\w+)\s*=\s*([^;]+);\s*\w+\s*(<|<=)\s*([^;]+);[^)]*\)\s*begin\s*:\s*(\w+)$")
GENERATE_IF = re.compile(r"^if\s*\((.*)\)\s*begin\s*:\s*(\w+)$")
PROCEDURAL_FOR = re.compile(r"^for\s*\(\s*int\s+(\w+)\s*=\s*([^;]+);\s*\w+\s*(<|<=)\s*([^;]+);[^)]*\)\s*begin$")
ASSIGNMENT = re.compile(r"^(\{[^}]*\}|[A-Za-z_]\w*(?:\.\w+)?(?:\s*\[[^=]*\])?)\s*<=\s*(.*)$")
BASE_WIDTHS = {"logic": 1, "reg": 1, "bit": 1, "int": 32, "integer": 32, "longint": 64}


def type_width(module, name):
    if name in BASE_WIDTHS:
        width = BASE_WIDTHS[name]
        return lambda names: width
    if name in module.types:
        return module.types[name]
    raise ParseError(f"unknown type {name}")


def words(text):
    return len(re.findall(r"\bbegin\b", text)), len(re.findall(r"\bend\b", text))


def scan(path):
    module = Module(path)
    lines = path.read_text().split("\n")
    scope = []
    index = 0
    while index < len(lines):
        text = strip_comment(lines[index]).strip()
        number = index + 1
        index += 1
        if not text:
            continue

        # Module header and parameters
        match = re.match(r"^module\s+(\w+)", text)
        if match:
            module.name = match.group(1)
            continue
        match = re.match(r"^(?:parameter|localparam)\s+(?:int\s+|logic\s*(?:\[[^\]]*\])?\s*)?(\w+)\s*=\s*(.*?)[,;]?$", text)
        if match:
            module.parameters[match.group(1)] = match.group(2)
            if text.startswith("parameter"):
                module.parameter_names.append(match.group(1))
            continue

        # Functions hold no registers
        if re.match(r"^function\b", text):
            while not strip_comment(lines[index]).strip().startswith("endfunction"):
                index += 1
            index += 1
            continue

        # Types
        if text.startswith("typedef struct packed"):
            fields = {}
            while True:
                field = strip_comment(lines[index]).strip()
                index += 1
                if field.startswith("}"):
                    break
                match = DECLARATION.match(field)
                if not match:
                    raise ParseError(f"{path.name}:{index}: cannot parse struct field '{field}'")
                fields[match.group(3).strip()] = Declaration(brackets(match.group(2)), [], type_width(module, match.group(1)))
            name = re.match(r"^}\s*(\w+)\s*;", field).group(1)
            module.types[name] = lambda names, fields=fields: sum(f.bits(names) for f in fields.values())
            module.fields[name] = fields
            continue
        match = re.match(r"^typedef\s+enum\s+logic\s*((?:\[[^\]]*\])?)\s*\{", text)
        if match:
            while "}" not in text:
                text = strip_comment(lines[index]).strip()
                index += 1
            name = re.search(r"}\s*(\w+)\s*;", text).group(1)
            packed = brackets(match.group(1))
            module.types[name] = lambda names, packed=packed: math.prod(range_width(p, names) for p in packed)
            continue

        # Generate scopes
        match = GENERATE_FOR.match(text)
        if match:
            scope.append(("for", match.group(1), match.group(2), match.group(3), match.group(4), match.group(5)))
            continue
        match = GENERATE_IF.match(text)
        if match:
            scope.append(("if", match.group(1), match.group(2)))
            continue

        # Registers
        match = re.match(r"^always_ff\s*@\(\s*posedge\s+(\w+)\s*\)\s*begin$", text)
        if match:
            index = scan_block(module, lines, index, Block(number, match.group(1), [item for item in scope if item]))
            continue
        if text.startswith(("always_ff", "always @", "always_latch")):
            raise ParseError(f"{path.name}:{number}: cannot parse '{text}'")

        # Other begin and end pairs
        for word in re.findall(r"\b(begin|end)\b", text):
            if word == "begin":
                scope.append(None)
            elif not scope:
                raise ParseError(f"{path.name}:{number}: end without begin")
            else:
                scope.pop()
        if re.search(r"\b(begin|end)\b", text):
            continue

        # Declarations
        match = DECLARATION.match(text)
        if match and match.group(1) in BASE_WIDTHS or match and match.group(1) in module.types:
            packed = brackets(match.group(2))
            base = type_width(module, match.group(1))
            if re.match(r"^(input|output|inout)\b", text):
                module.ports.add(re.split(r"[\s\[,;]", match.group(3).strip())[0])
            for item in match.group(3).split(","):
                item = item.split("=")[0].strip()
                if not item:
                    continue
                part = re.match(r"^(\w+)\s*((?:\[[^\]]*\]\s*)*)$", item)
                if not part:
                    raise ParseError(f"{path.name}:{number}: cannot parse declaration '{text}'")
                key = (tuple(item[-1] for item in scope if item), part.group(1))
                module.declarations[key] = Declaration(packed, brackets(part.group(2)), base)
                module.declarations[key].type_name = match.group(1)
    if module.name is None:
        raise ParseError(f"{path.name}: no module")
    return module


def scan_block(module, lines, index, block):
    depth = 1
    loops = []
    row = None
    pending = None
    while depth:
        if index >= len(lines):
            raise ParseError(f"{module.path.name}:{block.line}: block not closed")
        text = strip_comment(lines[index]).strip()
        number = index + 1
        index += 1
        if not text:
            continue
        opened, closed = words(text)

        # Continuation of a statement over several lines
        if pending is not None:
            pending += " " + text
            if text.endswith(";"):
                pending = None
            depth += opened - closed
            continue

        match = ASSIGNMENT.match(text)
        if match:
            if row is None:
                row = Row(number, list(loops))
                block.rows.append(row)
            row.targets.append(match.group(1).strip())
            row.lines.append(number)
            if not text.endswith(";"):
                pending = text
            continue

        # Control lines end the row of assignments above
        row = None
        match = PROCEDURAL_FOR.match(text)
        if match:
            loops.append((match.group(1), match.group(2), match.group(3), match.group(4), depth))
        elif not re.match(r"^(end\b.*|endcase|if\s*\(.*\)\s*begin|else\s+if\s*\(.*\)\s*begin|else\s+begin|case\s*\(.*\)|\w+\s*:\s*begin|default\s*:\s*begin|begin)$", text):
            raise ParseError(f"{module.path.name}:{number}: cannot parse '{text}' in always_ff")
        depth += opened - closed
        while loops and depth <= loops[-1][4]:
            loops.pop()
    module.blocks.append(block)
    return index


# --------------------------------------------------------------------------
# Bind file for the clock and parameter probes
# --------------------------------------------------------------------------

def write_binds(rtl, output):
    lines = []
    for path in sorted(rtl.glob("*.sv")):
        module = scan(path)
        if not module.blocks:
            continue
        clocks = [clock for clock in PORT_CLOCKS if clock in module.ports]
        if not clocks:
            raise ParseError(f"{path.name}: registers but no clk or reg_clk port")
        for clock in clocks:
            lines.append(f'bind {module.name} clock_probe #(.MODULE("{module.name}"), .CLOCK("{clock}")) '
                         f'u_clock_probe_{clock} (.clock({clock}));')
        for name in module.parameter_names:
            lines.append(f'bind {module.name} parameter_probe #(.MODULE("{module.name}"), .NAME("{name}"), '
                         f'.VALUE({name})) u_parameter_probe_{name} ();')
    output.write_text("\n".join(lines) + "\n")


# --------------------------------------------------------------------------
# Simulation results
# --------------------------------------------------------------------------

def read_log(path):
    text = path.read_text(errors="replace")
    if not re.search(r"^BENCH PASS$", text, re.M):
        raise ParseError(f"no BENCH PASS in {path}")
    macros, edges, parameters = {}, {}, {}
    total = None
    for line in text.split("\n"):
        match = re.match(r"^DUTY (\S+)\.u_duty_probe cycles (\d+) enabled (\d+)$", line)
        if match:
            instance = match.group(1)
            if instance.endswith(".dut"):
                total = int(match.group(2))
            else:
                macros[instance] = (int(match.group(2)), int(match.group(3)))
            continue
        match = re.match(r"^EDGES (\w+) (\w+) (\d+) (\S+)$", line)
        if match:
            instance = match.group(4).rsplit(".", 1)[0]
            edges.setdefault(match.group(1), {}).setdefault(instance, {})[match.group(2)] = int(match.group(3))
            continue
        match = re.match(r"^PARAMETER (\w+) (\w+) (-?\d+) (\S+)$", line)
        if match:
            instance = match.group(4).rsplit(".", 1)[0]
            parameters.setdefault(match.group(1), {}).setdefault(instance, {})[match.group(2)] = int(match.group(3))
    if total is None:
        raise ParseError("no total clk cycle line (DUTY ...dut.u_duty_probe)")
    figure = re.search(r"^FIGURE cycles (\d+)$", text, re.M)
    if not figure or int(figure.group(1)) != total:
        raise ParseError(f"clk cycles {total} differ from the bench's FIGURE cycles")
    if len(macros) != MACROS:
        raise ParseError(f"{len(macros)} macro lines, {MACROS} expected")
    for instance, (cycles, _) in macros.items():
        if cycles != total:
            raise ParseError(f"{instance} counted {cycles} clk cycles, the top {total}")
    return total, macros, edges, parameters


def read_annotation(path, source):
    """Line counts of one annotated file, checked against the source."""
    if not path.exists():
        raise ParseError(f"no annotated file {path}")
    annotated = path.read_text().split("\n")
    original = source.read_text().split("\n")
    if not annotated[0].startswith("//") or "verilator_coverage annotation" not in annotated[0]:
        raise ParseError(f"{path}: no annotation title line")
    annotated = annotated[1:]
    if len(annotated) == len(original) + 1 and annotated[-1] == "":
        annotated = annotated[:-1]
    if len(annotated) != len(original):
        raise ParseError(f"{path} has {len(annotated)} lines, {source} {len(original)}")
    counts = {}
    for number, (line, text) in enumerate(zip(annotated, original), 1):
        match = re.match(r"^([^\w\s]| )(\d{6}) (.*)$", line)
        if match:
            counts[number] = int(match.group(2))
            body = match.group(3)
        elif line.startswith(" " * 8) or line == "" and text == "":
            body = line[8:]
        else:
            raise ParseError(f"{path}:{number}: cannot parse annotation '{line}'")
        if body.rstrip() != text.rstrip():
            raise ParseError(f"{path}:{number}: annotated text differs from the source")
    return counts


def read_points(path):
    """Line and branch points of the coverage file, by file, statement line and module copy."""
    points = {}
    for text in path.read_text(encoding="latin-1").split("\n"):
        if not text.startswith("C '"):
            continue
        match = re.match(r"^C '(.*)' (\d+)$", text)
        if not match:
            raise ParseError(f"cannot parse coverage line '{text[:80]}'")
        fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if item)
        # Conditional operator points share their line with the statement
        if fields.get("t") not in ("line", "branch") or "S" not in fields:
            continue
        if fields.get("o", "").startswith("cond_"):
            continue
        copy = fields["page"].split("/", 1)[-1]
        name = pathlib.Path(fields["f"]).name
        for span in fields["S"].split(","):
            first, _, last = span.partition("-")
            for number in range(int(first), int(last or first) + 1):
                copies = points.setdefault(name, {}).setdefault(number, {})
                copies.setdefault(copy, set()).add(int(match.group(2)))
    if not points:
        raise ParseError(f"no line or branch points in {path}")
    return points


def line_count(points, annotated, name, number):
    """Taken count of one line, summed over the module's specialized copies.

    verilator_coverage --annotate shows the largest point of a line, which
    is the sum only where the module has one specialized copy."""
    copies = points.get(name, {}).get(number)
    if not copies:
        raise ParseError(f"{name}:{number}: no coverage point")
    if any(len(counts) != 1 for counts in copies.values()):
        raise ParseError(f"{name}:{number}: several points in one module copy")
    total = sum(min(counts) for counts in copies.values())
    largest = max(min(counts) for counts in copies.values())
    if annotated.get(number) != largest:
        raise ParseError(f"{name}:{number}: annotated count {annotated.get(number)}, coverage file {largest}")
    return total


# --------------------------------------------------------------------------
# Tables
# --------------------------------------------------------------------------

def scope_values(module, scope, names):
    """Every set of genvar values of a generate scope, as name tables."""
    sets = [dict(names)]
    for item in scope:
        expanded = []
        for values in sets:
            if item[0] == "for":
                _, variable, start, compare, stop, _ = item
                first, last = evaluate(start, values), evaluate(stop, values)
                for value in range(first, last + (1 if compare == "<=" else 0)):
                    expanded.append(dict(values, **{variable: value}))
            elif evaluate(item[1], values):
                expanded.append(values)
        sets = expanded
    return sets


def lookup(module, scope, name):
    """Declaration of a name and the depth of the generate scope that holds it."""
    labels = tuple(item[-1] for item in scope)
    for depth in range(len(labels), -1, -1):
        key = (labels[:depth], name)
        if key in module.declarations:
            return module.declarations[key], depth
    raise ParseError(f"{module.path.name}: no declaration of {name}")


def names_of(module, overrides):
    names = dict(overrides)
    pending = {k: v for k, v in module.parameters.items() if k not in names}
    while pending:
        progress = False
        for key, expression in list(pending.items()):
            try:
                names[key] = evaluate(expression, names)
            except ParseError:
                continue
            del pending[key]
            progress = True
        if not progress:
            break
    return names


def row_figures(module, block, row, instances, port):
    bits = loaded = copies = denominator = 0
    notes = set()
    for _, overrides, clocks in instances:
        names = names_of(module, overrides)

        # An array outside a generate loop counts once, not once a copy
        counted = set()
        for values in scope_values(module, block.scope, names):
            trips = 1
            for variable, start, compare, stop, _ in row.loops:
                trips *= evaluate(stop, values) - evaluate(start, values) + (1 if compare == "<=" else 0)
                values = dict(values, **{variable: 0})
            copies += trips
            denominator += clocks[port] * trips
            for target in row.targets:
                parts = [target]
                if target.startswith("{"):
                    parts = [p.strip() for p in target[1:-1].split(",")]
                for part in parts:
                    name = re.match(r"^(\w+(?:\.\w+)?)", part).group(1)
                    declaration, depth = lookup(module, block.scope, name.split(".")[0])
                    key = (name, tuple(values[item[1]] for item in block.scope[:depth] if item[0] == "for"))
                    if "." in name:
                        fields = module.fields.get(declaration.type_name)
                        if not fields or name.split(".")[1] not in fields:
                            raise ParseError(f"{module.path.name}:{row.line}: no field {name}")
                        declaration = fields[name.split(".")[1]]
                    selects = brackets(part[len(name):])
                    if key not in counted:
                        bits += declaration.bits(values)
                        counted.add(key)
                    width, entries = declaration.loaded(selects, values)
                    loaded += width * trips
                    if entries > 1:
                        notes.add(f"{name}: {width} bits of one entry a load")
    return bits, loaded, copies, denominator, sorted(notes)


def register_tables(rtl, annotate, points, total, edges, parameters):
    failures = []
    for path in sorted(rtl.glob("*.sv")):
        module = scan(path)
        if not module.blocks:
            continue
        counts = read_annotation(annotate / path.name, path)
        found = edges.get(module.name)
        reg_edges = next(iter(edges.get("geoduck_res", {}).values()), {}).get("reg_clk")
        if reg_edges is None:
            raise ParseError("no reg_clk edge line of geoduck_res")
        if not found:
            raise ParseError(f"no clock probe lines of {module.name}")
        instances = [(instance, parameters.get(module.name, {}).get(instance, {}), clocks)
                     for instance, clocks in sorted(found.items())]
        for name in module.parameter_names:
            for instance, overrides, _ in instances:
                if name not in overrides:
                    raise ParseError(f"no value of {name} for {instance}")

        print(f"\n{path.name} ({len(instances)} instance{'s' if len(instances) > 1 else ''})")
        print(f"  {'line':>5} {'count':>8} {'duty':>7}  {'clock':<28} {'bits':>6} {'loaded':>7}  targets")
        for block in module.blocks:
            header = line_count(points, counts, path.name, block.line)
            port = block.clock if block.clock in PORT_CLOCKS else "clk"
            expected = 0
            for instance, overrides, clocks in instances:
                if port not in clocks:
                    raise ParseError(f"{path.name}:{block.line}: no {port} edges for {instance}")
                names = names_of(module, overrides)
                expected += clocks[port] * len(scope_values(module, block.scope, names))
            sources = set()
            for _, _, clocks in instances:
                if clocks[port] == total:
                    sources.add("clk")
                elif clocks[port] == reg_edges:
                    sources.add("reg_clk")
                else:
                    sources.add("gated")
            if block.clock not in PORT_CLOCKS:
                clock = f"gated ({block.clock})"
                if header > expected:
                    raise ParseError(f"{path.name}:{block.line}: {header} edges, more than {expected}")
            else:
                if header != expected:
                    raise ParseError(f"{path.name}:{block.line}: {header} block edges, "
                                     f"{expected} from the instances and generate copies")
                clock = block.clock
                if block.clock == "clk" and sources != {"clk"}:
                    clock = "gated (clk port)" if sources == {"gated"} else "clk port on " + " and ".join(sorted(sources))
            for row in block.rows:
                taken = {line_count(points, counts, path.name, number) for number in row.lines}
                if len(taken) != 1:
                    raise ParseError(f"{path.name}:{row.line}: assignment counts {sorted(taken, key=str)}")
                count = taken.pop()
                bits, loaded, copies, denominator, notes = row_figures(module, block, row, instances, port)
                duty = count / denominator if denominator else 0.0
                if duty > 1.0 + 1e-9:
                    failures.append(f"{path.name}:{row.line}: duty {duty:.3f} over 1")
                targets = ", ".join(row.targets)
                print(f"  {row.line:>5} {count:>8} {duty:>7.4f}  {clock:<28} {bits:>6} {loaded // max(1, copies):>7}  {targets}")
                for note in notes:
                    print(f"  {'':>5} {'':>8} {'':>7}  {'':<28} {'':>6} {'':>7}  ({note})")
    if failures:
        raise ParseError("; ".join(failures))


def macro_table(total, macros):
    print(f"Workload: {total} clk cycles")
    print(f"\n{'macro':<58} {'enabled':>8} {'duty':>7}")
    for instance in sorted(macros):
        enabled = macros[instance][1]
        name = instance.removeprefix("geoduck_res_tb.dut.")
        print(f"{name:<58} {enabled:>8} {enabled / total:>7.4f}")
    enabled = sum(value[1] for value in macros.values())
    print(f"{'all 20, mean':<58} {enabled / MACROS:>8.1f} {enabled / MACROS / total:>7.4f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=pathlib.Path, required=True)
    parser.add_argument("--binds", type=pathlib.Path)
    parser.add_argument("--log", type=pathlib.Path)
    parser.add_argument("--annotate", type=pathlib.Path)
    parser.add_argument("--coverage", type=pathlib.Path)
    arguments = parser.parse_args()
    try:
        if arguments.binds:
            write_binds(arguments.rtl, arguments.binds)
            return 0
        if not arguments.log or not arguments.annotate or not arguments.coverage:
            raise ParseError("--log, --annotate and --coverage are needed")
        total, macros, edges, parameters = read_log(arguments.log)
        macro_table(total, macros)
        register_tables(arguments.rtl, arguments.annotate, read_points(arguments.coverage), total, edges, parameters)
    except (ParseError, OSError) as error:
        print(f"WORKLOAD DUTY FAIL {error}")
        return 1
    print("\nWORKLOAD DUTY PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
