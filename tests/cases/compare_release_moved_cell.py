#!/usr/bin/env python3
"""Bad input for the release comparison: a copy of a DEF with one placed cell a site to the right."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
match = re.search(r'(\+ PLACED \( )(\d+)( \d+ \))', text)
if not match:
    sys.exit(f'{source}: no placed cell')
moved = f'{match.group(1)}{int(match.group(2)) + 54}{match.group(3)}'
open(target, 'w').write(text[:match.start()] + moved + text[match.end():])
