import fnmatch
import hashlib
import json
import os
import sys

views, sources_path, top_report_path, slice_report_path = sys.argv[1:5]
estimates = sys.argv[5].split()
top_report = json.load(open(top_report_path))
slice_report = json.load(open(slice_report_path))

runs = {
    'top-layout': 'layout of the top, read by sign-off run %s' % top_report['name'],
    'slice-layout': 'layout of the slice, read by sign-off runs %s and %s' % (slice_report['name'], top_report['name']),
    'top-signoff': 'sign-off run %s (%s), %s' % (top_report['name'], top_report['verdict'], os.path.dirname(top_report_path)),
    'slice-signoff': 'sign-off run %s (%s), %s' % (slice_report['name'], slice_report['verdict'],
                                                  os.path.dirname(slice_report_path)),
    'views': 'written by make views from the top layout and sign-off run %s' % top_report['name'],
    'repository': 'the committed sources',
}


def checksum(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as data:
        for block in iter(lambda: data.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


listed = {}
for line in open(sources_path):
    name, run, source = line.rstrip('\n').split('\t')
    listed[name] = (run, source)

written = set()
for folder, _, names in os.walk(views):
    for name in names:
        written.add(os.path.relpath(os.path.join(folder, name), views))
written.discard('MANIFEST.txt')

rows = []
missing = sorted(set(listed) - written)
unlisted = sorted(written - set(listed))
for name in sorted(set(listed) & written):
    run, source = listed[name]
    mark = 'estimate' if any(fnmatch.fnmatch(name, pattern) for pattern in estimates) else ''
    rows.append('\t'.join([name, run, source, checksum(os.path.join(views, name)), mark]).rstrip())

with open(os.path.join(views, 'MANIFEST.txt'), 'w') as manifest:
    manifest.write('Hand-off views of pulpit_vlsu and vlsu_slice, written by make views.\n')
    manifest.write('Files marked estimate rest on the SRAM\'s typical-only view: the slice Liberty at SS and FF\n')
    manifest.write('and whatever is derived from it or times the SRAM at those corners.\n\n')
    for key in sorted({listed[name][0] for name in listed}):
        manifest.write('%s\t%s\n' % (key, runs[key] if key in runs else 'make %s' % key))
    manifest.write('\nfile\trun\tsource\tsha256\tmark\n')
    manifest.write('\n'.join(rows) + '\n')
    for name in missing:
        manifest.write('%s\tnot written\n' % name)
    for name in unlisted:
        manifest.write('%s\tof no known source\n' % name)
    manifest.write('\ncheck\tpassed\tfailed\n')
    for name in sorted(written):
        if name.startswith('checks/'):
            lines = open(os.path.join(views, name)).read().splitlines()
            passed = sum(line.startswith('pass') for line in lines)
            failed = sum(line.startswith('FAIL') for line in lines)
            manifest.write('%s\t%d\t%d\n' % (name, passed, failed))

print('manifest: %d files, %d estimates, %d not written, %d of no known source'
      % (len(rows), sum(row.endswith('estimate') for row in rows), len(missing), len(unlisted)))
sys.exit(1 if missing or unlisted else 0)
