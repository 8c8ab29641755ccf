#!/usr/bin/env python3
"""Content checksums of each stage's database, to find the first stage whose output differs between two
builds. Each database is written out as DEF by OpenROAD and the sections are hashed apart: COMPONENTS
(instances, masters, locations, orientations), PINS, NETS (connectivity and, once routed, every wire
and via) and SPECIALNETS (the grid). The database files themselves differ between builds with the same
content, so they are not compared byte for byte."""
import argparse
import hashlib
import os
import pathlib
import re
import subprocess
import sys
import tempfile

STAGES = ['floorplan', 'pdn', 'global_place', 'place', 'cts', 'global_route', 'route', 'eco_placed', 'eco',
          'slew_eco', 'final']
SECTIONS = ['COMPONENTS', 'PINS', 'NETS', 'SPECIALNETS']


def sections(path):
    digests = {}
    current = None
    hasher = None
    with open(path, 'rb') as handle:
        for line in handle:
            if current is None:
                match = re.match(rb'^(COMPONENTS|PINS|NETS|SPECIALNETS) \d+ ;', line)
                if match:
                    current = match.group(1).decode()
                    hasher = hashlib.sha256()
                    hasher.update(line)
            else:
                hasher.update(line)
                if line.startswith(b'END ' + current.encode()):
                    digests[current] = hasher.hexdigest()[:16]
                    current = None
    if current is not None:
        raise ValueError('%s: section %s not ended' % (path, current))
    return digests


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('build_dir', type=pathlib.Path)
    parser.add_argument('--out', type=pathlib.Path)
    arguments = parser.parse_args()
    rows = []
    with tempfile.TemporaryDirectory() as scratch:
        for stage in STAGES:
            database = arguments.build_dir / (stage + '.odb')
            if not database.exists():
                continue
            definition = os.path.join(scratch, stage + '.def')
            script = os.path.join(scratch, 'write.tcl')
            with open(script, 'w') as handle:
                handle.write('read_db {%s}\nwrite_def {%s}\n' % (database, definition))
            done = subprocess.run(['openroad', '-no_init', '-no_splash', '-exit', script],
                                  capture_output=True, text=True)
            if done.returncode != 0 or not os.path.exists(definition):
                raise ValueError('%s: DEF not written\n%s' % (database, done.stdout[-2000:] + done.stderr[-2000:]))
            digests = sections(definition)
            os.remove(definition)
            missing = [name for name in ('COMPONENTS', 'NETS') if name not in digests]
            if missing:
                raise ValueError('%s: no %s section' % (database, ', '.join(missing)))
            rows.append((stage, digests))
    if not rows:
        raise ValueError('no stage database in %s' % arguments.build_dir)
    lines = ['%-13s %s' % ('stage', ' '.join('%-16s' % name.lower() for name in SECTIONS))]
    for stage, digests in rows:
        lines.append('%-13s %s' % (stage, ' '.join('%-16s' % digests.get(name, '-') for name in SECTIONS)))
    text = '\n'.join(lines) + '\n'
    print(text, end='')
    if arguments.out:
        arguments.out.write_text(text)


if __name__ == '__main__':
    try:
        main()
    except ValueError as error:
        sys.exit('stage_checksums: %s' % error)
