#!/usr/bin/env python3
# =============================================================================
# strip_scan_out.py : netlist copy without the scan outputs
# =============================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# The reference has no scan_out, so the candidate loses the port. Its bits
# stay behind as a plain wire that nothing reads.
text, count = re.subn(r",\s*scan_out\)", ")", text, count=1)
if count != 1:
    sys.exit("scan_out is not the last port of cte")
text, count = re.subn(r"^(\s*)output \[15:0\] scan_out;", r"\1wire [15:0] scan_out;", text, flags=re.M)
if count != 1:
    sys.exit("no scan_out declaration")
open(target, "w").write(text)
