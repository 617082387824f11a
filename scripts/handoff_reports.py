#!/usr/bin/env python3
"""Handoff reports gathered from the timing sessions and from sign-off's own outputs."""

import argparse
import csv
import hashlib
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

MODES = ["func", "shift", "capture"]
CORNERS = ["slow", "fast"]
PASSIVE = re.compile(r"(FILLER|TAP|PHY|DECAP)_", re.I)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def rows(path, kind):
    with open(path) as stream:
        return [line.rstrip("\n").split("\t")[1:] for line in stream if line.startswith(kind + "\t")]


def write(path, title, header, body):
    Path(path).write_text(f"{title}\n\n{Path(header).read_text()}{body.rstrip()}\n")


def summary(args):
    lines = [f"{'mode':8} {'corner':6} {'setup ns':>9}  {'setup group':14} {'hold ns':>9}  hold group"]
    for mode in MODES:
        for corner in CORNERS:
            table = Path(args.folder) / f"timing_{mode}_{corner}.tsv"
            if not table.exists():
                sys.exit(f"handoff_reports: {table} is missing")
            worst = {side: (slack, group) for _, _, side, slack, group, _ in rows(table, "worst")}
            if set(worst) != {"setup", "hold"}:
                sys.exit(f"handoff_reports: {table} lacks a worst setup or hold line")
            lines.append(f"{mode:8} {corner:6} {float(worst['setup'][0]):9.4f}  {worst['setup'][1]:14} "
                         f"{float(worst['hold'][0]):9.4f}  {worst['hold'][1]}")
    lines += ["", "Paths of every mode and corner are in timing_MODE_CORNER.rpt, the excepted endpoints in exceptions.rpt."]
    write(args.out, "Worst slack of medll_chip by mode and corner", args.header, "\n".join(lines) + "\n")


def exceptions(args):
    folder = Path(args.folder)
    covers, totals, timed, classes, cases, tied, others = {}, {}, {}, {}, {}, {}, {}
    for mode in MODES:
        table = folder / f"exceptions_{mode}.tsv"
        if not table.exists():
            sys.exit(f"handoff_reports: {table} is missing")
        for _, command, site, side, count in rows(table, "covers"):
            covers.setdefault((site, command, side), {})[mode] = int(count)
        (_, total), = rows(table, "covers_total")
        (_, count), = rows(table, "timed")
        totals[mode], timed[mode] = int(total), int(count)
        classes[mode] = {name: int(count) for _, name, count, _ in rows(table, "class")}
        cases[mode] = [(site, value, int(count)) for _, site, value, count in rows(table, "case")]
        (_, all_tied, by_cells), = rows(table, "tied")
        tied[mode] = (int(all_tied), int(by_cells))
        others[mode] = [f"{command} at {site}" for _, command, site in rows(table, "other")]

    def line_key(item):
        file, _, number = item[0][0].rpartition(":")
        return file, int(number) if number.isdigit() else 0

    out = ["Endpoints matched by each path exception, counted as sign-off counts them: the endpoints",
           "of every path that an exception's -from, -through and -to match, early and late, before",
           "any false path or multicycle is applied, at the slow corner. An endpoint under two",
           "exceptions (a set_max_delay bound and a set_false_path -hold) counts once for each.", ""]
    out.append(f"{'line':32} {'command':20} {'side':6}" + "".join(f"{mode:>9}" for mode in MODES))
    for (site, command, side), counts in sorted(covers.items(), key=line_key):
        out.append(f"{site:32} {command:20} {side:6}" + "".join(f"{counts[m]:9d}" if m in counts else f"{'-':>9}" for m in MODES))
    out.append(f"{'total':60}" + "".join(f"{totals[m]:9d}" for m in MODES))
    grand, all_timed = sum(totals.values()), sum(timed.values())
    out += ["", f"Excepted endpoints, all modes: {grand:,}. Endpoints with a late path after every exception,",
            f"all modes (sign-off's timed endpoints): {all_timed:,}.", ""]

    report = Path(args.signoff) / "report.json"
    if report.exists():
        recorded = json.loads(report.read_text())
        figures = recorded.get("figures", {})
        theirs = figures.get("excepted_endpoints"), figures.get("timed_endpoints")
        out.append(f"Sign-off's run ({report}) recorded {theirs[0]:,} excepted and {theirs[1]:,} timed endpoints.")
        if theirs == (grand, all_timed):
            out.append("Both figures match.")
        else:
            out.append("The figures differ. Constraint files that sign-off read, against those read here:")
            inputs = recorded.get("inputs", {})
            for name in sorted(key for key in inputs if key.startswith("constraints/")):
                here = Path(args.constraints) / Path(name).name
                same = here.exists() and sha256(here) == inputs[name]
                out.append(f"  {name}: {'the same' if same else 'changed since sign-off read it'}")
            out.append("  (sign-off records only the top SDC of each mode, not the files that they source)")
    else:
        out.append(f"There is no sign-off report at {report}, so the figures were not compared.")

    out += ["", "Endpoints and register inputs by class, each counted once (slow corner)", ""]
    names = sorted({name for mode in MODES for name in classes[mode]})
    width = max(len(name) for name in names)
    out.append(f"{'class':{width}}" + "".join(f"{mode:>9}" for mode in MODES))
    for name in names:
        out.append(f"{name:{width}}" + "".join(f"{classes[m].get(name, 0):9d}" for m in MODES))
    out += ["", "Constant or clock-held pins by case analysis line: the pins that are free again once",
            "that line alone is taken back, then those that stay constant without any case analysis", ""]
    for mode in MODES:
        for site, value, count in cases[mode]:
            out.append(f"{mode:8} {site:32} set_case_analysis {value}  {count:7d}")
        out.append(f"{mode:8} {'tie cells alone':32} {'':19}  {tied[mode][1]:7d}")
        out.append(f"{mode:8} {'in all':32} {'':19}  {tied[mode][0]:7d}")
    out += ["", "Disabled arcs and logic constants other than case analysis:"]
    out += [f"  {mode}: {', '.join(others[mode]) or 'none'}" for mode in MODES]
    out += ["", "Each mode's lines, with examples of each class, are in exceptions_MODE.rpt."]
    write(args.out, "Excepted endpoints of medll_chip by constraint", args.header, "\n".join(out) + "\n")


def ir(args):
    folder = Path(args.signoff)
    report = folder / "report.json"
    if not report.exists():
        sys.exit(f"handoff_reports: no sign-off report at {report}")
    check = json.loads(report.read_text())["checks"].get("ir")
    if not check:
        sys.exit(f"handoff_reports: {report} has no ir check")
    out = [f"Static drop of the functional workload, copied from sign-off's run ({report})", "",
           f"Check status: {check['status']}"]
    out += [f"  {item['name']}: {item['status']}, {item['text']}" for item in check["items"]]
    out += [f"  {name}: {figure['value']:.4f}" for name, figure in check.get("figures", {}).items()]
    out += ["Notes of the run:"] + [f"  {note}" for note in check.get("notes", [])]
    logs = sorted((folder / "ir").glob("*.log"))
    if not logs:
        sys.exit(f"handoff_reports: no drop analysis log in {folder / 'ir'}")
    for log in logs:
        net = log.stem
        text = log.read_text()
        block = re.search(r"#+ IR report #+\n(.*?)\n#+", text, re.S)
        if not block:
            sys.exit(f"handoff_reports: {log} has no IR report block")
        out += ["", f"Analysis log of {net} ({log})", block.group(1)]
        supply = re.search(r"Supply voltage\s*:\s*(\S+)", block.group(1))
        voltages = folder / "ir" / f"{net}.voltage.csv"
        if not supply or not voltages.exists():
            out.append(f"No instance voltages for {net} ({voltages} or the supply line is missing).")
            continue
        supply = float(supply.group(1))
        ground = abs(supply) < 1e-9 or net.upper().endswith("SS")
        worst = {}
        with open(voltages) as stream:
            for row in csv.DictReader(stream):
                name = row["Instance"].replace("\\", "")
                if PASSIVE.match(name):
                    continue
                drop = float(row["Voltage"]) if ground else supply - float(row["Voltage"])
                if drop > worst.get(name, (-1.0,))[0]:
                    worst[name] = (drop, row["Terminal"], row["X location"], row["Y location"], row["Voltage"])
        top = sorted(worst.items(), key=lambda item: -item[1][0])[:10]
        width = max(len(name) for name, _ in top)
        out += ["", f"Worst ten instances of {net}, from sign-off's {voltages.name}, drop against "
                f"{'ground' if ground else f'{supply:g} V'} (filler and tap cells, which draw no current, left out)",
                f"{'instance':{width}} {'pin':4} {'x um':>10} {'y um':>10} {'V':>9} {'drop mV':>8}"]
        for name, (drop, pin, x, y, volts) in top:
            out.append(f"{name:{width}} {pin:4} {x:>10} {y:>10} {volts:>9} {drop * 1000:8.3f}")
    write(args.out, "Functional IR drop of medll_chip", args.header, "\n".join(out) + "\n")


def shift_ir(args):
    folder = Path(args.shift_ir)
    found = sorted(folder.glob("*.rpt"), key=lambda path: (path.name.startswith("bad"), path.name))
    if not found:
        body = (f"MISSING: there is no shift IR report in {folder}, so the drop of the scan shift phases\n"
                "is not part of this handoff. It comes from make shift-ir.\n")
        write(args.out, "Shift IR drop of medll_chip", args.header, body)
        return
    out = [f"Copied from {folder}, which make shift-ir writes."]
    layout = folder / "in" / "final.odb"
    if layout.exists():
        same = sha256(layout) == sha256(args.layout)
        out.append(f"It read {layout} (sha256 {sha256(layout)}), "
                   f"{'the same layout as this handoff' if same else 'NOT the layout of this handoff'}.")
    else:
        out.append(f"Its copy of the layout ({layout}) is gone, so it is not known which layout it read.")
    for report in found:
        out += ["", f"==== {report.name}" + (" (activity scaled up on purpose, which the check must fail)" if report.name.startswith("bad") else ""),
                report.read_text().rstrip()]
    write(args.out, "Shift IR drop of medll_chip", args.header, "\n".join(out) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["summary", "exceptions", "ir", "shift-ir"])
    parser.add_argument("--folder", help="handoff folder with the sessions' tables")
    parser.add_argument("--signoff", help="sign-off's output folder")
    parser.add_argument("--shift-ir", help="folder of make shift-ir")
    parser.add_argument("--layout", help="layout of this handoff")
    parser.add_argument("--constraints", default="constraints", help="constraints folder that the sessions read")
    parser.add_argument("--header", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    {"summary": summary, "exceptions": exceptions, "ir": ir, "shift-ir": shift_ir}[args.kind](args)


if __name__ == "__main__":
    main()
