#!/usr/bin/env python3
# ============================================================================
# grade_sdc.py : grade 1024 constraints and design files
# ============================================================================
"""usage: grade_sdc.py [--check] [--root DIR]

Writes the constraints and design files of grade 1024 (core and ADC clocks at
1.024 GHz, cfg_clk at 512 MHz) from those of 1.0 GHz, which stay the only
ones edited by hand. Only the clock periods and the one-period max delays
change; every port delay, uncertainty and exception stays. Each rule must
match its stated number of lines, so an edit of a source file that moves a
period out of reach stops the script.

With --check nothing is written: each file is compared with what the script
would write, and a difference fails.
"""

import argparse
import difflib
import json
import re
import sys
from pathlib import Path

CORE_PS = "976.5625"
CFG_PS = "1953.125"
CORE_NS = 0.9765625
CFG_NS = 1.953125

# (pattern, replacement, lines that must match) per source file
CORE_CLOCKS = (r"(create_clock -name (?:core_clk|adc_clk\S*) +-period) 1000 ", rf"\1 {CORE_PS} ")
CFG_CLOCK = (r"(create_clock -name cfg_clk +-period) 2000 -waveform \{0 1000\}",
             rf"\1 {CFG_PS} -waveform {{0 {CORE_PS}}}")
MAX_DELAY = (r"^set_max_delay 1000 ", f"set_max_delay {CORE_PS} ")

SDC_RULES = {
    "bbc_channel.func.sdc": [(*CORE_CLOCKS, 2), (*MAX_DELAY, 2)],
    "bbc_channel.shift.sdc": [(*MAX_DELAY, 1)],
    "bbc_top.func.sdc": [(*CORE_CLOCKS, 2), (*CFG_CLOCK, 1), (*MAX_DELAY, 1)],
    "bbc_top.shift.sdc": [(*MAX_DELAY, 1)],
}

# Design file of the grade: its source and each changed clock's period in
# the testbench and target in the SDC, in ns. scan_clk keeps its 10 ns (100
# MHz) in both the testbench and the SDC.
BENCH_NS = CORE_NS

DESIGNS = {
    "bbc_channel_1024.json": ("bbc_channel.json",
                              {"core_clk": (BENCH_NS, CORE_NS), "adc_clk": (BENCH_NS, CORE_NS)}),
    "bbc_top_1024.json": ("bbc_top_eco1.json",
                          {"core_clk": (BENCH_NS, CORE_NS), "cfg_clk": (2 * BENCH_NS, CFG_NS),
                           "adc_clk0": (BENCH_NS, CORE_NS), "adc_clk1": (BENCH_NS, CORE_NS),
                           "adc_clk2": (BENCH_NS, CORE_NS), "adc_clk3": (BENCH_NS, CORE_NS),
                           "scan_clk": (10.0, 10.0)}),
    "bbc_top_eco2_1024.json": ("bbc_top_eco2.json",
                               {"core_clk": (BENCH_NS, CORE_NS), "cfg_clk": (2 * BENCH_NS, CFG_NS),
                                "adc_clk0": (BENCH_NS, CORE_NS), "adc_clk1": (BENCH_NS, CORE_NS),
                                "adc_clk2": (BENCH_NS, CORE_NS), "adc_clk3": (BENCH_NS, CORE_NS),
                                "scan_clk": (10.0, 10.0)}),
}


def grade_name(name):
    level, rest = name.split(".", 1)
    return f"{level}_1024.{rest}"


def grade_sdc(source, text):
    lines = text.splitlines(keepends=True)
    banner = f"# {source} : "
    if len(lines) < 3 or not lines[1].startswith(banner):
        raise SystemExit(f"grade_sdc: {source} has no banner line '{banner}...'")
    description = lines[1][len(banner):].rstrip("\n")
    lines[1] = f"# {grade_name(source)} : {description}, grade 1024\n"
    lines.insert(3, f"# Written by scripts/grade_sdc.py from {source}; edit that file.\n")

    for pattern, replacement, expected in SDC_RULES[source]:
        regex = re.compile(pattern)
        found = 0
        for index, line in enumerate(lines):
            new, count = regex.subn(replacement, line)
            if count:
                lines[index] = new
                found += 1
        if found != expected:
            raise SystemExit(f"grade_sdc: {source}: '{pattern}' matched {found} lines, expected {expected}")
    return "".join(lines)


def grade_design(source, text, periods):
    design = json.loads(text)
    seen = set()
    for clock in design["clocks"]:
        if clock["port"] in periods:
            clock["period_ns"], clock["target_ns"] = periods[clock["port"]]
            seen.add(clock["port"])
    missing = set(periods) - seen
    if missing:
        raise SystemExit(f"grade_sdc: {source} has no clock {sorted(missing)}")
    return json.dumps(design, indent=2) + "\n"


def outputs(root):
    for source in SDC_RULES:
        text = (root / "constraints" / source).read_text()
        yield root / "constraints" / grade_name(source), grade_sdc(source, text)
    for name, (source, periods) in DESIGNS.items():
        text = (root / "designs" / source).read_text()
        yield root / "designs" / name, grade_design(source, text, periods)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--root", default=".")
    args = parser.parse_args()

    root = Path(args.root)
    differences = 0
    for path, text in outputs(root):
        if not args.check:
            path.write_text(text)
            print(f"wrote {path}")
            continue
        if not path.exists():
            print(f"FAIL  {path}: missing")
            differences += 1
            continue
        old = path.read_text()
        if old == text:
            print(f"PASS  {path}")
            continue
        differences += 1
        print(f"FAIL  {path}: differs from its source")
        sys.stdout.writelines(difflib.unified_diff(old.splitlines(keepends=True),
                                                   text.splitlines(keepends=True),
                                                   str(path), "expected"))
    if args.check:
        print(f"grade files: {differences} differ" if differences else "grade files: all match their sources")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
