#!/usr/bin/env python3
# Resolver models for the mutant 104 proof

import re
import sys

original_path, mutant_path, out = sys.argv[1:]

# Registers that differ between the copies, kept apart in the mutant
APART = {"s1_c", "image_c"}

GATED = "always_ff @(posedge gclk) begin"
ENABLED = "always_ff @(posedge clk) if (clock_enable || test_mode) begin"
ASSIGNMENT = re.compile(r"^(\s*(?:[a-z_]+:\s*)?)([a-z_][a-z0-9_]*)(\s*(?:\[[^\]]*\])?\s*<=)", re.M | re.I)


def enabled(text, name):
    if text.count(GATED) != text.count("always_ff"):
        sys.exit("image_select_model: a resolver register is not on the gated clock")
    text = text.replace(GATED, ENABLED)
    return text.replace("module srs_resolve\n", f"module {name}\n", 1)


def declaration(text, name):
    match = re.search(r"^\s*(\S+(?:\s+\[[^\]]*\])?)\s+" + name + r"(\s*\[[^\]]*\])?;", text, re.M)
    if match is None:
        match = re.search(r"output\s+(logic(?:\s*\[[^\]]*\])?)\s+" + name + r"()\b", text)
    return match.group(1), (match.group(2) or "").strip()


original = open(original_path).read()
mutant = open(mutant_path).read()

# Stop where the patch no longer touches the kept-apart registers alone
changed = {match.group(2) for match in ASSIGNMENT.finditer(mutant)} ^ {
    match.group(2) for match in ASSIGNMENT.finditer(original)}
if changed or not APART <= {match.group(2) for match in ASSIGNMENT.finditer(original)}:
    sys.exit("image_select_model: the copies do not assign the same registers")

# Write both copies with the clock gate as an enable
open(f"{out}/original_enabled.sv", "w").write(enabled(original, "srs_resolve_enabled"))
open(f"{out}/mutant_enabled.sv", "w").write(enabled(mutant, "srs_resolve_enabled"))

# Let the mutant read the original's common registers and keep its own next values
shared = enabled(mutant, "srs_resolve_shared")
common = sorted({match.group(2) for match in ASSIGNMENT.finditer(original)} - APART)
shared = ASSIGNMENT.sub(
    lambda match: match.group(1) + match.group(2) + ("_own" if match.group(2) in common else "") + match.group(3),
    shared)

lines = []
comparisons = []
for name in common:
    kind, dimension = declaration(shared, name)
    source = f"image_select_miter.u_original.{name}"
    if not kind.startswith("logic"):
        source = f"{kind}'({source})"
    lines.append(f"  {kind} {name}_own{' ' + dimension if dimension else ''};\n  assign {name} = {source};\n")
    if dimension:
        comparisons += [f"u_mutant.{name}_own[{i}] == u_original.{name}[{i}]" for i in range(int(dimension[1:-1]))]
    else:
        comparisons.append(f"u_mutant.{name}_own == u_original.{name}")

body = re.search(r"^\s*(always|assign)\b", shared, re.M).start()
body = shared.rindex("\n\n", 0, body) + 1
shared = shared[:body] + "\n" + "".join(lines) + shared[body:]
open(f"{out}/mutant_shared.sv", "w").write(shared)

# Name the states and compare the common registers
states = re.search(r"typedef enum logic \[4:0\] \{([^}]*)\} state_e;", original).group(1).replace(",", " ").split()
with open(f"{out}/miter_names.svh", "w") as names:
    for value, state in enumerate(states):
        names.write(f"localparam logic [4:0] {state} = 5'd{value};\n")
    names.write("\nassign common_equal =\n    " + "\n    && ".join(f"({c})" for c in comparisons) + ";\n")

print(f"image_select_model: {len(common)} common registers, {len(APART)} kept apart")
