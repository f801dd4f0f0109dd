import sys
from pathlib import Path

# ahb_hresp loses its reset value, so it stays unknown until the AHB state
# machine first runs, which the four-state check must report
source = Path(sys.argv[1]).read_text()
reset_line = "      ahb_hresp <= 1'b0;\n      core_req <= 1'b0;\n"
if source.count(reset_line) != 1:
    sys.exit(f"the reset of ahb_hresp is not found once in {sys.argv[1]}")
Path(sys.argv[2]).write_text(source.replace(reset_line, "      core_req <= 1'b0;\n"))
