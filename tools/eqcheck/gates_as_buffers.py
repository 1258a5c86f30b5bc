#!/usr/bin/env python3
"""usage: gates_as_buffers.py NETLIST.v PATTERN

Rewrites in place each clock gate cell whose instance name matches PATTERN as a buffer from its CLK
pin to its GCLK pin, and prints how many it rewrote. Exits 1 if none matches.
"""

import re
import sys

path, pattern = sys.argv[1], re.compile(sys.argv[2])
text = open(path).read()
cell = re.compile(r'(ICG\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S)
count = 0


def replace(match):
    global count
    if not pattern.fullmatch(match.group(2).lstrip('\\')):
        return match.group(0)
    pins = dict(re.findall(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', match.group(3)))
    count += 1
    return 'BUFx2_ASAP7_75t_L %s (.A(%s), .Y(%s));' % (match.group(2), pins['CLK'], pins['GCLK'])


text = cell.sub(replace, text)
if count == 0:
    sys.exit('no clock gate matches ' + sys.argv[2])
open(path, 'w').write(text)
print('eqcheck: %d clock gates read as buffers' % count)
