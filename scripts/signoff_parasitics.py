#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import shutil
import sys
import tomllib


class Refusal(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def need(path):
    if not os.path.isfile(path):
        raise Refusal(f"cannot read {path}")
    return path


# the verdict line as sign-off prints it, rebuilt from the report
def verdict_line(report):
    statuses = {}
    for name, check in report["checks"].items():
        statuses.setdefault(check.get("status"), []).append(name)
    parts = [f"{len(statuses.pop('pass', []))} passed"]
    for status, label in (("fail", "failed"), ("open", "open"), ("n/a", "not applicable")):
        if statuses.get(status):
            parts.append(f"{label}: {', '.join(statuses.pop(status))}")
    for status, names in sorted(statuses.items(), key=lambda item: str(item[0])):
        parts.append(f"{status}: {', '.join(names)}")
    if report.get("not_run"):
        parts.append(f"not run: {', '.join(report['not_run'])}")
    return f"SIGNOFF {report['verdict']} {report['name']}: {'; '.join(parts)}"


def spef_design(path):
    with open(path) as source:
        for number, line in enumerate(source):
            if line.startswith("*DESIGN "):
                return line.split(None, 1)[1].strip().strip('"')
            if number > 20:
                break
    return None


def take(arguments):
    report_path = need(os.path.join(arguments.run, "report.json"))
    try:
        with open(report_path) as source:
            report = json.load(source)
    except json.JSONDecodeError as error:
        raise Refusal(f"{report_path} is no JSON report: {error}")
    with open(need(arguments.config), "rb") as source:
        files = tomllib.load(source).get("files", {})

    if report.get("top") != arguments.design:
        raise Refusal(f"{report_path} signs off {report.get('top')}, not {arguments.design}")
    if report.get("not_run") or report.get("verdict") in (None, "PARTIAL", "ERROR"):
        raise Refusal(f"{report_path} is no whole sign-off run: verdict {report.get('verdict')}, "
                      f"not run {', '.join(report.get('not_run') or []) or 'none'}")
    if report.get("checks", {}).get("parasitics", {}).get("status") != "pass":
        raise Refusal(f"{report_path}: the parasitics check did not pass")

    # the layout that the run read, by the hashes it recorded of its inputs
    layout = {}
    for kind, built in (("def", arguments.def_file), ("gds", arguments.gds_file)):
        key = files.get(kind)
        if key is None:
            raise Refusal(f"{arguments.config} names no {kind} file")
        recorded = report.get("inputs", {}).get(key)
        if recorded is None:
            raise Refusal(f"{report_path}: no input {key}")
        actual = sha256(need(built))
        if recorded != actual:
            raise Refusal(f"{report_path} was made from another {key} than {built}")
        layout[kind] = (built, actual)

    sources = []
    for pair in arguments.corner:
        corner, signoff_corner = pair.split("=", 1)
        spef = need(os.path.join(arguments.run, "parasitics", f"{signoff_corner}.spef"))
        if spef_design(spef) != arguments.design:
            raise Refusal(f"{spef} describes {spef_design(spef)}, not {arguments.design}")
        sources.append((corner, spef))

    os.makedirs(arguments.out, exist_ok=True)
    lines = [f"parasitics from the sign-off run {arguments.run}",
             verdict_line(report) + " (from report.json)"]
    for kind, (built, actual) in layout.items():
        lines.append(f"layout {built} sha256 {actual}")
    for corner, spef in sources:
        target = os.path.join(arguments.out, f"{arguments.design}_{corner}.spef")
        shutil.copyfile(spef, target)
        lines.append(f"{os.path.basename(target)} from {spef} sha256 {sha256(target)}")
    with open(arguments.record, "w") as record:
        record.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="hand off a level's parasitics from its whole sign-off run")
    parser.add_argument("--design", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", dest="gds_file", required=True)
    parser.add_argument("--corner", action="append", required=True, help="hand-off corner=sign-off corner")
    parser.add_argument("--out", required=True)
    parser.add_argument("--record", required=True)
    arguments = parser.parse_args()
    try:
        take(arguments)
    except Refusal as refusal:
        print(f"FAIL {refusal}")
        sys.exit(1)


if __name__ == "__main__":
    main()
