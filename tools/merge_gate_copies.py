# usage: merge_gate_copies.py NETLIST OUT
# removes the copies of clock gates that the clock tree stage makes (instances named GATE_column_N) and joins
# each copy's clock net to that of its original gate, for the equivalence checker's diagnosis
import re
import sys

netlist, out = sys.argv[1], sys.argv[2]
text = open(netlist).read()

copy_pattern = re.compile(
    r"^ (sky130_fd_sc_hd__sdlclkp_\d+) (\\\S+?)_column_(\d+) +\(\.GATE\([^)]*\),\n"
    r"\s*\.GCLK\((\S+) \),\n\s*\.SCE\([^)]*\),\n\s*\.CLK\([^)]*\)\);\n", re.M)
copies = copy_pattern.findall(text)
if not copies:
    sys.exit("merge: no clock gate copy found in " + netlist)

for master, gate, column, copy_net in copies:
    original = re.search(r"^ sky130_fd_sc_hd__sdlclkp_\d+ " + re.escape(gate) +
                         r" +\(\.GATE\([^)]*\),\n\s*\.GCLK\((\S+) \)", text, re.M)
    if original is None:
        sys.exit("merge: no original gate %s for its copy in column %s" % (gate, column))
    text = re.sub(r"(?<=[ (])" + re.escape(copy_net) + r"(?= )", lambda match: original.group(1), text)
text = copy_pattern.sub("", text)

# the joined nets are declared twice now
declared = set()
lines = []
for line in text.split("\n"):
    if line.startswith(" wire "):
        if line in declared:
            continue
        declared.add(line)
    lines.append(line)
open(out, "w").write("\n".join(lines))
print("merge: %d clock gate copies merged into their gates, %s" % (len(copies), out))
