#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_gds_small.py
# Small GDS with the top cell named on the command line
# ----------------------------------------------------------------------------

import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell(sys.argv[2])
top.shapes(layout.layer(19, 0)).insert(kdb.Box(0, 0, 960, 1080))
layout.write(sys.argv[1])
