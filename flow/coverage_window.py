#!/usr/bin/env python3
"""Line coverage of the RTL lines that depend on the replay window.

usage: flow/coverage_window.py MERGED_DAT REPORT [--parameter WINDOW] [--top tse_top] [--scope tb_top.h.dut]
"""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path


class Failure(Exception):
    pass


# Source
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d[\d_]*(\.\d+)?)
  | (?P<string>"(\\.|[^"\\])*")
  | (?P<word>[A-Za-z_$][A-Za-z0-9_$]*)
  | (?P<other>.)
""", re.VERBOSE)


def strip_comments(text):
    # comments and attributes, keeping strings and line numbers
    def blank(match):
        if match.group(0).startswith('"'):
            return match.group(0)
        return re.sub(r"[^\n]", " ", match.group(0))
    return re.sub(r'//[^\n]*|/\*.*?\*/|\(\*\s*[A-Za-z_][^)]*\*\)|"(\\.|[^"\\])*"', blank, text, flags=re.S)


def preprocess(text, defined):
    # Only `ifdef, `ifndef, `else and `endif appear in the design. The
    # simulation build defines no macro that they test, so SYNTHESIS code is
    # dropped here as it is in the coverage build.
    out = []
    active = [True]
    for line in text.split("\n"):
        directive = re.match(r"\s*`(\w+)\s*(\w*)", line)
        if directive and directive.group(1) in ("ifdef", "ifndef", "else", "endif", "elsif"):
            keyword, name = directive.groups()
            if keyword == "ifdef":
                active.append(active[-1] and name in defined)
            elif keyword == "ifndef":
                active.append(active[-1] and name not in defined)
            elif keyword == "else":
                taken = active.pop()
                active.append(active[-1] and not taken)
            elif keyword == "endif":
                active.pop()
            else:
                raise Failure("`elsif is not handled")
            out.append("")
        elif directive:
            raise Failure(f"unhandled directive `{directive.group(1)}")
        else:
            out.append(line if active[-1] else "")
    if len(active) != 1:
        raise Failure("unbalanced `ifdef")
    return "\n".join(out)


def tokenize(text):
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        value = match.group(0)
        if match.lastgroup != "space":
            tokens.append((value, line))
        line += value.count("\n")
    return tokens


class Module:
    def __init__(self, name, path, tokens):
        self.name = name
        self.path = path
        self.tokens = tokens
        self.instances = []      # (module, instance, labels, bindings, first line, last line)
        self.blocks = []         # (header names, first line, last line)
        self.statements = []     # (names, first line, last line)
        self.declarations = []   # (declared names, names used)


OPENERS = {"(": ")", "[": "]", "{": "}"}
DECLARATIONS = ("logic", "wire", "reg", "bit", "byte", "int", "integer", "genvar", "var")
KEYWORDS = set("""always always_comb always_ff always_latch assign automatic begin bit byte case casex casez
  default else end endcase endfunction endgenerate endmodule endtask enum final for foreach function generate
  genvar if import initial inout input int integer localparam logic module negedge output packed parameter
  posedge priority reg repeat return signed struct task typedef unique unique0 unsigned var void while wire""".split())


class Parser:
    def __init__(self, module, module_names):
        self.module = module
        self.tokens = module.tokens
        self.module_names = module_names

    def text(self, index):
        return self.tokens[index][0] if index < len(self.tokens) else ""

    def line(self, index):
        return self.tokens[min(index, len(self.tokens) - 1)][1]

    def skip_group(self, index):
        opener = self.text(index)
        closer = OPENERS[opener]
        depth = 0
        while index < len(self.tokens):
            value = self.text(index)
            if value == opener:
                depth += 1
            elif value == closer:
                depth -= 1
                if depth == 0:
                    return index + 1
            index += 1
        raise Failure(f"{self.module.name}: unbalanced {opener}")

    def until(self, index, stops):
        # index of the first token of stops at bracket depth zero
        start = index
        while index < len(self.tokens):
            value = self.text(index)
            if value in stops:
                return index
            if value in OPENERS:
                index = self.skip_group(index)
                continue
            index += 1
        raise Failure(f"{self.module.path}:{self.line(start)}: no {'/'.join(stops)} found")

    def words(self, start, stop):
        return {value for value, _ in self.tokens[start:stop] if re.match(r"[A-Za-z_]", value)} - KEYWORDS

    def label(self, index):
        if self.text(index) == ":" and self.text(index + 1) not in ("", ":"):
            return index + 2, self.text(index + 1)
        return index, None

    # module header: parameters and ports
    def header(self, index):
        index += 2
        while self.text(index) == "import":
            index = self.until(index, {";"}) + 1
        if self.text(index) == "#":
            stop = self.skip_group(index + 1)
            self.parameter_list(index + 2, stop - 1)
            index = stop
        if self.text(index) == "(":
            stop = self.skip_group(index)
            self.port_list(index + 1, stop - 1)
            index = stop
        if self.text(index) != ";":
            raise Failure(f"{self.module.name}: unexpected {self.text(index)!r} after the header")
        return index + 1

    def parameter_list(self, start, stop):
        index = start
        while index < stop:
            end = min(self.until(index, {",", ")", ";"}), stop)
            self.declaration(index, end)
            index = end + 1

    def port_list(self, start, stop):
        index = start
        while index < stop:
            end = min(self.until(index, {",", ")", ";"}), stop)
            self.declaration(index, end)
            index = end + 1

    def declaration(self, start, stop):
        # names declared by one declaration: an identifier at depth zero that
        # is followed by = , ; ) [ or the end
        names = set()
        used = set()
        index = start
        while index < stop:
            value = self.text(index)
            if value in OPENERS:
                end = self.skip_group(index)
                used |= self.words(index, end)
                index = end
                continue
            if value == "=":
                end = self.until(index, {",", ";"}) if index < stop else stop
                end = min(end, stop)
                used |= self.words(index, end)
                index = end
                continue
            if re.match(r"[A-Za-z_]\w*$", value) and value not in KEYWORDS \
                    and (self.text(index + 1) in ("=", ",", ";", ")", "[") or index + 1 == stop):
                names.add(value)
            index += 1
        self.module.declarations.append((names, used))
        self.module.statements.append((self.words(start, stop), self.line(start), self.line(stop - 1)))

    # module body
    def body(self, index, labels):
        while index < len(self.tokens) and self.text(index) != "endmodule":
            index = self.item(index, labels)
        return index

    def item(self, index, labels):
        value = self.text(index)
        if value in ("parameter", "localparam"):
            stop = self.until(index, {";"})
            self.parameter_list(index + 1, stop)
            return stop + 1
        if value in DECLARATIONS:
            stop = self.until(index, {";"})
            self.declaration(index, stop)
            return stop + 1
        if value in ("function", "task"):
            closer = "end" + value
            stop = index
            while self.text(stop) != closer:
                if stop >= len(self.tokens):
                    raise Failure(f"{self.module.path}:{self.line(index)}: no {closer}")
                stop += 1
            name_index = self.until(index, {"(", ";"}) - 1
            body_start = self.until(index, {";"}) + 1
            self.module.declarations.append(({self.text(name_index)}, self.words(index, stop)))
            self.module.statements.append((self.words(index, body_start), self.line(index), self.line(body_start - 1)))
            inner = body_start
            while inner < stop:
                inner = self.statement(inner, labels)
            return stop + 1
        if value == "generate":
            index += 1
            while self.text(index) != "endgenerate":
                index = self.item(index, labels)
            return index + 1
        if value in self.module_names and (self.text(index + 1) == "#" or re.match(r"\w", self.text(index + 1))):
            return self.instance(index, labels)
        if value in ("if", "for", "case", "begin"):
            return self.statement(index, labels, generate=True)
        if value in ("always", "always_ff", "always_comb", "always_latch", "initial", "final"):
            index += 1
            if self.text(index) == "@":
                index += 1
                index = self.skip_group(index) if self.text(index) == "(" else index + 1
            return self.statement(index, labels)
        if value == "typedef":
            return self.until(index, {";"}) + 1
        if value == "import":
            return self.until(index, {";"}) + 1
        # assign, type-named declarations, assertions and anything else up to its semicolon
        stop = self.until(index, {";"})
        names = self.words(index, stop)
        if re.match(r"[A-Za-z_]\w*$", value) and value not in ("assign",) and self.text(index + 1) != "=":
            self.declaration(index, stop)
        else:
            self.module.statements.append((names, self.line(index), self.line(stop)))
        return stop + 1

    def instance(self, index, labels):
        child = self.text(index)
        index += 1
        bindings = {}
        if self.text(index) == "#":
            stop = self.skip_group(index + 1)
            inner = index + 2
            while inner < stop - 1:
                end = min(self.until(inner, {",", ")"}), stop - 1)
                if self.text(inner) == "." and self.text(inner + 2) == "(":
                    bindings[self.text(inner + 1)] = self.words(inner + 2, end)
                inner = end + 1
            index = stop
        name = self.text(index)
        stop = self.until(index, {";"})
        self.module.instances.append((child, name, tuple(labels), bindings, self.line(index), self.line(stop)))
        return stop + 1

    def statement(self, index, labels, generate=False, loop=False):
        value = self.text(index)
        start = index
        if value in ("unique", "priority", "unique0"):
            index += 1
            value = self.text(index)
        if value == "begin":
            index, name = self.label(index + 1)
            inner_labels = labels + [name + "[#]" if loop else name] if generate and name else labels
            while self.text(index) != "end":
                if generate:
                    index = self.item(index, inner_labels)
                else:
                    index = self.statement(index, labels)
            index, _ = self.label(index + 1)
            return index
        if value == "if":
            head_end = self.skip_group(index + 1)
            head = self.words(index + 1, head_end)
            index = self.statement(head_end, labels, generate)
            if self.text(index) == "else":
                index = self.statement(index + 1, labels, generate)
            self.module.blocks.append((head, self.line(start), self.line(index - 1)))
            return index
        if value in ("for", "while", "repeat", "foreach"):
            head_end = self.skip_group(index + 1)
            head = self.words(index + 1, head_end)
            index = self.statement(head_end, labels, generate, loop=True)
            self.module.blocks.append((head, self.line(start), self.line(index - 1)))
            return index
        if value in ("case", "casez", "casex"):
            head_end = self.skip_group(index + 1)
            head = self.words(index + 1, head_end)
            index = head_end
            while self.text(index) != "endcase":
                colon = self.until(index, {":"})
                self.module.statements.append((self.words(index, colon), self.line(index), self.line(colon)))
                index = self.statement(colon + 1, labels, generate)
            self.module.blocks.append((head, self.line(start), self.line(index)))
            return index + 1
        if value == ";":
            return index + 1
        if value in DECLARATIONS:
            stop = self.until(index, {";"})
            self.declaration(index, stop)
            return stop + 1
        if generate:
            return self.item(index, labels)
        stop = self.until(index, {";"})
        self.module.statements.append((self.words(start, stop), self.line(start), self.line(stop)))
        return stop + 1


def load_design(root, files, defined):
    modules = {}
    for name in files:
        path = root / name
        text = preprocess(strip_comments(path.read_text()), defined)
        tokens = tokenize(text)
        index = 0
        while index < len(tokens):
            if tokens[index][0] == "module":
                stop = next((i for i in range(index, len(tokens)) if tokens[i][0] == "endmodule"), None)
                if stop is None:
                    raise Failure(f"{name}: module without endmodule")
                module_name = tokens[index + 1][0]
                modules[module_name] = Module(module_name, name, tokens[index:stop + 1])
                index = stop
            index += 1
    for module in modules.values():
        parser = Parser(module, set(modules))
        parser.body(parser.header(0), [])
    return modules


# Which lines depend on the window. In each instance under the top, the window
# names are the parameter itself, every parameter, localparam, function or
# signal whose declaration names one, and every child parameter bound to an
# expression that names one. A line depends on the window when its statement
# names one, or it lies in an if, case or for whose condition names one, or
# its whole instance was placed by such a block (a generate loop over the
# replay entry's words, the S-box form of a cipher round). Only lines that
# hold a coverage point count.
def window_names(module, seeds):
    names = set(seeds)
    grown = True
    while grown:
        grown = False
        for declared, used in module.declarations:
            if used & names and not declared <= names:
                names |= declared
                grown = True
    return names


def window_lines(module, names):
    lines = set()
    for used, first, last in module.statements + module.blocks:
        if used & names:
            lines.update(range(first, last + 1))
    return lines


class Instance:
    def __init__(self, module, names, whole):
        self.module = module
        self.names = frozenset(names)
        self.whole = whole
        self.lines = window_lines(module, self.names)
        self.children = []


def elaborate(modules, top, parameter):
    if top not in modules:
        raise Failure(f"top module {top} not found")
    cache = {}

    def build(name, seeds, whole):
        module = modules[name]
        instance = Instance(module, window_names(module, seeds), whole)
        for child, child_name, labels, bindings, first, last in module.instances:
            child_seeds = {parameter for parameter, used in bindings.items() if used & instance.names}
            child_whole = whole or any(used & instance.names for used, start, stop in module.blocks
                                       if start <= first and last <= stop)
            key = (child, frozenset(child_seeds), child_whole)
            if key not in cache:
                cache[key] = build(child, child_seeds, child_whole)
            instance.children.append((list(labels) + [child_name], cache[key]))
        return instance

    return build(top, {parameter}, False)


def paths(instance, prefix=""):
    # every instance under the top, generate loop indices written [#]
    yield prefix, instance
    for path, child in instance.children:
        yield from paths(child, (prefix + "." if prefix else "") + ".".join(path))


def pattern_of(hierarchy):
    # Verilator writes the instances that share one parameter set as one
    # point, with the differences in their hierarchy replaced by *
    return "".join(".*" if part == "*" else re.escape(part) for part in re.split(r"(\*)", hierarchy))


def concrete(everything, hierarchies):
    # generate loop indices from the hierarchies that name them, or 0
    seen = defaultdict(set)
    for hierarchy in hierarchies:
        for label, index in re.findall(r"(\w+)\[(\d+)\]", hierarchy):
            seen[label].add(index)
    for path, instance in everything:
        variants = [""]
        for part in re.split(r"(\w+\[#\])", path):
            if part.endswith("[#]"):
                label = part[:-3]
                variants = [v + f"{label}[{index}]" for v in variants for index in sorted(seen[label] or {"0"})]
            else:
                variants = [v + part for v in variants]
        for variant in variants:
            yield variant, instance


def assign(everything, hierarchies, file_name):
    # Each instance of the file goes to the one hierarchy that names it most
    # exactly, since a wildcard can also match an instance whose own
    # parameter set has a point of its own.
    owners = defaultdict(list)
    patterns = {hierarchy: re.compile(pattern_of(hierarchy)) for hierarchy in hierarchies}
    for path, instance in everything:
        if instance.module.path != file_name:
            continue
        matches = [h for h in hierarchies if patterns[h].fullmatch(path)]
        if matches:
            best = max(matches, key=lambda h: len(h.replace("*", "")))
            owners[best].append(instance)
    for hierarchy in hierarchies:
        if not owners[hierarchy]:
            raise Failure(f"{file_name}: no instance of the design is {hierarchy}")
    return owners


# Coverage data
def expand(spans):
    lines = set()
    for span in spans.split(","):
        first, _, last = span.partition("-")
        lines.update(range(int(first), int(last or first) + 1))
    return lines


def read_points(path):
    points = []
    with open(path, encoding="utf-8", errors="strict") as data:
        header = data.readline()
        if not header.startswith("# SystemC::Coverage"):
            raise Failure(f"{path}: not a Verilator coverage file")
        for number, line in enumerate(data, 2):
            match = re.match(r"C '(.*)' (\d+)$", line.rstrip("\n"))
            if not match:
                raise Failure(f"{path}:{number}: unparsed line")
            keys = dict(item.split("\x02", 1) for item in match.group(1).split("\x01")[1:])
            if not {"f", "l", "h"} <= set(keys):
                raise Failure(f"{path}:{number}: point without file, line or hierarchy")
            lines = (expand(keys["S"]) if "S" in keys else set()) | {int(keys["l"])}
            points.append((keys["f"], lines, keys["h"], int(match.group(2))))
    if not points:
        raise Failure(f"{path}: no coverage points")
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("merged")
    parser.add_argument("report")
    parser.add_argument("--parameter", default="WINDOW")
    parser.add_argument("--top", default="tse_top")
    parser.add_argument("--scope", default="tb_top.h.dut")
    args = parser.parse_args()

    root = Path(__file__).resolve().parent.parent
    files = (root / "rtl/files.f").read_text().split()
    modules = load_design(root, files, defined=set())
    top = elaborate(modules, args.top, args.parameter)

    # points of the design's files under the top module, as flow/coverage.sh counts them
    design = {str((root / name).resolve()): name for name in files}
    points = []
    for path, point_lines, hierarchy, count in read_points(args.merged):
        name = design.get(str(Path(path).resolve()))
        if name is None:
            continue
        if hierarchy != args.scope and not hierarchy.startswith(args.scope + "."):
            raise Failure(f"point of {name} outside {args.scope}: {hierarchy}")
        points.append((name, point_lines, hierarchy[len(args.scope) + 1:], count))
    if not points:
        raise Failure("no coverage point of the design's files")

    hierarchies = defaultdict(set)
    for name, _, hierarchy, _ in points:
        hierarchies[name].add(hierarchy)
    everything = list(concrete(paths(top), set().union(*hierarchies.values())))
    owners = {name: assign(everything, found, name) for name, found in hierarchies.items()}

    # A line is shared when its hits may come from an instance that does not
    # depend on the window: no point on it stands for window instances alone,
    # or none of those was hit while a shared one was.
    lines = {}
    own = {}
    places = defaultdict(set)
    for name, point_lines, hierarchy, count in points:
        instances = owners[name][hierarchy]
        chosen = [point_lines if instance.whole else point_lines & instance.lines for instance in instances]
        for line in set().union(*chosen):
            key = (name, line)
            lines[key] = lines.get(key, False) or count > 0
            places[key].add(hierarchy or args.top)
            if all(line in selected for selected in chosen):
                own[key] = own.get(key, False) or count > 0
    shared = {key for key, covered in lines.items() if key not in own or covered and not own[key]}
    if not lines:
        raise Failure(f"no line depends on {args.parameter}")

    source = {name: (root / name).read_text().split("\n") for name, _ in lines}
    per_file = defaultdict(lambda: [0, 0, 0])
    for key, covered in lines.items():
        per_file[key[0]][0] += 1
        per_file[key[0]][1] += covered
        per_file[key[0]][2] += key in shared
    total, hit, common = (sum(counts[i] for counts in per_file.values()) for i in range(3))

    def describe(key):
        where = ", ".join(sorted(places[key]))
        return f"{key[0]}:{key[1]}  [{where}]{'  shared' if key in shared else ''}  {source[key[0]][key[1] - 1].strip()}"

    report = [f"lines that depend on {args.parameter}, from {len(points)} coverage points of the design", "",
              f"{'file':36s} {'lines':>7s} {'covered':>7s} {'percent':>8s} {'shared':>7s}"]
    for name in sorted(per_file):
        count, covered, both = per_file[name]
        report.append(f"{name:36s} {count:7d} {covered:7d} {100 * covered / count:7.1f} % {both:7d}")
    report.append(f"{'total':36s} {total:7d} {hit:7d} {100 * hit / total:7.1f} % {common:7d}")
    report.append("")
    missed = sorted(key for key, covered in lines.items() if not covered)
    report.append(f"{len(missed)} of them not covered" + (":" if missed else ""))
    report += [describe(key) for key in missed]
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))

    every = [("covered  " if lines[key] else "missed   ") + describe(key) for key in sorted(lines)]
    Path(args.report).with_suffix(".lines").write_text("\n".join(every) + "\n")


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError, UnicodeDecodeError, ValueError, KeyError, IndexError) as error:
        print(f"coverage_window: {error}", file=sys.stderr)
        sys.exit(1)
