#!/usr/bin/env python3
import re
import sys

# The bench rejects X on every clk-domain output, scan_out included, and the
# stitched chains hold flip-flops without reset, so the copy run for activity
# ties the scan outputs low as the netlist was before stitching.
text = open(sys.argv[1]).read()
text, count = re.subn(r"\n\s*assign\s+scan_out\[(\d+)\]\s*=\s*[^;]+;", r"\n assign scan_out[\1] = 1'b0;", text)
if count != 8:
    sys.exit(f"found {count} scan output assignments, expected 8")
open(sys.argv[2], "w").write(text)
