#!/usr/bin/env python3
"""Check that the [frozen] exceptions of the ECO's sign-off configuration
name exactly the spare flops that the ECO wires as clock sinks."""

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--edits", default="build/srs_top_eco/eco_edits.json")
parser.add_argument("--config", default="signoff/srs_top_1228_eco.toml")
args = parser.parse_args()

with open(args.edits) as handle:
    sinks = sorted(json.load(handle)["clock_sinks"])
with open(args.config) as handle:
    text = handle.read()
match = re.search(r"^except = \[(.*?)\]", text, re.S | re.M)
if not match:
    sys.exit(f"eco except: FAIL, no except list in {args.config}")
listed = sorted(re.findall(r'"([^"]+)"', match.group(1)))
if listed != sinks:
    print(f"eco except: FAIL, {args.config} excepts {listed}, the ECO's new clock sinks are {sinks}")
    sys.exit(1)
print(f"eco except: PASS, the {len(sinks)} spare flops that become clock sinks are excepted")
