#!/usr/bin/env python3
# ============================================================================
# eco_except.py : ECO record into the [frozen] except list
# ============================================================================
"""usage: eco_except.py EDITS CONFIGURATION [START_DEF FINAL_DEF]

Writes the cells that the ECO removed and the flops that it added into the
except list of the configuration's [frozen] table,
replacing the list that stands there. The names are taken as the ECO's
record gives them, with OpenROAD's escapes removed.

With the two DEFs, the ECO's new registers replace flops of the start under
the same names, and only those whose placement differs between the start
and the final DEF are listed: the others are no change to [frozen]."""

import re
import sys

if len(sys.argv) not in (3, 5):
    raise SystemExit(__doc__)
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


def placements(def_path, wanted):
    """Placement of each wanted component in a DEF: (status, x, y, orient)."""
    found = {}
    pattern = re.compile(r"^\s*- (\S+) \S+ .*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    inside = False
    for line in open(def_path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = pattern.match(line)
            if match and plain(match.group(1)) in wanted:
                found[plain(match.group(1))] = match.groups()[1:]
    missing = sorted(wanted - set(found))
    if missing:
        raise SystemExit("eco_except: %s has no placed %s" % (def_path, ", ".join(missing)))
    return found


names = sorted(plain(n) for n in sections["cells removed"])
flops = sorted(plain(n) for n in sections["new registers"])
if len(sys.argv) == 5:
    start = placements(sys.argv[3], set(flops))
    final = placements(sys.argv[4], set(flops))
    kept = [n for n in flops if start[n] == final[n]]
    flops = [n for n in flops if start[n] != final[n]]
    print("eco_except: %d new registers stand where their start flop stood: %s"
          % (len(kept), ", ".join(kept) or "none"))
entries = names + flops

text = open(config_path).read()
block = "except = [\n" + "".join("  '%s',\n" % name for name in entries) + "]"
updated, count = re.subn(r"^except = \[[^\]]*?\]$|^except = \[\n(?:  '.*',\n)*\]",
                         lambda match: block, text, count=1, flags=re.M)
if count != 1:
    raise SystemExit("eco_except: no except list in the [frozen] table of %s" % config_path)
open(config_path, "w").write(updated)
print("eco_except: %d removed cells and %d new flops listed" % (len(names), len(flops)))
