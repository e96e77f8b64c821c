#!/usr/bin/env python3
"""Write, or check, the names of the gates that the ECO removes in the
[frozen] exceptions of the ECO's sign-off configuration."""

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--edits", default="build/srs_top_eco/eco_edits.json")
parser.add_argument("--config", default="signoff/srs_top_eco.toml")
parser.add_argument("--check", action="store_true", help="fail where the configuration differs")
args = parser.parse_args()

with open(args.edits) as handle:
    removed = json.load(handle)["cells_removed_names"]
with open(args.config) as handle:
    text = handle.read()
pattern = re.compile(r"(except = \[\n)(.*?)(\n?\])", re.S)
match = pattern.search(text)
if not match:
    sys.exit(f"eco except: FAIL, no except list in {args.config}")
listed = re.findall(r'"([^"]+)"', match.group(2))
body = ",\n".join(f'  "{name}"' for name in removed)
if args.check:
    if listed != removed:
        missing = sorted(set(removed) - set(listed))
        extra = sorted(set(listed) - set(removed))
        print(f"eco except: FAIL, {args.config} lists {len(listed)} removed gates, the ECO removes "
              f"{len(removed)}; not listed: {missing[:5]}, listed but kept: {extra[:5]}")
        sys.exit(1)
    print(f"eco except: PASS, the {len(removed)} removed gates are listed")
    sys.exit(0)
text = text[:match.start()] + match.group(1) + body + match.group(3) + text[match.end():]
with open(args.config, "w") as handle:
    handle.write(text)
print(f"eco except: wrote {len(removed)} removed gates into {args.config}")
