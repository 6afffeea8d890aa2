#!/usr/bin/env python3
import re
import sys

INSTANCE = re.compile(r"^ (\S+) (\S+)\s+\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\((\S+?)\)(?:,|$)")
REGISTER = re.compile(r"^(SDF|DFF)")
AND_GATE = re.compile(r"^AND2x2_ASAP7_75t_(L|R|SL)$")


def main():
    if len(sys.argv) != 3:
        print("usage: replace_register_gate.py NETLIST OUTPUT", file=sys.stderr)
        return 1
    with open(sys.argv[1]) as handle:
        text = handle.read()

    instances = []
    register_inputs = set()
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = dict(PIN.findall(" ".join(body.split())))
        instances.append((match, master, name, pins))
        if REGISTER.match(master) and "D" in pins:
            register_inputs.add(pins["D"])

    # FIRST AND GATE INTO A REGISTER BECOMES AN OR GATE
    for match, master, name, pins in instances:
        gate = AND_GATE.match(master)
        if gate and pins.get("Y") in register_inputs:
            replacement = f"OR2x2_ASAP7_75t_{gate.group(1)}"
            start = match.start(1)
            changed = text[:start] + replacement + text[start + len(master):]
            with open(sys.argv[2], "w") as handle:
                handle.write(changed)
            print(f"{name}: {master} replaced by {replacement}, output {pins['Y']} to a register's D pin")
            return 0

    print("no AND gate drives a register's D pin", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
