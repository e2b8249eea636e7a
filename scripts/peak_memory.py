#!/usr/bin/env python3
"""Run a command and measure the peak memory of its process tree.

Usage: scripts/peak_memory.py REPORT -- COMMAND [ARG ...]

Every INTERVAL seconds (default 2, environment PEAK_MEMORY_INTERVAL) the
script walks /proc for the command and all its descendants and sums their
proportional set size (Pss, from smaps_rollup: shared pages divided among
the processes that map them) and their resident set size (Rss, which counts
a shared page once per process). It also reads the machine's used memory
(MemTotal - MemAvailable), which includes every other process. At the end it
writes REPORT with the peak of each, the time of each peak, the wall time
and the command's exit status, and exits with the command's status.

A sample taken between two polls is missed: a peak shorter than the interval
can be under-read. The machine's figure is an upper bound for the tree when
nothing else runs.
"""
import os
import subprocess
import sys
import time

GIB = 1024.0 ** 3


def children_map():
    kids = {}
    for name in os.listdir("/proc"):
        if not name.isdigit():
            continue
        try:
            with open(f"/proc/{name}/stat") as f:
                text = f.read()
        except OSError:
            continue
        # the command name is in parentheses and may hold spaces
        ppid = int(text[text.rindex(")") + 2:].split()[1])
        kids.setdefault(ppid, []).append(int(name))
    return kids


def tree(root):
    kids = children_map()
    out, todo = [], [root]
    while todo:
        pid = todo.pop()
        out.append(pid)
        todo.extend(kids.get(pid, []))
    return out


def smaps(pid):
    pss = rss = 0
    try:
        with open(f"/proc/{pid}/smaps_rollup") as f:
            for line in f:
                if line.startswith("Pss:"):
                    pss = int(line.split()[1]) * 1024
                elif line.startswith("Rss:"):
                    rss = int(line.split()[1]) * 1024
    except OSError:
        pass
    return pss, rss


def machine_used():
    info = {}
    with open("/proc/meminfo") as f:
        for line in f:
            key, value = line.split(":", 1)
            info[key] = int(value.split()[0]) * 1024
    return info["MemTotal"] - info["MemAvailable"]


def main():
    if len(sys.argv) < 4 or sys.argv[2] != "--":
        sys.exit("usage: peak_memory.py REPORT -- COMMAND [ARG ...]")
    report, command = sys.argv[1], sys.argv[3:]
    interval = float(os.environ.get("PEAK_MEMORY_INTERVAL", "2"))
    start = time.time()
    proc = subprocess.Popen(command)
    peak = {"pss": (0, 0.0), "rss": (0, 0.0), "machine": (0, 0.0)}
    samples = 0
    while proc.poll() is None:
        pss = rss = 0
        for pid in tree(proc.pid):
            p, r = smaps(pid)
            pss += p
            rss += r
        now = time.time() - start
        for key, value in (("pss", pss), ("rss", rss), ("machine", machine_used())):
            if value > peak[key][0]:
                peak[key] = (value, now)
        samples += 1
        time.sleep(interval)
    wall = time.time() - start
    status = proc.returncode
    with open(report, "w") as f:
        f.write("# written by scripts/peak_memory.py\n")
        f.write(f"command: {' '.join(command)}\n")
        f.write(f"exit_status: {status}\n")
        f.write(f"wall_s: {wall:.0f}\n")
        f.write(f"samples: {samples} (every {interval:g} s)\n")
        for key, label in (("pss", "tree_pss_peak_gib"), ("rss", "tree_rss_peak_gib"),
                           ("machine", "machine_used_peak_gib")):
            value, when = peak[key]
            f.write(f"{label}: {value / GIB:.2f} (at {when:.0f} s)\n")
    sys.exit(status if status >= 0 else 128 - status)


if __name__ == "__main__":
    main()
