#!/usr/bin/env python3
"""Compare the partition of this checkout with the one built from an earlier release."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

# Lines that carry a date or the folder of the build, not the design
STAMP = re.compile(r'^\*DATE|^\s*date\s*:|^\s*revision\s*:|Generated on|^#\s*(Created|Date)', re.IGNORECASE)

# GDS records whose body is a modification and access date
GDS_DATED = {0x0102, 0x0502}


def gds_records(path):
    data = path.read_bytes()
    position = 0
    records = []
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], 'big')
        kind = int.from_bytes(data[position + 2:position + 4], 'big')
        if length < 4:
            break
        body = data[position + 4:position + length]
        records.append((kind, b'' if kind in GDS_DATED else body))
        position += length
    if position != len(data) and data[position:].strip(b'\0'):
        raise ValueError(f'{path}: trailing bytes after the last GDS record')
    return records


def text_lines(path, roots):
    kept = []
    stamped = 0
    for line in path.read_text(errors='replace').splitlines():
        if STAMP.search(line):
            stamped += 1
            continue
        for root, token in roots:
            line = line.replace(root, token)
        kept.append(line)
    return kept, stamped


def compare(relative, base_root, new_root, roots):
    base = base_root / relative
    new = new_root / relative
    if not base.is_file() or not new.is_file():
        missing = [str(p) for p in (base, new) if not p.is_file()]
        return 'missing', ', '.join(missing)
    if base.read_bytes() == new.read_bytes():
        return 'equal', 'byte for byte'
    if relative.endswith('.gds'):
        if gds_records(base) == gds_records(new):
            return 'equal', 'equal but for the GDS dates'
        return 'differs', 'GDS records differ'
    base_lines, base_stamped = text_lines(base, roots)
    new_lines, new_stamped = text_lines(new, roots)
    if base_lines == new_lines:
        return 'equal', f'equal but for {max(base_stamped, new_stamped)} dated lines and build folders'
    for number, (old_line, new_line) in enumerate(zip(base_lines, new_lines), 1):
        if old_line != new_line:
            return 'differs', f'line {number}: {old_line[:60]!r} against {new_line[:60]!r}'
    return 'differs', f'{len(base_lines)} lines against {len(new_lines)}'


def signoff_inputs(source, config):
    """The committed files that the partition's sign-off configuration reads."""
    settings = tomllib.loads((source / config).read_text())
    paths = [config]
    includes = settings.get('include', [])
    paths += [includes] if isinstance(includes, str) else includes
    design = settings.get('design', 'design.json')
    paths.append(design)
    for mode in settings.get('mode', []):
        paths += mode.get('sdc', [])
    description = json.loads((source / design).read_text())
    paths += description['files'] + description['bench']['files']
    paths += [description[key] for key in ('spec', 'model') if description.get(key)]
    return sorted(set(paths))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True, type=Path, help='checkout of the earlier release, built in its build/')
    parser.add_argument('--source', default=Path('.'), type=Path)
    parser.add_argument('--build', default=Path('build'), type=Path)
    parser.add_argument('--config', default='signoff/xbar_port.toml')
    parser.add_argument('--built', nargs='+', required=True, help='built files, relative to a build folder')
    parser.add_argument('--built-dirs', nargs='*', default=[], help='folders whose every file is compared')
    parser.add_argument('--may-differ', nargs='*', default=[], metavar='PATH=REASON',
                        help='sign-off inputs that may change, each with its reason')
    parser.add_argument('--out', required=True, type=Path)
    arguments = parser.parse_args()

    base_build = arguments.base / 'build'
    roots = [(str(base_build.resolve()), '<build>'), (str(arguments.build.resolve()), '<build>'),
             (str(arguments.base.resolve()), '<source>'), (str(arguments.source.resolve()), '<source>')]
    roots.sort(key=lambda pair: -len(pair[0]))

    allowed = dict(item.split('=', 1) for item in arguments.may_differ)
    rows = []
    for relative in signoff_inputs(arguments.source, arguments.config):
        if relative.startswith('build/'):
            continue
        verdict, note = compare(relative, arguments.base, arguments.source, roots)
        new_file = verdict == 'missing' and (arguments.source / relative).is_file()
        if (verdict == 'differs' or new_file) and relative in allowed:
            verdict, note = 'changed', f'{allowed[relative]} ({"new" if new_file else note})'
        rows.append(('input', relative, verdict, note))
    built = list(arguments.built)
    for folder in arguments.built_dirs:
        names = {path.name for root in (base_build, arguments.build) for path in (root / folder).glob('*')}
        if not names:
            rows.append(('built', folder, 'missing', 'no files on either side'))
        built += [f'{folder}/{name}' for name in sorted(names)]
    for relative in built:
        rows.append(('built', relative, *compare(relative, base_build, arguments.build, roots)))

    width = max(len(row[1]) for row in rows)
    lines = [f'{kind:6} {relative:{width}} {verdict:8} {note}' for kind, relative, verdict, note in rows]
    failed = [row for row in rows if row[2] not in ('equal', 'changed')]
    changed = [row for row in rows if row[2] == 'changed']
    lines.append(f'{len(rows) - len(failed) - len(changed)} of {len(rows)} files equal the earlier release\'s, '
                 f'{len(changed)} changed as allowed, {len(failed)} differ or are missing')
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
