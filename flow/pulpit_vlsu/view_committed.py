import hashlib
import json
import subprocess
import sys

# The committed version of a source that a sign-off run read, found by its checksum, so that the
# views hand on the constraints of the layout and not later ones.
report_path, path, target = sys.argv[1:4]
report = json.load(open(report_path))
wanted = report['inputs'].get(path)
if wanted is None:
    sys.exit('sign-off run %s read no %s' % (report['name'], path))
commits = subprocess.run(['git', 'log', '--format=%h', '--', path], capture_output=True, text=True, check=True)
for commit in commits.stdout.split():
    text = subprocess.run(['git', 'show', '%s:%s' % (commit, path)], capture_output=True, check=True).stdout
    if hashlib.sha256(text).hexdigest() == wanted:
        open(target, 'wb').write(text)
        print(commit)
        sys.exit(0)
sys.exit('no committed version of %s is the one that sign-off run %s read' % (path, report['name']))
