"""Simulation copy of the kit's standard cell models for Verilator."""
import re
import sys

# Verilator ignores the specify blocks and leaves the delayed pins of $recrem undriven,
# which holds every flop in reset. The copy drops the timing and ties each delayed pin
# to its port.
source_path, target_path = sys.argv[1:3]
with open(source_path) as source:
    text = source.read()

text, blocks = re.subn(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M)


def tie_delayed(match):
    names = [name.strip() for name in match.group(1).split(",")]
    return "\n".join(f"\twire {name} = {name[len('delayed_'):]};" for name in names)


text, declarations = re.subn(r"^\s*wire\s+(delayed_[^;]*);", tie_delayed, text, flags=re.M)
if blocks == 0 or declarations == 0 or "specify" in text:
    sys.exit(f"{source_path}: unexpected model layout ({blocks} specify blocks, {declarations} delayed pin lists)")

with open(target_path, "w") as target:
    target.write(text)
