#!/usr/bin/env python3
import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description="copy a sign-off report as if it had been made from another layout")
    parser.add_argument("run")
    parser.add_argument("output")
    arguments = parser.parse_args()
    with open(os.path.join(arguments.run, "report.json")) as source:
        report = json.load(source)
    changed = 0
    for name in report["inputs"]:
        if name.endswith("/final.def"):
            report["inputs"][name] = "0" * 64
            changed += 1
    if changed == 0:
        raise SystemExit(f"{arguments.run}/report.json names no final.def")
    os.makedirs(arguments.output, exist_ok=True)
    with open(os.path.join(arguments.output, "report.json"), "w") as target:
        json.dump(report, target, indent=1)


if __name__ == "__main__":
    main()
