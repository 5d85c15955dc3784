# ==============================================================================
# violations.py : slack and electrical violators of one extraction log
# ==============================================================================
"""usage: violations.py EXTRACT_LOG

Reads the slack lines of stage_report.tcl and the violators of
report_check_types, which come before the first path group. Prints a
summary and one line per violation; exits 0 when clean, 1 with violations
and 2 when the log cannot be read."""

import re
import sys

text = open(sys.argv[1]).read()
slack = re.findall(r"^(slow|fast)\s+setup WNS\s+(-?[0-9.]+) TNS\s+(-?[0-9.]+) ps"
                   r"\s+hold WNS\s+(-?[0-9.]+) TNS\s+(-?[0-9.]+) ps", text, re.M)
if len(slack) != 2 or "max_delay/setup group" not in text:
    print("unparsed: %d slack lines in %s" % (len(slack), sys.argv[1]))
    sys.exit(2)
checks = text.split("max_delay/setup group")[0]
violators = re.findall(r"^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+) \(VIOLATED\)", checks, re.M)
found = []
for corner, setup, _, hold, _ in slack:
    if float(setup) < 0:
        found.append("%s setup %s ps" % (corner, setup))
    if float(hold) < 0:
        found.append("%s hold %s ps" % (corner, hold))
found += ["%s %s" % (pin, value) for pin, value in violators]
print("; ".join("%s setup %s hold %s ps" % (c, s, h) for c, s, _, h, _ in slack)
      + "; %d electrical violators" % len(violators))
for item in found:
    print("violation: " + item)
sys.exit(1 if found else 0)
