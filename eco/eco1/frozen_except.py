#!/usr/bin/env python3
"""Writes the start cells that the ECO removed into the [frozen] table's except list."""

import re
import sys

removed_file, config_file = sys.argv[1], sys.argv[2]
names = [line.strip() for line in open(removed_file) if line.strip()]
config = open(config_file).read()
listing = "except = [\n" + "".join(f'  "{name}",\n' for name in names) + "]\n"
marker = "# Removed start cells, written by eco/eco1/frozen_except.py from the insertion stage's list\n"
pattern = re.compile(re.escape(marker) + r"except = \[.*?\]\n", re.S)
if pattern.search(config):
    config = pattern.sub(lambda match: marker + listing, config)
else:
    config = config.replace('keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]\n',
                            'keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]\n' + marker + listing)
    if marker not in config:
        sys.exit("frozen except: no [frozen] keep line in " + config_file)
open(config_file, "w").write(config)
print(f"frozen except: {len(names)} removed start cells in {config_file}")
