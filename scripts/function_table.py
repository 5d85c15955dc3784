#!/usr/bin/env python3
# ============================================================================
# function_table.py : function figures of two sign-off reports side by side
# ============================================================================
#
#   scripts/function_table.py [--checks bench,coverage,...] BEFORE/report.json AFTER/report.json
#
# Prints, for the bench, coverage, mutants, gatesim, power and ir checks of
# two runs of the sign-off command (or the checks that --checks names): each
# check's status, every bench run's result, the figures, the uncovered
# points and the surviving mutants, and whether the two sides are equal.
# Paths inside texts are cut to the part from rtl/ on, and a run folder's
# own files to RUN/, so that runs of different build folders compare. Exits
# 1 if an entry differs, as diff does, and if a report cannot be read or
# lacks one of these checks.

import json
import re
import sys

CHECKS = ["bench", "coverage", "mutants", "gatesim", "power", "ir"]


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"function_table: {path}: {error}")


def plain(text):
    text = re.sub(r"\S*/(mutants|coverage|bench|gatesim|power|ir)/", r"RUN/\1/", str(text))
    text = re.sub(r"\S*/signoff/", "signoff/", text)
    return re.sub(r"\S*/(rtl|tb)/", r"\1/", text)


def entries(report, path, names):
    rows = {}
    checks = report.get("checks", {})
    for name in names:
        if name not in checks:
            sys.exit(f"function_table: {path} has no {name} check")
        check = checks[name]
        rows[(name, "status")] = check.get("status")
        for figure, value in sorted(check.get("figures", {}).items()):
            number = value.get("value") if isinstance(value, dict) else value
            if figure.endswith("_s") or figure.endswith("seconds"):
                continue  # simulator times differ from run to run
            rows[(name, figure)] = round(number, 4) if isinstance(number, float) else number
        for item in check.get("items", []):
            rows[(name, "item " + item.get("name", "?"))] = item.get("status") + ": " + plain(item.get("text", ""))
        for note in check.get("notes", []):
            if note.startswith("survivor") or "uncovered" in note or "own bench" in note:
                rows[(name, "note " + plain(note)[:60])] = plain(note)
    return rows


def main():
    args = sys.argv[1:]
    names = CHECKS
    if len(args) == 4 and args[0] == "--checks":
        names = [name for name in args[1].split(",") if name]
        if not names or any(name not in CHECKS for name in names):
            sys.exit(f"function_table: --checks takes names among {','.join(CHECKS)}")
        args = args[2:]
    if len(args) != 2:
        sys.exit("usage: function_table.py [--checks bench,coverage,...] BEFORE/report.json AFTER/report.json")
    before = entries(load(args[0]), args[0], names)
    after = entries(load(args[1]), args[1], names)
    differ = 0
    for key in sorted(set(before) | set(after)):
        a = before.get(key, "(none)")
        b = after.get(key, "(none)")
        mark = "same" if a == b else "DIFF"
        differ += a != b
        print(f"{mark}  {key[0]:9} {key[1][:70]}")
        if a != b:
            print(f"        before: {str(a)[:300]}")
            print(f"        after:  {str(b)[:300]}")
    print(f"function_table: {differ} of {len(set(before) | set(after))} entries differ")
    sys.exit(1 if differ else 0)


main()
