import hashlib
import json
import sys

# Each file must be one that the sign-off run read, by its checksum, so that no view is taken
# from a layout that the run did not judge.
report_path = sys.argv[1]
report = json.load(open(report_path))
judged = set(report['inputs'].values())
failed = False
if report['not_run']:
    print('FAIL %s: sign-off run %s left out %s' % (report_path, report['name'], ' '.join(report['not_run'])))
    failed = True
for path in sys.argv[2:]:
    digest = hashlib.sha256()
    with open(path, 'rb') as data:
        for block in iter(lambda: data.read(1 << 20), b''):
            digest.update(block)
    if digest.hexdigest() in judged:
        print('pass %s: read by sign-off run %s (%s)' % (path, report['name'], report['verdict']))
    else:
        print('FAIL %s: not among the files that sign-off run %s read (%s)' % (path, report['name'], report_path))
        failed = True
sys.exit(1 if failed else 0)
