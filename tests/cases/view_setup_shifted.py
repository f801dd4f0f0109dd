import re
import sys

source, target, pin, timing_type, table, delta = sys.argv[1:7]
delta = float(delta)

# One table of one arc of the pin moves by delta, every other line is copied
lines = open(source).read().splitlines(keepends=True)
current_pin = current_type = current_table = None
changed = 0
for number, line in enumerate(lines):
    if match := re.match(r'^\s*pin\("?([^")]+)"?\)', line):
        current_pin = match.group(1)
        current_type = current_table = None
    elif re.match(r"^\s*timing\(\)", line):
        current_type = current_table = None
    elif match := re.match(r"^\s*timing_type : (\w+)", line):
        current_type = match.group(1)
    elif match := re.match(r"^\s*(\w+)\((?:scalar|template_\d+)\)", line):
        current_table = match.group(1)
    elif (match := re.match(r'^(\s*values\(")([^"]*)("\);\s*)$', line)) and \
            (current_pin, current_type, current_table) == (pin, timing_type, table):
        values = ",".join(f"{float(value) + delta:.5f}" for value in match.group(2).split(","))
        lines[number] = match.group(1) + values + match.group(3)
        changed += 1

if changed != 1:
    sys.exit(f"{changed} tables of {pin} {timing_type} {table} found, expected one")
open(target, "w").write("".join(lines))
print(f"{pin} {timing_type} {table} moved by {delta:+g} ps in {target}")
