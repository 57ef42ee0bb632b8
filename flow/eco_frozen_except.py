#!/usr/bin/env python3
"""Writes the ECO's removed start cells into the [frozen] except list of its sign-off
configuration, from the ECO stage's report: python3 flow/eco_frozen_except.py REPORT TOML"""

import re
import sys

report, config = sys.argv[1:3]
names = [line.split()[1] for line in open(report) if line.startswith("removed ")]
if not any(line.startswith("start cells removed") for line in open(report)):
    sys.exit("eco_frozen_except: the report does not say which start cells were removed")
text = open(config).read()
listed = "except = [\n" + "".join(f'  "{name}",\n' for name in names) + "]"
text, count = re.subn(r"except = \[[^\]]*\]", listed, text)
if count != 1:
    sys.exit("eco_frozen_except: no single except list in " + config)
open(config, "w").write(text)
print(f"eco_frozen_except: {len(names)} removed start cells listed in {config}")
