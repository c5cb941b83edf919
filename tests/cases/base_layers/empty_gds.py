#!/usr/bin/env python3

import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.dbu = 0.00025
layout.write(sys.argv[1])
