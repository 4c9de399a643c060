#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py : files, digests and origins of the hand-off
# ============================================================================

import argparse
import hashlib
import subprocess
import sys
import time
from pathlib import Path


class InputError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def git(*words, binary=False):
    result = subprocess.run(['git', *words], capture_output=True, text=not binary)
    if result.returncode != 0:
        raise InputError(f'git {" ".join(words)} failed')
    return result.stdout


# ----------------------------------------------------------------------------
# Origins
# ----------------------------------------------------------------------------

class Repository:
    def __init__(self):
        self.head = git('rev-parse', '--short=12', 'HEAD').strip()
        self.tracked = set(git('ls-files').splitlines())
        self.blobs = {}

    def committed(self, path, digest):
        if path not in self.tracked:
            return False
        if path not in self.blobs:
            self.blobs[path] = hashlib.sha256(git('show', f'HEAD:{path}', binary=True)).hexdigest()
        return self.blobs[path] == digest

    # Project files recorded in a stage's digest, and in the digests it
    # names, that differ from the commit
    def changed_inputs(self, digest_file, seen=None):
        seen = set() if seen is None else seen
        changed = []
        if digest_file in seen:
            return changed
        seen.add(digest_file)
        for line in Path(digest_file).read_text().splitlines():
            words = line.split()
            if len(words) != 2:
                continue
            recorded, path = words
            if path.startswith('build/'):
                if path.endswith('inputs.sha256') and Path(path).is_file():
                    if sha256(path) != recorded:
                        changed.append(f'{path} (rerun since)')
                    changed += self.changed_inputs(path, seen)
                continue
            if not self.committed(path, recorded):
                changed.append(path)
        return changed


def stage_run(source):
    folder = Path(source).parent
    logs = sorted(folder.glob('*.log'), key=lambda log: log.stat().st_mtime)
    when = time.strftime('%Y-%m-%d %H:%M', time.localtime(logs[-1].stat().st_mtime)) if logs else 'no log'
    digest = folder / 'inputs.sha256'
    inputs = sha256(digest)[:12] if digest.is_file() else 'none'
    return f'{folder.parent.name}/{folder.name} {when}, inputs {inputs}', digest


def origin(repository, source, made_here):
    if made_here:
        commit = repository.head
        if source and not source.startswith('build/') and not repository.committed(source, sha256(source)):
            commit += '+changes'
        return commit, made_here
    if source.startswith('build/'):
        run, digest = stage_run(source)
        if not digest.is_file():
            return f'{repository.head}?', f'{run} (no digest, sources not traced)'
        changed = repository.changed_inputs(str(digest))
        if changed:
            listed = ' '.join(changed[:3]) + (' ...' if len(changed) > 3 else '')
            return f'{repository.head}+changes', f'{run}, changed: {listed}'
        return repository.head, run
    if repository.committed(source, sha256(source)):
        return repository.head, 'repository'
    return f'{repository.head}+changes', 'repository working copy'


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Manifest of the hand-off: every file with its size, digest and origin.')
    parser.add_argument('--handoff', required=True, help='hand-off folder')
    parser.add_argument('--origins', required=True, help='lines of a delivered path and its source in the project')
    parser.add_argument('--run', required=True, help='name of this hand-off run, for the files that it made')
    parser.add_argument('--external', action='append', default=[], help='file sourced by the delivery but not in it')
    parser.add_argument('--note', action='append', default=[], help='line for the manifest head')
    arguments = parser.parse_args()

    handoff = Path(arguments.handoff)
    manifest = handoff / 'manifest.tsv'
    try:
        repository = Repository()
        sources = {}
        for line in Path(arguments.origins).read_text().splitlines():
            words = line.split()
            if len(words) == 2:
                sources[words[0]] = words[1]
        rows = []
        for path in sorted(handoff.rglob('*')):
            if not path.is_file() or path == manifest:
                continue
            name = str(path.relative_to(handoff))
            source = sources.get(name)
            if source is None or source == '-':
                commit, run = origin(repository, None, arguments.run)
            elif source.startswith('handoff:'):
                commit, run = origin(repository, source[len('handoff:'):] or None, arguments.run)
            else:
                commit, run = origin(repository, source, None)
            rows.append((name, path.stat().st_size, sha256(path), commit, run))
        externals = [(path, sha256(path)) for path in arguments.external]
    except (OSError, InputError) as error:
        print(f'handoff-manifest: FAIL ({error})')
        return 1
    if not rows:
        print(f'handoff-manifest: FAIL (no file in {handoff})')
        return 1

    with open(manifest, 'w') as stream:
        stream.write(f'# hand-off {arguments.run}, commit {repository.head}\n')
        for note in arguments.note:
            stream.write(f'# {note}\n')
        for path, digest in externals:
            stream.write(f'# sourced, not delivered: {path} sha256 {digest}\n')
        stream.write('file\tbytes\tsha256\tcommit\trun\n')
        for row in rows:
            stream.write('\t'.join(str(field) for field in row) + '\n')
    changed = sum(1 for row in rows if '+changes' in row[3] or row[3].endswith('?'))
    print(f'{manifest}: {len(rows)} files, {changed} not traced to commit {repository.head} alone')
    return 0


if __name__ == '__main__':
    sys.exit(main())
