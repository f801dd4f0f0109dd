import sys
from pathlib import Path

# ahb_hresp loses its reset value, so it stays unknown through reset until
# the first transfer, which the four-state check must report
source = Path(sys.argv[1]).read_text()
reset_line = "        ahb_hreadyout <= 1'b1;\n        ahb_hresp <= (state_q == ERROR);\n"
if source.count(reset_line) != 1:
    sys.exit(f"the reset of ahb_hresp is not found once in {sys.argv[1]}")
Path(sys.argv[2]).write_text(source.replace(reset_line, "        ahb_hreadyout <= 1'b1;\n"))
