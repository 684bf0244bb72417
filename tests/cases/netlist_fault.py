#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^ (\S+) (\\\S+ |\S+) \((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = {"Q", "Q_N", "X", "Y"}


def instances(text):
    for match in INSTANCE.finditer(text):
        pins = {pin: net for pin, net in PIN.findall(match.group(3))}
        yield match, match.group(1), match.group(2).strip(), pins


def bypass(text, name):
    for match, cell, instance, pins in instances(text):
        if instance != name:
            continue
        if not {"D", "Q", "GATE_N"} <= pins.keys():
            sys.exit(f"{name} is a {cell}, not a lockup latch")
        replacement = f" sg13g2_buf_1 {instance} (.A({pins['D']}),\n    .X({pins['Q']}));"
        return text[:match.start()] + replacement + text[match.end():]
    sys.exit(f"no instance {name}")


def unreset(text, port):
    drivers = {}
    for match, cell, instance, pins in instances(text):
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net.strip()] = (match, cell, instance, pins)
    net = port
    for _ in range(64):
        if net not in drivers:
            sys.exit(f"nothing drives {net}")
        match, cell, instance, pins = drivers[net]
        if "RESET_B" in pins:
            body = match.group(0).replace(f".RESET_B({pins['RESET_B']})", ".RESET_B(1'b1)")
            print(f"{instance} ({cell}) drives {port}; its reset is tied high")
            return text[:match.start()] + body + text[match.end():]
        if set(pins) not in ({"A", "X"}, {"A", "Y"}):
            sys.exit(f"{port} is driven by {instance} ({cell}), which has no reset")
        net = pins["A"].strip()
    sys.exit(f"no flop found behind {port}")


def main():
    parser = argparse.ArgumentParser(description="copy a gate-level netlist with one planted fault")
    parser.add_argument("fault", choices=["bypass", "unreset"],
                        help="bypass: a buffer in place of the lockup latch TARGET; "
                             "unreset: the reset of the flop behind port TARGET tied high")
    parser.add_argument("target", help="instance or port name")
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()
    with open(arguments.netlist) as source:
        text = source.read()
    if arguments.fault == "bypass":
        text = bypass(text, arguments.target)
    else:
        text = unreset(text, arguments.target)
    with open(arguments.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
