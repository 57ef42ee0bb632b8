#!/usr/bin/env python3
"""Digests of a level's synthesized netlist and of its final DEF's placement and connectivity."""
import argparse
import hashlib
import os
import re
import sys

# level: synthesized netlist, final DEF, in the build folder
LEVELS = {
    "pme_pod": ("pme_pod/synth/1_synth.v", "pme_pod/final/pme_pod.def"),
    "pme_top": ("pme_top/synth/1_synth.v", "pme_top/final/pme_top.def"),
    "pme_top_eco": ("pme_top_eco/synth/1_synth.v", "pme_top_eco/final/pme_top.def"),
    "pme_pod_1ghz": ("1ghz/pme_pod/synth/1_synth.v", "1ghz/pme_pod/final/pme_pod.def"),
    "pme_top_1ghz": ("1ghz/pme_top/synth/1_synth.v", "1ghz/pme_top/final/pme_top.def"),
}
# The levels that each release's build holds
RELEASE_LEVELS = {
    "1.2": ("pme_pod", "pme_top", "pme_top_eco"),
    "1.3": ("pme_pod", "pme_top", "pme_top_eco", "pme_pod_1ghz", "pme_top_1ghz"),
}
ITEMS = ("netlist", "placement", "connectivity")


class ParseError(Exception):
    pass


def digest(lines):
    sha = hashlib.sha256()
    for line in lines:
        sha.update(line.encode())
        sha.update(b"\n")
    return sha.hexdigest()


# Verilog netlist

VERILOG_TOKEN = re.compile(
    r"(?P<space>\s+)"
    r"|(?P<comment>/\*.*?\*/|//[^\n]*)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<symbol>[()\[\]{},;.:=#])"
    r"|(?P<other>.)",
    re.S,
)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*\Z")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}
KEYWORDS = DECLARATIONS | {"module", "endmodule", "assign", "signed", "parameter", "localparam"}


def verilog_tokens(text):
    tokens = []
    comments = 0
    line = 1
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            raise ParseError(f"line {line}: unexpected character {value!r}")
        if kind == "comment":
            comments += 1
        elif kind == "escaped":
            name = value[1:]
            tokens.append((name if SIMPLE_NAME.match(name) and name not in KEYWORDS else value, line))
        elif kind == "number":
            tokens.append(("".join(value.split()), line))
        elif kind != "space":
            tokens.append((value, line))
        line += value.count("\n")
    return tokens, comments


class Tokens:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        if self.index >= len(self.tokens):
            raise ParseError("unexpected end of file")
        return self.tokens[self.index][0]

    def take(self, expected=None):
        value = self.peek()
        if expected is not None and value != expected:
            raise ParseError(f"line {self.tokens[self.index][1]}: expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def name(self):
        value = self.take()
        if value in KEYWORDS or not (value[0] == "\\" or SIMPLE_NAME.match(value)):
            raise ParseError(f"line {self.tokens[self.index - 1][1]}: expected a name, found {value!r}")
        return value

    def until(self, stops):
        # tokens up to a stop token at depth 0, brackets balanced
        depth = 0
        out = []
        while True:
            value = self.peek()
            if depth == 0 and value in stops:
                return out
            if value in "([{":
                depth += 1
            elif value in ")]}":
                depth -= 1
                if depth < 0:
                    raise ParseError(f"line {self.tokens[self.index][1]}: unbalanced {value!r}")
            elif value == ";":
                raise ParseError(f"line {self.tokens[self.index][1]}: unexpected ';'")
            out.append(self.take())

    def at_end(self):
        return self.index >= len(self.tokens)


def parse_instance(stream, cell, lines):
    parameters = ""
    if stream.peek() == "#":
        stream.take("#")
        stream.take("(")
        parameters = " #(" + " ".join(stream.until(")")) + ")"
        stream.take(")")
    count = 0
    pins = 0
    while True:
        name = stream.name()
        if stream.peek() == "[":
            stream.take("[")
            name += "[" + " ".join(stream.until("]")) + "]"
            stream.take("]")
        stream.take("(")
        connections = []
        position = 0
        while stream.peek() != ")":
            if stream.peek() == ".":
                stream.take(".")
                pin = stream.name()
                stream.take("(")
                value = " ".join(stream.until(")"))
                stream.take(")")
                connections.append(f".{pin}({value})")
            else:
                value = " ".join(stream.until({",", ")"}))
                connections.append(f"#{position:06d}({value})")
            position += 1
            if stream.peek() == ",":
                stream.take(",")
        stream.take(")")
        if len(set(c.split("(", 1)[0] for c in connections)) != len(connections):
            raise ParseError(f"instance {name}: a pin is connected twice")
        connections.sort()
        lines.append(f"instance {name} {cell}{parameters} " + " ".join(connections))
        count += 1
        pins += len(connections)
        if stream.peek() == ",":
            stream.take(",")
            continue
        stream.take(";")
        return count, pins


def parse_netlist(path):
    with open(path) as source:
        tokens, comments = verilog_tokens(source.read())
    stream = Tokens(tokens)
    modules = {}
    counts = {"modules": 0, "ports": 0, "nets": 0, "instances": 0, "pins": 0, "assigns": 0}
    while not stream.at_end():
        stream.take("module")
        module = stream.name()
        if module in modules:
            raise ParseError(f"module {module} defined twice")
        ports = []
        if stream.peek() == "(":
            stream.take("(")
            while stream.peek() != ")":
                ports.append(stream.name())
                if stream.peek() == ",":
                    stream.take(",")
            stream.take(")")
        stream.take(";")
        declarations = []
        assigns = []
        instances = []
        signals = set()
        while stream.peek() != "endmodule":
            word = stream.take()
            if word in DECLARATIONS:
                qualifiers = []
                if stream.peek() == "signed":
                    qualifiers.append(stream.take())
                if stream.peek() == "[":
                    stream.take("[")
                    qualifiers.append("[" + " ".join(stream.until("]")) + "]")
                    stream.take("]")
                while True:
                    signal = stream.name()
                    signals.add(signal)
                    declarations.append(" ".join(["declare", word] + qualifiers + [signal]))
                    if stream.peek() == ",":
                        stream.take(",")
                        continue
                    stream.take(";")
                    break
            elif word == "assign":
                while True:
                    left = " ".join(stream.until("="))
                    stream.take("=")
                    right = " ".join(stream.until({",", ";"}))
                    assigns.append(f"assign {left} = {right}")
                    if stream.take() == ";":
                        break
            elif word not in KEYWORDS and (word[0] == "\\" or SIMPLE_NAME.match(word)):
                added, pins = parse_instance(stream, word, instances)
                counts["instances"] += added
                counts["pins"] += pins
            else:
                raise ParseError(f"line {stream.tokens[stream.index - 1][1]}: unexpected {word!r} in module {module}")
        stream.take("endmodule")
        missing = [port for port in ports if port not in signals]
        if missing:
            raise ParseError(f"module {module}: port {missing[0]} has no declaration")
        modules[module] = (
            [f"module {module}", "ports " + " ".join(ports)]
            + sorted(declarations)
            + sorted(assigns)
            + sorted(instances)
        )
        counts["modules"] += 1
        counts["ports"] += len(ports)
        counts["nets"] += len(signals)
        counts["assigns"] += len(assigns)
    if not modules:
        raise ParseError("no module")
    lines = [line for module in sorted(modules) for line in modules[module]]
    return digest(lines), counts, comments


# DEF

SECTIONS = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS"}
SKIPPED_SECTIONS = {
    "VIAS", "NONDEFAULTRULES", "BLOCKAGES", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS",
    "STYLES", "FILLS", "SLOTS", "SCANCHAINS", "PINPROPERTIES",
}
SKIPPED_STATEMENTS = {
    "VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "HISTORY", "ROW", "TRACKS",
    "GCELLGRID", "NAMESCASESENSITIVE",
}
KEPT_STATEMENTS = {"DESIGN", "UNITS", "DIEAREA"}
STATUSES = {"PLACED", "FIXED", "COVER", "UNPLACED"}


def component_line(tokens):
    if len(tokens) < 3:
        raise ParseError("component without a cell: " + " ".join(tokens))
    status = None
    for index, token in enumerate(tokens):
        if token in STATUSES and tokens[index - 1] == "+":
            status = token
            if token != "UNPLACED" and (tokens[index + 1] != "(" or tokens[index + 4] != ")"):
                raise ParseError("component location not understood: " + " ".join(tokens))
    if status is None:
        raise ParseError("component without placement status: " + " ".join(tokens))
    return "component " + " ".join(tokens[1:]), status


def net_line(kind, tokens):
    pairs = []
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            end = tokens.index(")", index)
            if end - index < 3:
                raise ParseError(f"{kind} {tokens[1]}: connection not understood")
            pairs.append(f"( {tokens[index + 1]} {tokens[index + 2]} )")
            index = end + 1
        elif token == "MUSTJOIN":
            index += 1
        else:
            raise ParseError(f"{kind} {tokens[1]}: unexpected {token!r} in its connections")
    pairs.sort()
    return f"{kind} {tokens[1]} " + " ".join(pairs), len(pairs)


def parse_def(path):
    header = {}
    components = []
    pins = []
    nets = []
    specialnets = []
    declared = {}
    found = {name: 0 for name in SECTIONS}
    connections = 0
    statuses = {}
    ignored = set()
    section = None
    skip_until = None
    statement = []
    in_routing = False
    ended = False

    def finish(tokens):
        nonlocal connections
        if section == "COMPONENTS":
            line, status = component_line(tokens)
            components.append(line)
            statuses[status] = statuses.get(status, 0) + 1
        elif section == "PINS":
            pins.append("pin " + " ".join(tokens[1:]))
        elif section in ("NETS", "SPECIALNETS"):
            line, count = net_line("net" if section == "NETS" else "specialnet", tokens)
            (nets if section == "NETS" else specialnets).append(line)
            connections += count
        found[section] += 1

    with open(path) as source:
        for number, text in enumerate(source, 1):
            if skip_until is not None:
                if text.split()[:2] == ["END", skip_until]:
                    skip_until = None
                continue
            if in_routing:
                if ";" not in text:
                    continue
                text = text.split(";", 1)[1]
                in_routing = False
                finish(statement)
                statement = []
            tokens = text.replace(";", " ; ").split()
            if ended and tokens:
                raise ParseError(f"line {number}: text after END DESIGN")
            for token in tokens:
                if in_routing:
                    if token == ";":
                        in_routing = False
                        finish(statement)
                        statement = []
                    continue
                if section is None:
                    if not statement and token in SKIPPED_SECTIONS:
                        skip_until = token
                        ignored.add(token)
                        break
                    statement.append(token)
                    if token != ";":
                        continue
                    keyword = statement[0]
                    if keyword in SECTIONS:
                        if found[keyword] or keyword in declared:
                            raise ParseError(f"line {number}: second {keyword} section")
                        if len(statement) != 3 or not statement[1].isdigit():
                            raise ParseError(f"line {number}: {keyword} without a count")
                        declared[keyword] = int(statement[1])
                        section = keyword
                    elif keyword in KEPT_STATEMENTS:
                        header[keyword] = " ".join(statement[:-1])
                    elif keyword in SKIPPED_STATEMENTS:
                        ignored.add(keyword)
                    else:
                        raise ParseError(f"line {number}: unexpected statement {keyword}")
                    statement = []
                elif not statement:
                    if token == "END":
                        statement = [token]
                    elif token == "-":
                        statement = [token]
                    else:
                        raise ParseError(f"line {number}: unexpected {token!r} in {section}")
                elif statement == ["END"]:
                    if token != section:
                        raise ParseError(f"line {number}: END {token} inside {section}")
                    if found[section] != declared[section]:
                        raise ParseError(
                            f"{section} declares {declared[section]} entries and holds {found[section]}")
                    section = None
                    statement = []
                elif token == ";":
                    finish(statement)
                    statement = []
                elif token == "+" and section in ("NETS", "SPECIALNETS") and statement.count("(") == statement.count(")"):
                    in_routing = True
                else:
                    statement.append(token)
            if section is None and statement[:1] == ["END"] and len(statement) == 2:
                if statement[1] != "DESIGN":
                    raise ParseError(f"line {number}: END {statement[1]} outside its section")
                ended = True
                statement = []
    if section is not None or in_routing or skip_until is not None:
        raise ParseError(f"file ends inside {section or skip_until}")
    if not ended:
        raise ParseError("no END DESIGN")
    for name in ("COMPONENTS", "NETS"):
        if name not in declared:
            raise ParseError(f"no {name} section")
    for name in KEPT_STATEMENTS:
        if name not in header:
            raise ParseError(f"no {name} statement")
    placement = [header["DESIGN"], header["UNITS"], header["DIEAREA"]] + sorted(components) + sorted(pins)
    connectivity = sorted(nets) + sorted(specialnets)
    placement_counts = {"components": len(components)}
    for status in sorted(statuses):
        placement_counts[status.lower()] = statuses[status]
    placement_counts["pins"] = len(pins)
    connectivity_counts = {"nets": len(nets), "specialnets": len(specialnets), "connections": connections}
    return (digest(placement), placement_counts), (digest(connectivity), connectivity_counts), sorted(ignored)


# record

def measure(build, netlist, layout):
    results = {}
    try:
        value, counts, _ = parse_netlist(os.path.join(build, netlist))
        results["netlist"] = (value, counts, None)
    except (OSError, UnicodeDecodeError, ParseError, IndexError, ValueError) as error:
        results["netlist"] = (None, {}, str(error))
    try:
        placement, connectivity, _ = parse_def(os.path.join(build, layout))
        results["placement"] = placement + (None,)
        results["connectivity"] = connectivity + (None,)
    except (OSError, UnicodeDecodeError, ParseError, IndexError, ValueError) as error:
        results["placement"] = (None, {}, str(error))
        results["connectivity"] = (None, {}, str(error))
    return results


def format_counts(counts):
    return " ".join(f"{key}={value}" for key, value in counts.items())


def write(arguments):
    lines = [
        "# Generated by scripts/release_digest.py. Do not edit.",
        "# Command: " + " ".join(["scripts/release_digest.py"] + sys.argv[1:]),
        f"# From a clean make signoff build of commit {arguments.built_from}, "
        f"with the design inputs of release {arguments.release}'s commit {arguments.release_commit}.",
        "# level item file sha256 counts",
    ]
    failed = False
    for level in RELEASE_LEVELS[arguments.release]:
        netlist, layout = LEVELS[level]
        results = measure(arguments.build, netlist, layout)
        for item in ITEMS:
            value, counts, error = results[item]
            path = netlist if item == "netlist" else layout
            if error:
                print(f"release_digest: {level} {item}: {path}: {error}", file=sys.stderr)
                failed = True
                continue
            lines.append(f"{level} {item} {path} {value} {format_counts(counts)}")
    if failed:
        return 1
    with open(arguments.record, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"release_digest: wrote {len(lines) - 4} digests to {arguments.record}")
    return 0


def read_record(path):
    entries = []
    with open(path) as source:
        for number, text in enumerate(source, 1):
            if not text.strip() or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) < 5 or fields[1] not in ITEMS or not re.fullmatch(r"[0-9a-f]{64}", fields[3]):
                raise ParseError(f"line {number} not understood: {text.strip()}")
            counts = dict(field.split("=", 1) for field in fields[4:])
            entries.append((fields[0], fields[1], fields[2], fields[3], counts))
    levels = {}
    for level, item, path, _, _ in entries:
        levels.setdefault(level, {})[item] = path
    if not entries:
        raise ParseError("no digest")
    for level, items in levels.items():
        if set(items) != set(ITEMS):
            raise ParseError(f"level {level} lacks an item")
        if items["placement"] != items["connectivity"]:
            raise ParseError(f"level {level}: placement and connectivity name different files")
        if len([e for e in entries if e[0] == level]) != len(ITEMS):
            raise ParseError(f"level {level} has an item twice")
    return entries


def check(arguments):
    try:
        entries = read_record(arguments.record)
    except (OSError, UnicodeDecodeError, ParseError, ValueError) as error:
        print(f"FAIL record {arguments.record}: {error}")
        return 2
    failures = 0
    measured = {}
    for level, item, path, expected, expected_counts in entries:
        if level not in measured:
            paths = {i: p for l, i, p, _, _ in entries if l == level}
            measured[level] = measure(arguments.build, paths["netlist"], paths["placement"])
        value, counts, error = measured[level][item]
        if error:
            failures += 1
            print(f"FAIL {level} {item} {path}: {error}; record {expected} {format_counts(expected_counts)}")
            continue
        verdict = "PASS" if value == expected else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} {level} {item} {path}: digest {value} {format_counts(counts)}; "
              f"record {expected} {format_counts(expected_counts)}")
    levels = len({entry[0] for entry in entries})
    print(f"release_digest: {len(entries) - failures} of {len(entries)} digests of {levels} levels "
          f"equal the record, {failures} differ or could not be read")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="write the record from a build folder")
    writer.add_argument("build")
    writer.add_argument("record")
    writer.add_argument("--built-from", required=True, help="commit that the build was made from")
    writer.add_argument("--release", required=True, choices=sorted(RELEASE_LEVELS),
                        help="release, which sets the levels recorded")
    writer.add_argument("--release-commit", required=True, help="the release's commit")
    checker = commands.add_parser("check", help="compare a build folder with the record")
    checker.add_argument("record")
    checker.add_argument("build")
    arguments = parser.parse_args()
    return write(arguments) if arguments.command == "write" else check(arguments)


if __name__ == "__main__":
    sys.exit(main())
