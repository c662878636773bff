#!/usr/bin/env python3
# Tinian-PTW hand-off manifest

import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys


def git(*arguments):
    result = subprocess.run(['git', *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"manifest: git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument('--folder', required=True)
parser.add_argument('--design', required=True)
parser.add_argument('--out', required=True)
parser.add_argument('entries', nargs='+', help='name,source,make target (@ for a space),grade (1050, 1150 or both)')
options = parser.parse_args()

# Record the commit and whether the tree held changes that are not in it
changes = git('status', '--porcelain', '--untracked-files=normal').splitlines()
commit = {
    'revision': git('rev-parse', 'HEAD'),
    'describe': git('describe', '--always', '--dirty'),
    'clean': not changes,
    'changes': changes,
}
print(f"manifest: commit {commit['describe']}, {'clean' if commit['clean'] else f'{len(changes)} changed files'}")

files = []
for entry in options.entries:
    fields = entry.split(',')
    if len(fields) != 4 or fields[3] not in ('1050', '1150', 'both'):
        sys.exit(f"manifest: entry {entry} is not name,source,target,grade with a grade of 1050, 1150 or both")
    name, source, target, grade = fields
    path = os.path.join(options.folder, name)
    if not os.path.isfile(path):
        sys.exit(f"manifest: {path} is missing")
    files.append({
        'file': name,
        'source': source,
        'target': 'committed file' if target == 'committed' else 'make ' + target.replace('@', ' '),
        'grade': {'1050': '1.05 GHz (952 ps)', '1150': '1.15 GHz (869 ps)', 'both': 'both grades'}[grade],
        'bytes': os.path.getsize(path),
        'sha256': sha256(path),
        'modified': datetime.datetime.fromtimestamp(os.path.getmtime(source), datetime.timezone.utc).isoformat(timespec='seconds'),
    })
    print(f"manifest: {name:32} {files[-1]['target']:18} {files[-1]['grade']:18} {files[-1]['sha256'][:16]}")

manifest = {
    'design': options.design,
    'written': datetime.datetime.now(datetime.timezone.utc).isoformat(timespec='seconds'),
    'commit': commit,
    'files': files,
}
with open(options.out, 'w') as handle:
    json.dump(manifest, handle, indent=2)
    handle.write('\n')
print(f"manifest: {len(files)} files in {options.out}")
