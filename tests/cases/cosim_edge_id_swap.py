#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cosim_edge_id_swap.py
# Netlist with edge_id[0] loaded from the edge_id[1] input
# ----------------------------------------------------------------------------

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# D nets of the two flops
pattern = r"(\\u_axi_manager\.edge_id\[%d\]\$\S*\s*\(\s*\.CLK\([^)]*\),\s*\.D\()([^)]*)\)"
first = re.search(pattern % 0, text)
second = re.search(pattern % 1, text)
if not first or not second:
    sys.exit("cosim_edge_id_swap: no edge_id[0] and edge_id[1] flops in %s" % source)

text = text[:first.start(2)] + second.group(2) + text[first.end(2):]
with open(target, "w") as handle:
    handle.write(text)
