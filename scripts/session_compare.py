#!/usr/bin/env python3
"""Worst setup and hold slack of the flow's session next to sign-off's, by mode and corner."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

MODES = ("func", "shift", "capture")
CORNERS = ("slow", "fast")
CHECKS = (("setup", "max"), ("hold", "min"))
CONSTRAINTS = Path(__file__).resolve().parent.parent / "constraints"


class Unreadable(Exception):
    pass


def digest(path):
    with open(path, "rb") as data:
        return hashlib.file_digest(data, "sha256").hexdigest()


def same_file(first, second):
    first, second = Path(first), Path(second)
    if first.resolve() == second.resolve():
        return True
    return first.stat().st_size == second.stat().st_size and digest(first) == digest(second)


def read_session(path):
    session = {"liberty": {}, "spef": {}, "slack": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) == 2 and words[0] in ("database", "session", "wires"):
            session[words[0]] = words[1]
        elif len(words) == 6 and words[0] == "registers":
            continue
        elif len(words) == 3 and words[0] == "liberty":
            session["liberty"].setdefault(words[1], []).append(words[2])
        elif len(words) == 3 and words[0] == "spef":
            session["spef"][words[1]] = words[2]
        elif len(words) == 6 and words[0] == "slack":
            _, mode, corner, check, slack, endpoint = words
            key = (mode, corner, check)
            if key in session["slack"]:
                raise Unreadable(f"{path}:{number}: a second figure for {' '.join(key)}")
            session["slack"][key] = (float(slack), endpoint)
        else:
            raise Unreadable(f"{path}:{number}: unexpected line: {line}")
    for field in ("database", "session"):
        if field not in session:
            raise Unreadable(f"{path}: no {field} line")
    return session


def corner_folder(signoff, mode, corner):
    found = sorted((signoff / "timing" / mode).glob(f"{corner}_*"))
    if len(found) != 1:
        raise Unreadable(f"{len(found)} folders of the {corner} corner in {signoff / 'timing' / mode}")
    return found[0]


def read_signoff(signoff):
    figures = json.loads((signoff / "report.json").read_text()).get("figures")
    if not isinstance(figures, dict):
        raise Unreadable(f"{signoff / 'report.json'}: no figures")
    slacks = {}
    for mode in MODES:
        for corner in CORNERS:
            folder = corner_folder(signoff, mode, corner)
            facts = [line.split("\t") for line in (folder / "sta.tsv").read_text().splitlines()]
            for check, side in CHECKS:
                ends = [(float(fields[4]), fields[5]) for fields in facts
                        if fields[0] == "slack" and len(fields) >= 6 and fields[1] == side]
                if not ends:
                    raise Unreadable(f"{folder / 'sta.tsv'}: no {check} slack")
                worst = min(ends)
                name = f"{check}_slack_{mode}_{folder.name}_ns"
                if name not in figures:
                    raise Unreadable(f"{signoff / 'report.json'}: no figure {name}")
                # The endpoint comes from the corner's facts, so they must give the reported figure.
                if abs(figures[name] - worst[0]) > 1e-5:
                    raise Unreadable(f"{folder / 'sta.tsv'}: worst {check} {worst[0]} ns, "
                                     f"where report.json gives {figures[name]} ns")
                slacks[(mode, corner, check)] = (figures[name], worst[1])
    return slacks


def signoff_inputs(signoff, mode, corner):
    """Liberty files and SPEF that sign-off's timing script of one mode and corner read."""
    script = (corner_folder(signoff, mode, corner) / "sta.tcl").read_text()
    libraries = re.search(r"^set ::so::libs \[list ((?:\"[^\"]*\" ?)+)\]$", script, re.M)
    spef = re.search(r"^set ::so::spef \"([^\"]+)\"$", script, re.M)
    if not libraries or not spef:
        raise Unreadable(f"{corner_folder(signoff, mode, corner) / 'sta.tcl'}: no Liberty or SPEF line")
    return re.findall(r"\"([^\"]*)\"", libraries.group(1)), spef.group(1)


def differences_in_inputs(session, signoff):
    """Reasons why the two did not read the same constraints, Liberty and parasitics."""
    reasons = []
    inputs = json.loads((signoff / "report.json").read_text()).get("inputs", {})
    sdc_inputs = {name: sha for name, sha in inputs.items() if name.startswith("constraints/")}
    if not sdc_inputs:
        reasons.append("report.json lists no constraint files")
    for name, sha in sorted(sdc_inputs.items()):
        if digest(CONSTRAINTS.parent / name) != sha:
            reasons.append(f"{name} is not the file that sign-off read")
    for corner in CORNERS:
        ours = session["liberty"].get(corner, [])
        ours_digests = sorted(digest(path) for path in ours)
        if corner not in session["spef"]:
            reasons.append(f"the session read no SPEF at the {corner} corner")
        for mode in MODES:
            libraries, spef = signoff_inputs(signoff, mode, corner)
            if sorted(digest(path) for path in libraries) != ours_digests:
                reasons.append(f"{mode} {corner}: the session's Liberty files differ from sign-off's")
            if corner in session["spef"] and not same_file(spef, session["spef"][corner]):
                reasons.append(f"{mode} {corner}: the session's SPEF is not sign-off's {spef}")
    return reasons


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("slacks", type=Path, help="the session's figures (scripts/stage_timing.tcl)")
    parser.add_argument("signoff", type=Path, help="sign-off's run folder for the same layout")
    parser.add_argument("--report", type=Path, help="also write the table to this file")
    parser.add_argument("--limit", type=float, default=0.020, help="largest difference in ns (0.020)")
    args = parser.parse_args()

    lines = []
    failures = []
    try:
        session = read_session(args.slacks)
        reference = read_signoff(args.signoff)
        failures += [f"FAIL inputs: {reason}" for reason in differences_in_inputs(session, args.signoff)]
    except (OSError, ValueError, KeyError, IndexError, Unreadable) as error:
        lines.append(f"FAIL unreadable: {error}")
        session, reference = None, None

    if session is not None:
        lines.append(f"Session: {args.slacks} on {session['database']}, FLOW_SESSION {session['session']}")
        lines.append(f"Sign-off: {args.signoff.resolve()}, report.json and timing/MODE/CORNER/sta.tsv")
        lines.append(f"Limit: {args.limit:.3f} ns between the worst slacks of each row")
        lines.append("")
        lines.append(f"{'mode':8} {'corner':6} {'check':5} {'sign-off ns':>11}  {'session ns':>10}  "
                     f"{'diff ns':>8}  sign-off endpoint / session endpoint")
        for mode in MODES:
            for corner in CORNERS:
                for check, _ in CHECKS:
                    key = (mode, corner, check)
                    label = " ".join(key)
                    ours = session["slack"].get(key)
                    theirs = reference.get(key)
                    if ours is None or theirs is None:
                        side = "session" if ours is None else "sign-off"
                        failures.append(f"FAIL {label}: no {side} figure")
                        continue
                    difference = ours[0] - theirs[0]
                    endpoints = theirs[1] if ours[1] == theirs[1] else f"{theirs[1]} / {ours[1]}"
                    lines.append(f"{mode:8} {corner:6} {check:5} {theirs[0]:+11.4f}  {ours[0]:+10.4f}  "
                                 f"{difference:+8.4f}  {endpoints}")
                    if abs(difference) > args.limit + 1e-9:
                        failures.append(f"FAIL {label}: session {ours[0]:+.4f} ns, sign-off {theirs[0]:+.4f} ns, "
                                        f"{abs(difference):.4f} ns apart")
        extra = sorted(set(session["slack"]) - set(reference))
        failures += [f"FAIL {' '.join(key)}: not a row of sign-off's" for key in extra]
        lines.append("")

    lines += failures
    if not failures and session is not None:
        lines.append(f"PASS: the 12 rows agree within {args.limit:.3f} ns")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        args.report.write_text(text)
    return 1 if failures or session is None else 0


if __name__ == "__main__":
    sys.exit(main())
