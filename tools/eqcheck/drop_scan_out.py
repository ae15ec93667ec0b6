#!/usr/bin/env python3
"""Copy a netlist with the scan_out port turned into an internal wire."""

import re
import sys

text = open(sys.argv[1]).read()
header_end = text.index(");")
ports = text[:header_end]
ports, count = re.subn(r"\bscan_out\s*,\s*", "", ports)
if count == 0:
    ports = re.sub(r",\s*scan_out\s*$", "", ports)
text = ports + text[header_end:]
text, count = re.subn(r"^(\s*)output(\s+\[7:0\]\s+scan_out;)", r"\1wire\2", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"{sys.argv[1]}: no scan_out output")
open(sys.argv[2], "w").write(text)
