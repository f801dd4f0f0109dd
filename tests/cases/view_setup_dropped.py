import re
import sys

source, target, pin, timing_type = sys.argv[1:5]

# The timing group of one arc of the pin is left out, every other line is copied
lines = open(source).read().splitlines(keepends=True)
kept = []
current_pin = None
group = []
depth = 0
dropped = 0
for line in lines:
    if not group:
        if match := re.match(r'^\s*pin\("?([^")]+)"?\)', line):
            current_pin = match.group(1)
        if re.match(r"^\s*timing\(\)", line) and current_pin == pin:
            group = [line]
            depth = line.count("{") - line.count("}")
            continue
        kept.append(line)
        continue
    group.append(line)
    depth += line.count("{") - line.count("}")
    if depth == 0:
        if any(re.match(rf"^\s*timing_type : {timing_type};", text) for text in group):
            dropped += 1
        else:
            kept.extend(group)
        group = []

if dropped != 1:
    sys.exit(f"{dropped} {timing_type} arcs of {pin} found, expected one")
open(target, "w").write("".join(kept))
print(f"{pin} {timing_type} left out of {target}")
