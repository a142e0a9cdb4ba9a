#!/usr/bin/env python3
"""Compare a block's abstract LEF with the digest of an earlier release's."""

import argparse
import hashlib
import re
import sys
from pathlib import Path


def sections(path):
    """Outline, pins and obstructions of the LEF's one macro, each in a canonical text."""
    lines = [line.strip() for line in Path(path).read_text().splitlines()]
    lines = [line for line in lines if line and not line.startswith('#')]
    text = '\n'.join(lines)
    macro = re.search(r'^MACRO (\S+)\n(.*?)^END \1$', text, re.MULTILINE | re.DOTALL)
    if not macro:
        raise ValueError(f'{path}: no MACRO')
    body = macro.group(2)
    size = re.search(r'^SIZE (.+) ;$', body, re.MULTILINE)
    pins = re.findall(r'^PIN (\S+)\n(.*?)^END \1$', body, re.MULTILINE | re.DOTALL)
    obstructions = re.search(r'^OBS\n(.*?)^END$', body, re.MULTILINE | re.DOTALL)
    if not size or not pins:
        raise ValueError(f'{path}: no SIZE or no PIN in {macro.group(1)}')
    pin_text = '\n'.join(f'PIN {name}\n{block}' for name, block in sorted(pins))
    return {
        'macro': macro.group(1),
        'size': ' '.join(size.group(1).split()),
        'pins': str(len(pins)),
        'pins_sha256': hashlib.sha256(pin_text.encode()).hexdigest(),
        'obstructions_sha256': hashlib.sha256((obstructions.group(1) if obstructions else '').encode()).hexdigest(),
    }, dict(pins)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lef', required=True)
    parser.add_argument('--digest', required=True, type=Path, help='digest of the earlier release, KEY VALUE lines')
    parser.add_argument('--write', action='store_true', help='write the digest of --lef instead of comparing')
    parser.add_argument('--out', type=Path)
    arguments = parser.parse_args()

    try:
        digest, pins = sections(arguments.lef)
    except (OSError, ValueError) as error:
        sys.exit(f'FAIL abstract: {error}')
    if arguments.write:
        arguments.digest.write_text(''.join(f'{key} {value}\n' for key, value in digest.items()))
        return 0

    earlier = {}
    for line in arguments.digest.read_text().splitlines():
        if line.strip() and not line.startswith('#'):
            key, value = line.split(' ', 1)
            earlier[key] = value
    lines = []
    for key in ('macro', 'size', 'pins', 'pins_sha256', 'obstructions_sha256'):
        if key not in earlier:
            sys.exit(f'FAIL abstract: the digest {arguments.digest} has no {key}')
        verdict = 'equal' if earlier[key] == digest[key] else 'differs'
        lines.append(f'{key:20} {verdict:8} {digest[key]}' + ('' if verdict == 'equal' else f' (earlier {earlier[key]})'))
    failed = [line for line in lines if ' differs ' in line]
    lines.append(f'{"FAIL" if failed else "PASS"} abstract {digest["macro"]}: {len(lines) - len(failed)} of {len(lines)} '
                 f'items equal the earlier release\'s ({digest["size"]} um, {digest["pins"]} pins)')
    if arguments.out:
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        arguments.out.write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
