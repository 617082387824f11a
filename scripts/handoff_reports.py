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
ROOT = Path(__file__).resolve().parent.parent


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Reports name a file from the build folder or the repository, so that they read the same
# on every machine.
def relative(path, build):
    full = Path(path).resolve()
    for base in (Path(build).resolve(), ROOT):
        if full.is_relative_to(base):
            return str(full.relative_to(base))
    sys.exit(f"handoff_reports: {path} is in neither the build folder {build} nor the repository")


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
        out.append(f"Sign-off's run ({relative(report, args.build)}) recorded {theirs[0]:,} excepted and {theirs[1]:,} timed endpoints.")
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
        out.append(f"There is no sign-off report at {relative(report, args.build)}, so the figures were not compared.")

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
    out = [f"Static drop of the functional workload, copied from sign-off's run ({relative(report, args.build)})", "",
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
        out += ["", f"Analysis log of {net} ({relative(log, args.build)})", block.group(1)]
        supply = re.search(r"Supply voltage\s*:\s*(\S+)", block.group(1))
        voltages = folder / "ir" / f"{net}.voltage.csv"
        if not supply or not voltages.exists():
            out.append(f"No instance voltages for {net} ({relative(voltages, args.build)} or the supply line is missing).")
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
        body = (f"MISSING: there is no shift IR report in {relative(folder, args.build)}, so the drop of the scan shift phases\n"
                "is not part of this handoff. It comes from make shift-ir.\n")
        write(args.out, "Shift IR drop of medll_chip", args.header, body)
        return
    out = [f"Copied from {relative(folder, args.build)}, which make shift-ir writes."]
    layout = folder / "in" / "final.odb"
    if layout.exists():
        same = sha256(layout) == sha256(args.layout)
        out.append(f"It read {relative(layout, args.build)} (sha256 {sha256(layout)}), "
                   f"{'the same layout as this handoff' if same else 'NOT the layout of this handoff'}.")
    else:
        out.append(f"Its copy of the layout ({relative(layout, args.build)}) is gone, so it is not known which layout it read.")
    for report in found:
        out += ["", f"==== {report.name}" + (" (activity scaled up on purpose, which the check must fail)" if report.name.startswith("bad") else ""),
                report.read_text().rstrip()]
    write(args.out, "Shift IR drop of medll_chip", args.header, "\n".join(out) + "\n")


def fail(message):
    sys.exit(f"handoff_reports: excerpt: {message}")


def read(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text()


def number(text, where):
    try:
        return float(text.replace(",", ""))
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


def portable(name, where):
    if Path(name).is_absolute():
        fail(f"{where}: {name} is an absolute path, as the reports wrote before they named files "
             "from the build folder; run make reports again")
    return name


def literal(name):
    return f"``{name}``"


def simple_table(header, body, caption=None):
    if not body:
        fail(f"table '{caption or header[0]}' would be empty")
    widths = [max(len(cell) for cell in column) for column in zip(header, *body)]
    border = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
    table = [border, line(header), border] + [line(cells) for cells in body] + [border]
    if caption is None:
        return table + [""]
    return [f".. table:: {caption}", ""] + ["   " + row for row in table] + [""]


def report_header(path):
    head = read(path).splitlines()[:6]
    layout = [re.fullmatch(r"Layout: (\S+) \(sha256 ([0-9a-f]{64})\)", line) for line in head]
    commit = [re.fullmatch(r"Commit: ([0-9a-f]{40}), working tree (clean|dirty)( \(changed: .*\))?", line) for line in head]
    layout, commit = [match for match in layout if match], [match for match in commit if match]
    if len(layout) != 1 or len(commit) != 1:
        fail(f"{path} has no Layout and Commit lines in its header")
    return layout[0].groups(), commit[0].groups()[:2]


def timing_tables(folder, mode, corner):
    table = folder / f"timing_{mode}_{corner}.tsv"
    paths, worst = {"setup": [], "hold": []}, {}
    for line_number, line in enumerate(read(table).splitlines(), 1):
        fields = line.split("\t")
        where = f"{table}:{line_number}"
        if fields[0] == "path" and len(fields) == 9 and fields[1:3] == [mode, corner] and fields[3] in paths:
            paths[fields[3]].append((fields[4], fields[5], fields[6], fields[7], number(fields[8], where)))
        elif fields[0] == "worst" and len(fields) == 7 and fields[1:3] == [mode, corner] and fields[3] in paths:
            worst[fields[3]] = (number(fields[4], where), fields[5])
        elif fields[0] == "scan_en" and len(fields) == 7 and fields[1:3] == [mode, corner] and fields[3] in paths:
            number(fields[5], where)
        elif fields[0] != "electrical":
            fail(f"{where} is not a line of a timing table: {line!r}")
    for side, found in paths.items():
        if not found or [rank for rank, *_ in found] != [str(rank) for rank in range(1, len(found) + 1)]:
            fail(f"{table} has no ranked {side} paths")
        if side not in worst or (found[0][4], found[0][3]) != worst[side]:
            fail(f"{table}: the worst {side} line does not match the first {side} path")

    # TNS from the session's own table of path groups
    report = table.with_suffix(".rpt")
    block = re.search(r"^Slack by path group .*\n\s*group\s+setup\s+TNS\s+failing\s+timed\s+hold\s+TNS\s+failing\s+timed\n"
                      r"((?:.+\n)+)", read(report), re.M)
    if not block:
        fail(f"{report} has no slack table by path group")
    setup, hold = [], []
    for line in block.group(1).splitlines():
        fields = line.split()
        if len(fields) < 9:
            fail(f"{report}: cannot read the path group line {line!r}")
        for values, side in ((fields[-8:-4], setup), (fields[-4:], hold)):
            if values != ["-"] * 4:
                side.append((number(values[0], report), number(values[1], report)))
    for side, groups in (("setup", setup), ("hold", hold)):
        if not groups or abs(min(slack for slack, _ in groups) - worst[side][0]) > 1.5e-4:
            fail(f"{report}: the worst {side} slack of its path groups is not that of {table}")
    summary = (worst["setup"], sum(tns for _, tns in setup), worst["hold"], sum(tns for _, tns in hold))
    return paths, summary


def exception_tables(folder):
    covers, totals, timed = {}, {}, {}
    for mode in MODES:
        table = folder / f"exceptions_{mode}.tsv"
        for line_number, line in enumerate(read(table).splitlines(), 1):
            fields = line.split("\t")
            where = f"{table}:{line_number}"
            if len(fields) < 2 or fields[1] != mode:
                fail(f"{where} is not a line of the {mode} exception table: {line!r}")
            if fields[0] == "covers" and len(fields) == 6:
                covers.setdefault((fields[3], fields[2], fields[4]), {})[mode] = int(number(fields[5], where))
            elif fields[0] == "covers_total" and len(fields) == 3 and mode not in totals:
                totals[mode] = int(number(fields[2], where))
            elif fields[0] == "timed" and len(fields) == 3 and mode not in timed:
                timed[mode] = int(number(fields[2], where))
            elif fields[0] not in ("class", "case", "tied", "other"):
                fail(f"{where} is not a line of the {mode} exception table: {line!r}")
        if mode not in totals or mode not in timed:
            fail(f"{table} lacks its covers_total or timed line")
        if sum(counts.get(mode, 0) for counts in covers.values()) != totals[mode]:
            fail(f"{table}: the constraints' counts do not add up to covers_total")
    return covers, totals, timed


def excerpt(args):
    folder = Path(args.folder)
    reports = [folder / f"timing_{mode}_{corner}.rpt" for mode in MODES for corner in CORNERS]
    reports += [folder / f"exceptions_{mode}.rpt" for mode in MODES]
    reports += [folder / name for name in ("exceptions.rpt", "ir.rpt", "shift_ir.rpt")]
    headers = {path: report_header(path) for path in reports}
    layouts = {layout for layout, _ in headers.values()}
    if len(layouts) != 1:
        fail("the reports name different layouts: " + ", ".join(f"{path} ({digest[:12]})" for path, digest in sorted(layouts)))
    (layout, layout_sum), = layouts
    portable(layout, "the reports' headers")
    commits = sorted({commit for _, commit in headers.values()})
    commit_text = " and ".join(f"``{commit[:12]}`` (working tree {state})" for commit, state in commits)
    # the standard-cell Liberty of the timing sessions, which must all have read the same copy
    liberties = set()
    for path in reports[:len(MODES) * len(CORNERS)]:
        found = re.findall(r"^Liberty \((signoff|kit)\):$", read(path), re.M)
        if len(found) != 1:
            fail(f"{path} names no Liberty copy in its header")
        liberties.add(found[0])
    if len(liberties) != 1:
        fail("the timing reports read different Liberty copies: " + ", ".join(sorted(liberties)))
    liberty_text = {"signoff": "the platform's copy of the standard-cell Liberty, which sign-off reads",
                    "kit": "the kit's current copy of the standard-cell Liberty, which the flow reads"}[liberties.pop()]

    out = [".. Generated by make reports (scripts/handoff_reports.py excerpt). Edits are lost on the next run.", "",
           "Timing, exceptions and supply drop at handoff",
           "==============================================", "",
           "Generated by ``make reports`` (``scripts/handoff_reports.py``) from the handoff reports in",
           f"``{relative(folder, args.build)}``. They were made on the layout ``{layout}``",
           f"(sha256 ``{layout_sum}``) at commit {commit_text}. The timing sessions read {liberty_text}.", ""]

    # worst paths
    out += ["Worst paths", "-----------", "",
            "The worst three setup and hold paths of each mode and corner, each to a different endpoint.",
            "Setup includes the recovery checks of the asynchronous group.", ""]
    summaries = {}
    for mode in MODES:
        for corner in CORNERS:
            paths, summaries[mode, corner] = timing_tables(folder, mode, corner)
            body = [[side, rank, literal(start), literal(end), group, f"{slack:.4f}"]
                    for side in ("setup", "hold") for rank, start, end, group, slack in paths[side]]
            out += simple_table(["check", "rank", "startpoint", "endpoint", "path group", "slack (ns)"], body,
                                f"{mode} mode, {corner} corner")

    # slack summary
    out += ["Slack by mode and corner", "------------------------", "",
            "TNS sums the slack of the failing endpoints over every path group.", ""]
    body = []
    for (mode, corner), ((setup, setup_group), setup_tns, (hold, hold_group), hold_tns) in summaries.items():
        body.append([mode, corner, f"{setup:.4f}", setup_group, f"{setup_tns:.4f}", f"{hold:.4f}", hold_group, f"{hold_tns:.4f}"])
    out += simple_table(["mode", "corner", "setup (ns)", "setup group", "setup TNS", "hold (ns)", "hold group", "hold TNS"], body)

    # scan_en in capture mode
    body = []
    for corner in CORNERS:
        table = folder / f"timing_capture_{corner}.tsv"
        found = {fields[3]: fields for fields in (line.split("\t") for line in read(table).splitlines())
                 if fields[0] == "scan_en"}
        if set(found) != {"setup", "hold"}:
            fail(f"{table} lacks the setup or hold line of the paths from scan_en")
        for side in ("setup", "hold"):
            fields = found[side]
            body.append([corner, side, fields[4], f"{number(fields[5], table):.4f}", literal(fields[6])])
    out += ["Paths from ``scan_en``", "----------------------", "",
            "In ``capture`` mode ``scan_en`` is timed against the scan protocol's two-cycle multicycle.", ""]
    out += simple_table(["corner", "check", "endpoints", "worst (ns)", "endpoint"], body)

    # excepted endpoints
    covers, totals, timed = exception_tables(folder)
    out += ["Excepted endpoints", "------------------", "",
            "Endpoints matched by each path exception, at the slow corner, counted as sign-off counts them.",
            "An endpoint under two exceptions counts once for each. A dash means that the mode",
            "does not have the constraint.", ""]

    def line_key(item):
        file, _, line = item[0][0].rpartition(":")
        return file, int(line) if line.isdigit() else 0

    body = []
    for (site, command, side), counts in sorted(covers.items(), key=line_key):
        body.append([literal(site), command, side] + [str(counts[mode]) if mode in counts else "\\-" for mode in MODES]
                    + [str(sum(counts.values()))])
    body.append(["total", "", ""] + [str(totals[mode]) for mode in MODES] + [str(sum(totals.values()))])
    out += simple_table(["SDC line", "constraint", "side"] + MODES + ["all modes"], body)

    rollup = folder / "exceptions.rpt"
    text = read(rollup)
    excepted = re.search(r"^Excepted endpoints, all modes: ([\d,]+)\.", text, re.M)
    timed_line = re.search(r"all modes \(sign-off's timed endpoints\): ([\d,]+)\.", text)
    if not excepted or not timed_line:
        fail(f"{rollup} has no totals of all modes")
    grand, all_timed = sum(totals.values()), sum(timed.values())
    if (number(excepted.group(1), rollup), number(timed_line.group(1), rollup)) != (grand, all_timed):
        fail(f"{rollup} does not match the exceptions_MODE.tsv tables")
    recorded = re.search(r"^Sign-off's run \((\S+)\) recorded ([\d,]+) excepted and ([\d,]+) timed endpoints\.$", text, re.M)
    if recorded:
        theirs = [int(number(recorded.group(index), rollup)) for index in (2, 3)]
        out += [f"The totals against sign-off's ``{portable(recorded.group(1), rollup)}``:", ""]
        body = [[name, f"{ours:,}", f"{sign_off:,}", f"{ours - sign_off:+,}"]
                for name, ours, sign_off in (("excepted endpoints", grand, theirs[0]), ("timed endpoints", all_timed, theirs[1]))]
        out += simple_table(["figure", "here", "sign-off", "difference"], body)
        changed = re.findall(r"^  (constraints/\S+): changed since sign-off read it$", text, re.M)
        if changed:
            out += ["These top constraint files changed after sign-off read them: "
                    + ", ".join(literal(name) for name in changed) + ".", ""]
    elif re.search(r"^There is no sign-off report at \S+, so the figures were not compared\.$", text, re.M):
        out += [f"Excepted endpoints, all modes: {grand:,}. Timed endpoints: {all_timed:,}.",
                "There was no sign-off report, so these totals were not compared with sign-off's.", ""]
    else:
        fail(f"{rollup} has no line on sign-off's figures")

    # functional drop
    drop = folder / "ir.rpt"
    text = read(drop)
    status = re.search(r"^Check status: (\w+)$", text, re.M)
    items = re.findall(r"^  drop/(\S+): (\w+), ([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([^)]*)\)$", text, re.M)
    if not status or not items:
        fail(f"{drop} has no check status or drop lines")
    out += ["Supply drop", "-----------", "",
            f"Static drop of the functional workload from sign-off's ir check, which reports {status.group(1)}.", ""]
    body = []
    for net, state, percent, limit, millivolts, instance, location in items:
        block = re.search(rf"^Analysis log of {re.escape(net)} \(.*\)\n((?:.+\n)+)", text, re.M)
        figures = {}
        for name in ("Total power", "Average IR drop"):
            found = block and re.search(rf"^{name}\s*:\s*(\S+) [WV]$", block.group(1), re.M)
            if not found:
                fail(f"{drop} has no '{name}' line for {net}")
            figures[name] = number(found.group(1), drop)
        body.append([net, state, millivolts, percent, limit, f"{figures['Average IR drop'] * 1000:.2f}",
                     f"{figures['Total power'] * 1000:.1f}", f"{literal(instance)} ({location})"])
    out += simple_table(["rail", "status", "worst (mV)", "worst (%)", "limit (%)", "average (mV)", "power (mW)",
                         "worst instance at (um)"], body)

    # shift drop
    shift = folder / "shift_ir.rpt"
    text = read(shift)
    if re.search(r"^MISSING:", text, re.M):
        fail(f"{shift} has no shift IR report in it (make shift-ir)")
    sections = text.split("\n==== ")
    source = re.search(r"^(It read (\S+) .*|Its copy of the layout \((\S+)\) .*)$", sections[0], re.M)
    if not source:
        fail(f"{shift} does not say which layout make shift-ir read")
    portable(source.group(2) or source.group(3), shift)
    out += ["The drop of each scan shift phase comes from ``make shift-ir``. " + source.group(1), ""]
    tables = 0
    for section in sections[1:]:
        name = section.split()[0]
        verdict = re.search(r"^(PASS|FAIL) shift IR: (.*)$", section, re.M)
        title = re.search(r"^Shift IR drop of \S+ from \S+, (\w+) corner, supply ([\d.]+) V, limit ([\d.]+)% per rail$", section, re.M)
        if not verdict or not title:
            fail(f"{shift}: the section {name} has no title or verdict line")
        if name.startswith("bad"):
            out += [f"The check on ``{name}``, with the activity scaled up on purpose, gives: {verdict.group(0)}", ""]
            continue
        rows = re.findall(r"^(\S+)\s+(\S+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+(\S+) \(([^)]*)\)$", section, re.M)
        body = [[phase, rail, power, millivolts, percent, f"{literal(pin)} ({location})"]
                for phase, rail, power, millivolts, percent, pin, location in rows]
        corner, supply, limit = title.groups()
        out += simple_table(["phase", "rail", "power (mW)", "drop (mV)", "drop (%)", "worst pin at (um)"], body,
                            f"{name}, {corner} corner, supply {supply} V, limit {limit}% per rail")
        out += [f"Verdict: {verdict.group(0)}", ""]
        tables += 1
    if not tables:
        fail(f"{shift} has no shift IR table")
    Path(args.out).write_text("\n".join(out).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["summary", "exceptions", "ir", "shift-ir", "excerpt"])
    parser.add_argument("--folder", help="handoff folder with the sessions' tables")
    parser.add_argument("--signoff", help="sign-off's output folder")
    parser.add_argument("--shift-ir", help="folder of make shift-ir")
    parser.add_argument("--layout", help="layout of this handoff")
    parser.add_argument("--constraints", default="constraints", help="constraints folder that the sessions read")
    parser.add_argument("--header", help="header lines of the report (every kind but excerpt)")
    parser.add_argument("--build", required=True, help="build folder, from which the reports name their files")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.kind != "excerpt" and not args.header:
        parser.error(f"{args.kind} needs --header")
    if args.kind in ("summary", "exceptions", "excerpt") and not args.folder:
        parser.error(f"{args.kind} needs --folder")
    {"summary": summary, "exceptions": exceptions, "ir": ir, "shift-ir": shift_ir, "excerpt": excerpt}[args.kind](args)


if __name__ == "__main__":
    main()
