#!/usr/bin/env python3
# =============================================================================
# drop_ports.py
# Netlist copy with some output ports made internal
# =============================================================================

# Usage: drop_ports.py NETLIST TOP PORT...
# The named ports of module TOP become wires, so that an equivalence check can
# leave out outputs that exist only in the netlist, such as scan outputs.
import re
import sys

path, top, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])
text = open(path).read()
match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if not match:
    sys.exit(f"drop_ports.py: module {top} not found in {path}")
header_start, header_end = match.span(1)
names = [name.strip() for name in match.group(1).split(",")]
kept = [name for name in names if name.split()[-1].strip("\\") not in ports]
if len(kept) == len(names):
    sys.exit(f"drop_ports.py: none of {sorted(ports)} is a port of {top}")
body_start = match.end()
body_end = text.index("endmodule", body_start)
body = text[body_start:body_end]
for port in ports:
    body, count = re.subn(r"\boutput\b(\s*(\[[^\]]*\])?\s*)" + re.escape(port) + r"\s*;",
                          r"wire\1" + port + ";", body)
    if count == 0:
        sys.exit(f"drop_ports.py: no output declaration of {port}")
sys.stdout.write(text[:header_start] + ", ".join(kept) + text[header_end:body_start] + body + text[body_end:])
