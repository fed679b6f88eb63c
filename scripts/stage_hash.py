#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys
import time

BLOCK = 1 << 22

# A stage's stamp lists the sha256 of its inputs, the make variables and the
# tool versions. Its date is only the channel to make: it is newer than the
# stage's output exactly when the inputs differ from those that the output
# was made from, or the output differs from what the stage wrote.


def sha256_file(path):
    digest = hashlib.sha256()
    if path.endswith('.spef'):
        # the writer dates its header, which says nothing of the parasitics
        with open(path, 'rb') as stream:
            for line in stream:
                if not line.startswith(b'*DATE'):
                    digest.update(line)
        return digest.hexdigest()
    with open(path, 'rb') as stream:
        while True:
            chunk = stream.read(BLOCK)
            if not chunk:
                break
            digest.update(chunk)
    return digest.hexdigest()


class Files:
    """sha256 of files, with a cache beside each built file keyed by size and date"""

    def __init__(self, build, keep=True):
        self.build = os.path.normpath(build)
        self.keep = keep

    def built(self, path):
        normal = os.path.normpath(path)
        return normal == self.build or normal.startswith(self.build + os.sep)

    def name(self, path):
        # built files are named by their place in the build folder, so that a
        # build folder reached by another path keeps its records
        normal = os.path.normpath(path)
        if self.built(normal):
            return '<build>' + normal[len(self.build):]
        return normal

    def path(self, name):
        if name.startswith('<build>'):
            return self.build + name[len('<build>'):]
        return name

    def digest(self, path):
        if not self.built(path):
            return sha256_file(path)
        status = os.stat(path)
        key = f'{status.st_size} {status.st_mtime_ns}'
        cache = os.path.join(os.path.dirname(path), '.sha256', os.path.basename(path))
        try:
            with open(cache) as stream:
                text = stream.read().split()
            if len(text) == 3 and ' '.join(text[:2]) == key:
                return text[2]
        except OSError:
            pass
        value = sha256_file(path)
        if not self.keep:
            return value
        os.makedirs(os.path.dirname(cache), exist_ok=True)
        temporary = f'{cache}.{os.getpid()}'
        with open(temporary, 'w') as stream:
            stream.write(f'{key} {value}\n')
        os.replace(temporary, cache)
        return value


# Run records and the README, which no configuration names and signoff does
# not read; of runs/, the record check reads runs/signoff.csv alone.
def is_record(name):
    return name != 'runs/signoff.csv' and (name == 'README.md' or name.startswith('runs/'))


def tracked_files():
    # every file of the checkout that git knows or would add, but the records
    result = subprocess.run(['git', 'ls-files', '-z', '--cached', '--others', '--exclude-standard'],
                            capture_output=True, check=True)
    names = sorted({name for name in result.stdout.decode().split('\0') if name and not is_record(name)})
    return [name for name in names if os.path.isfile(name) and not os.path.islink(name)]


def manifest(args, files):
    lines = [f'after {files.name(stamp)}' for stamp in args.after]
    inputs = list(args.inputs)
    if args.tracked:
        inputs += tracked_files()
    for path in inputs:
        if not os.path.isfile(path):
            raise FileNotFoundError(path)
        lines.append(f'file {files.digest(path)} {files.name(path)}')
    for variable in args.var:
        lines.append(f'var {variable}')
    for command in args.tool:
        result = subprocess.run(command, shell=True, capture_output=True, text=True)
        if result.returncode != 0:
            raise RuntimeError(f'{command} exited with {result.returncode}')
        version = hashlib.sha256(result.stdout.encode()).hexdigest()
        lines.append(f'tool {version} {command}')
    return lines


def read_lines(path):
    try:
        with open(path) as stream:
            return stream.read().splitlines()
    except OSError:
        return None


def write_lines(path, lines):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    temporary = f'{path}.{os.getpid()}'
    with open(temporary, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')
    os.replace(temporary, path)


def inputs_of(record):
    return [line for line in record if line.split(' ', 1)[0] in ('after', 'file', 'var', 'tool')]


def outputs_of(record):
    return [line for line in record if line.startswith('output ')]


def output_lines(outputs, files):
    return [f'output {files.digest(path)} {files.name(path)}' for path in outputs]


def changes(before, after):
    # names of the inputs that differ between two records
    def keyed(lines):
        table = {}
        for line in lines:
            kind, rest = line.split(' ', 1)
            if kind == 'var':
                table[f'var {rest.split("=", 1)[0]}'] = rest
            elif kind == 'after':
                table[f'after {rest}'] = rest
            else:
                digest, name = rest.split(' ', 1)
                table[f'{kind} {name}'] = digest
        return table
    old = keyed(before)
    new = keyed(after)
    names = [name.split(' ', 1)[1] for name in sorted(set(old) | set(new)) if old.get(name) != new.get(name)]
    if len(names) > 6:
        names = names[:6] + [f'and {len(names) - 6} more']
    return ', '.join(names)


def dry_run():
    flags = os.environ.get('MAKEFLAGS', '').split(' ', 1)[0]
    return not flags.startswith('-') and 'n' in flags


def pending(stamp, files):
    # a stage will be redone when its stamp differs from its record, or when
    # a stage before it will be
    record = read_lines(stamp + '.done')
    current = read_lines(stamp)
    if record is None or current is None or inputs_of(record) != current:
        return True
    before = [line[len('after '):] for line in current if line.startswith('after ')]
    return any(pending(files.path(name), files) for name in before)


def check(args, files):
    label = f'{args.level} {args.stage}'
    if dry_run():
        waiting = [os.path.basename(stamp) for stamp in args.after if pending(stamp, files)]
        if waiting:
            print(f'stage {label}: decided after {", ".join(waiting)} is redone', file=sys.stderr)
            return 0
    try:
        lines = manifest(args, files)
    except FileNotFoundError as error:
        # under make -n an input that an earlier recipe would make is missing
        if dry_run():
            print(f'stage {label}: decided after {files.name(str(error))} is made', file=sys.stderr)
            return 0
        raise
    record = read_lines(args.stamp + '.done')
    current = read_lines(args.stamp)
    output = args.output[0]

    reason = None
    if record is None:
        reason = 'no record of an earlier run'
    elif inputs_of(record) != lines:
        reason = 'changed ' + changes(inputs_of(record), lines)
    else:
        for path in args.output:
            if not os.path.isfile(path):
                reason = f'{files.name(path)} is missing'
                break
        else:
            if outputs_of(record) != output_lines(args.output, files):
                reason = 'outputs differ from those the stage wrote'

    if reason is None:
        # inputs and outputs as recorded: the stamp must not be newer than the output
        print(f'stage {label}: unchanged', file=sys.stderr)
        if dry_run() and current is None:
            return 0
        status = os.stat(output)
        if current != lines:
            write_lines(args.stamp, lines)
        if os.stat(args.stamp).st_mtime_ns > status.st_mtime_ns:
            os.utime(args.stamp, ns=(status.st_atime_ns, status.st_mtime_ns))
        return 0

    print(f'stage {label}: {reason}', file=sys.stderr)
    if dry_run() and current is None:
        return 0
    newer = current != lines or not os.path.exists(output) \
        or os.stat(args.stamp).st_mtime_ns <= os.stat(output).st_mtime_ns
    if newer:
        write_lines(args.stamp, lines)
        if os.path.exists(output):
            floor = os.stat(output).st_mtime_ns + 1_000_000_000
            if os.stat(args.stamp).st_mtime_ns < floor:
                os.utime(args.stamp, ns=(floor, floor))
    return 0


def done(args, files):
    # the record takes the stamp as it was when the stage started
    start = read_lines(args.stamp + '.start')
    current = read_lines(args.stamp)
    if not start or current is None:
        raise FileNotFoundError(args.stamp + '.start')
    for path in args.output:
        if not os.path.isfile(path):
            raise FileNotFoundError(path)
    lines = start[1:]
    record = lines + output_lines(args.output, files)
    record.append(f'elapsed {time.time() - float(start[0]):.0f} s')
    record.append(f'finished {time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime())} UTC')
    write_lines(args.stamp + '.done', record)

    # a stamp rewritten while the stage ran stays newer than the output
    output = os.stat(args.output[0])
    if current == lines:
        if os.stat(args.stamp).st_mtime_ns > output.st_mtime_ns:
            os.utime(args.stamp, ns=(output.st_atime_ns, output.st_mtime_ns))
    else:
        floor = output.st_mtime_ns + 1_000_000_000
        os.utime(args.stamp, ns=(floor, floor))
    return 0


def adopt(args, files):
    # Records the outputs as made from the current inputs. Nothing checks
    # that they were: the caller asserts it.
    for path in args.output:
        if not os.path.isfile(path):
            print(f'stage {args.level} {args.stage}: cannot adopt, {files.name(path)} is missing', file=sys.stderr)
            return 1
    lines = manifest(args, files)
    record = lines + output_lines(args.output, files) + ['adopted without a run']
    write_lines(args.stamp + '.done', record)
    write_lines(args.stamp, lines)
    output = os.stat(args.output[0])
    os.utime(args.stamp, ns=(output.st_atime_ns, output.st_mtime_ns))
    print(f'stage {args.level} {args.stage}: adopted {files.name(args.output[0])}')
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('action', choices=['check', 'done', 'adopt'])
    parser.add_argument('--stamp', required=True)
    parser.add_argument('--build', required=True)
    parser.add_argument('--level', default='')
    parser.add_argument('--stage', default='')
    parser.add_argument('--output', action='append', required=True)
    parser.add_argument('--after', action='append', default=[])
    parser.add_argument('--var', action='append', default=[])
    parser.add_argument('--tool', action='append', default=[])
    parser.add_argument('--tracked', action='store_true')
    parser.add_argument('inputs', nargs='*')
    args = parser.parse_intermixed_args()
    # make -n creates no file: a stamp is rewritten only where one exists
    files = Files(args.build, keep=not dry_run())
    try:
        return {'check': check, 'done': done, 'adopt': adopt}[args.action](args, files)
    except (OSError, RuntimeError, subprocess.CalledProcessError) as error:
        print(f'STAGE HASH FAIL {args.level} {args.stage}: {error}', file=sys.stderr)
        return 1


if __name__ == '__main__':
    sys.exit(main())
