#!/usr/bin/env python3
# ============================================================================
# function_table.py : function figures of two sign-off reports side by side
# ============================================================================
#
#   scripts/function_table.py BEFORE/report.json AFTER/report.json
#
# Prints, for the bench, coverage, mutants, gatesim, power and ir checks of
# two runs of the sign-off command: each check's status, every bench run's
# result, the figures, the uncovered points and the surviving mutants, and
# whether the two sides are equal. Paths inside texts are cut to the part
# from rtl/ on, so that runs of different build folders compare. Exits 1 if
# a report cannot be read or lacks one of these checks.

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
    text = re.sub(r"\S*/signoff/", "signoff/", str(text))
    return re.sub(r"\S*/(rtl|tb)/", r"\1/", text)


def entries(report, path):
    rows = {}
    checks = report.get("checks", {})
    for name in CHECKS:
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
    if len(sys.argv) != 3:
        sys.exit("usage: function_table.py BEFORE/report.json AFTER/report.json")
    before = entries(load(sys.argv[1]), sys.argv[1])
    after = entries(load(sys.argv[2]), sys.argv[2])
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


main()
