#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import Counter

NAME = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
HEADER = re.compile(rf"module\s+({NAME})\s*\((.*)\)\s*;", re.DOTALL)
DECLARATION = re.compile(rf"(input|output|inout|wire)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*({NAME})\s*;")
INSTANCE = re.compile(rf"({NAME})\s+({NAME})\s*\(", re.DOTALL)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)
LEADING = re.compile(r"(?:\s+|//[^\n]*|/\*.*?\*/)*", re.DOTALL)


class NetlistError(Exception):
    pass


def statements(text):
    """Split at every semicolon outside comments and escaped names; the tail is returned last."""
    start = 0
    position = 0
    while position < len(text):
        if text[position] == "\\":
            while position < len(text) and not text[position].isspace():
                position += 1
            continue
        if text.startswith("//", position):
            end = text.find("\n", position)
            position = len(text) if end < 0 else end
            continue
        if text.startswith("/*", position):
            end = text.find("*/", position)
            if end < 0:
                raise NetlistError("comment without end")
            position = end + 2
            continue
        if text[position] == ";":
            yield text[start:position + 1]
            start = position + 1
        position += 1
    yield text[start:]


def prepare(text, top, removed_ports, dropped_cells):
    output = []
    modules = 0
    ports_found = set()
    declarations_found = set()
    dropped = Counter()
    kept = 0
    *body, tail = statements(text)

    for statement in body:
        words = COMMENT.sub(" ", statement).strip()
        if words.startswith("module"):
            match = HEADER.fullmatch(words)
            if not match:
                raise NetlistError(f"unreadable module header: {words[:80]!r}")
            modules += 1
            if match.group(1) != top:
                raise NetlistError(f"module {match.group(1)} where only {top} was expected")
            ports = [port.strip() for port in match.group(2).split(",")]
            ports_found.update(port for port in ports if port in removed_ports)
            ports = [port for port in ports if port not in removed_ports]
            leading = LEADING.match(statement).group()
            separator = ",\n    "
            output.append(f"{leading}module {top} ({separator.join(ports)});")
        elif re.match(r"(input|output|inout|wire)\b", words):
            match = DECLARATION.fullmatch(words)
            if not match:
                raise NetlistError(f"unreadable declaration: {words[:80]!r}")
            direction, width, name = match.groups()
            if name in removed_ports:
                if direction != "output":
                    raise NetlistError(f"{name} is declared {direction}, not output")
                declarations_found.add(name)
                statement = statement.replace("output", "wire", 1)
            output.append(statement)
        elif re.match(r"assign\b", words):
            output.append(statement)
        else:
            match = INSTANCE.match(words)
            if not match:
                raise NetlistError(f"unreadable statement: {words[:80]!r}")
            master = match.group(1)
            if any(fnmatch.fnmatchcase(master, pattern) for pattern in dropped_cells):
                dropped[master] += 1
                continue
            kept += 1
            output.append(statement)

    if COMMENT.sub(" ", tail).split() != ["endmodule"]:
        raise NetlistError(f"text after the last statement: {tail.strip()[:80]!r}")
    if modules != 1:
        raise NetlistError(f"{modules} modules; one flat module {top} was expected")
    for port in removed_ports:
        if port not in ports_found or port not in declarations_found:
            raise NetlistError(f"output port {port} not found in {top}")
    output.append(tail)
    return "".join(output), dropped, kept


def main():
    parser = argparse.ArgumentParser(
        description="Copy a routed netlist for the equivalence check, without physical-only cells "
                    "and without the named output ports, which become wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--drop-cells", action="append", default=[],
                        help="master name pattern, as in the shell")
    arguments = parser.parse_args()

    try:
        with open(arguments.netlist) as handle:
            text = handle.read()
        prepared, dropped, kept = prepare(text, arguments.top, arguments.remove_port, arguments.drop_cells)
    except (OSError, NetlistError) as error:
        print(f"equivalence_netlist: {error}", file=sys.stderr)
        return 1

    with open(arguments.output, "w") as handle:
        handle.write(prepared)
    for master, count in sorted(dropped.items()):
        print(f"dropped {count} instances of {master}")
    for port in arguments.remove_port:
        print(f"port {port} taken off {arguments.top}")
    print(f"kept {kept} instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
