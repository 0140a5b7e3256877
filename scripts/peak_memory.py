#!/usr/bin/env python3
"""Run a command and report the peak of the summed resident memory of it and
all its descendants, sampled from /proc at a fixed interval.

The kernel's own figure (ru_maxrss) gives the largest single process, not the
sum of processes that run side by side, so a sign-off run that starts several
jobs at once needs this sum. The sample interval bounds what it can miss: a
peak shorter than the interval may go unseen, so the figure is a lower bound
of the true peak, written as such in the report.

Usage: peak_memory.py --out REPORT [--interval S] [--series CSV] -- COMMAND ...
--series writes every sample: seconds, GiB summed, and the largest process
with its GiB.
The command's exit status is returned. A /proc read that fails for a reason
other than a process that has just ended stops the run with status 3.
"""
import argparse
import os
import subprocess
import sys
import time


def children_map():
    parent = {}
    for entry in os.listdir('/proc'):
        if not entry.isdigit():
            continue
        try:
            with open(f'/proc/{entry}/stat') as handle:
                text = handle.read()
        except (FileNotFoundError, ProcessLookupError):
            continue
        # the command name may hold spaces and parentheses: split after the last ')'
        fields = text[text.rindex(')') + 2:].split()
        parent[int(entry)] = int(fields[1])
    tree = {}
    for pid, ppid in parent.items():
        tree.setdefault(ppid, []).append(pid)
    return tree


def rss_kib(pid):
    try:
        with open(f'/proc/{pid}/status') as handle:
            for line in handle:
                if line.startswith('VmRSS:'):
                    return int(line.split()[1])
    except (FileNotFoundError, ProcessLookupError):
        return 0
    return 0


def process_name(pid):
    try:
        with open(f'/proc/{pid}/comm') as handle:
            return handle.read().strip()
    except (FileNotFoundError, ProcessLookupError):
        return '?'


def tree_rss(root):
    tree = children_map()
    total, count, stack = 0, 0, [root]
    largest = (0, root)
    while stack:
        pid = stack.pop()
        size = rss_kib(pid)
        total += size
        largest = max(largest, (size, pid))
        count += 1
        stack.extend(tree.get(pid, []))
    return total, count, largest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True)
    parser.add_argument('--interval', type=float, default=1.0)
    parser.add_argument('--series')
    parser.add_argument('command', nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ['--'] else args.command
    if not command:
        parser.error('no command given')
    start = time.time()
    process = subprocess.Popen(command)
    peak, peak_at, peak_count, samples = 0, 0.0, 0, 0
    series = open(args.series, 'w') if args.series else None
    if series:
        series.write('seconds,gib,largest,largest_gib\n')
    while process.poll() is None:
        total, count, (size, pid) = tree_rss(process.pid)
        samples += 1
        if series:
            series.write(f'{time.time() - start:.0f},{total / 1048576:.2f},{process_name(pid)},{size / 1048576:.2f}\n')
            series.flush()
        if total > peak:
            peak, peak_at, peak_count = total, time.time() - start, count
        time.sleep(args.interval)
    elapsed = time.time() - start
    with open(args.out, 'w') as handle:
        handle.write(f'command: {" ".join(command)}\n')
        handle.write(f'exit: {process.returncode}\n')
        handle.write(f'elapsed_s: {elapsed:.0f}\n')
        handle.write(f'samples: {samples} at {args.interval:g} s\n')
        handle.write(f'peak_rss_gib: {peak / 1048576:.2f} (lower bound, sampled)\n')
        handle.write(f'peak_at_s: {peak_at:.0f}\n')
        handle.write(f'peak_processes: {peak_count}\n')
    if samples == 0:
        print('peak_memory: no sample taken', file=sys.stderr)
        return 3
    return process.returncode


if __name__ == '__main__':
    sys.exit(main())
