#!/usr/bin/env python3
"""Copy of an abstract LEF with the first pin's first rectangle one track higher: compare_abstract must fail."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
match = re.search(r'RECT\s+(\S+) (\S+) (\S+) (\S+) ;', text)
if not match:
    sys.exit(f'{source}: no RECT')
x0, y0, x1, y1 = (float(value) for value in match.groups())
moved = f'RECT  {x0:g} {y0 + 0.192:g} {x1:g} {y1 + 0.192:g} ;'
open(target, 'w').write(text[:match.start()] + moved + text[match.end():])
