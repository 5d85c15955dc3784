#!/usr/bin/env python3
# ============================================================================
# eco_except.py : ECO record into the [frozen] except list
# ============================================================================
"""usage: eco_except.py EDITS CONFIGURATION

Writes the cells that the ECO removed and the flops that it added into the
except list of the configuration's [frozen] table,
replacing the list that stands there. The names are taken as the ECO's
record gives them, with OpenROAD's escapes removed."""

import re
import sys

edits_path, config_path = sys.argv[1], sys.argv[2]

sections = {}
section = None
for line in open(edits_path).read().splitlines():
    if line.startswith("# "):
        section = line[2:]
        sections.setdefault(section, [])
    elif line.strip() and section:
        sections[section].append(line.split()[0])

for needed in ("cells removed", "new registers"):
    if needed not in sections:
        raise SystemExit("eco_except: %s has no '# %s' section" % (edits_path, needed))


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


names = sorted(plain(n) for n in sections["cells removed"])
flops = sorted(plain(n) for n in sections["new registers"])
entries = names + flops

text = open(config_path).read()
block = "except = [\n" + "".join("  '%s',\n" % name for name in entries) + "]"
updated, count = re.subn(r"^except = \[[^\]]*?\]$|^except = \[\n(?:  '.*',\n)*\]",
                         lambda match: block, text, count=1, flags=re.M)
if count != 1:
    raise SystemExit("eco_except: no except list in the [frozen] table of %s" % config_path)
open(config_path, "w").write(updated)
print("eco_except: %d removed cells and %d new flops listed" % (len(names), len(flops)))
