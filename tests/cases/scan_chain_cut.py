import re
import sys
from pathlib import Path

# The scan input of one flip-flop in the middle of the netlist is tied low, so
# its chain no longer carries the pattern, which the scan check must report
text = Path(sys.argv[1]).read_text()
flops = list(re.finditer(r"^\s*SDFHx\w+\s+(\S+)\s*\((.*?)\);", text, re.M | re.S))
if len(flops) < 100:
    sys.exit(f"{sys.argv[1]} has only {len(flops)} scan flip-flops")
flop = flops[len(flops) // 2]
pins, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", flop.group(2))
if count != 1:
    sys.exit(f"no SI pin on {flop.group(1)}")
Path(sys.argv[2]).write_text(text[:flop.start(2)] + pins + text[flop.end(2):])
print(f"scan input of {flop.group(1)} tied low")
