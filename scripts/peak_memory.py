#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import time


def children_of():
    children = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stat:
                fields = stat.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        children.setdefault(int(fields[1]), []).append(int(entry))
    return children


def resident_kb(pid):
    try:
        with open(f"/proc/{pid}/status") as status:
            for line in status:
                if line.startswith("VmRSS:"):
                    return int(line.split()[1])
    except OSError:
        pass
    return 0


def tree_kb(root):
    children = children_of()
    total = 0
    stack = [root]
    while stack:
        pid = stack.pop()
        total += resident_kb(pid)
        stack.extend(children.get(pid, []))
    return total


def machine_used_kb():
    values = {}
    with open("/proc/meminfo") as meminfo:
        for line in meminfo:
            name, value = line.split(":", 1)
            values[name] = int(value.split()[0])
    return values["MemTotal"] - values["MemAvailable"]


def main():
    parser = argparse.ArgumentParser(description="Runs a command and records the peak resident memory of its process tree.")
    parser.add_argument("--out", required=True, help="file for the peak and the run time")
    parser.add_argument("--interval", type=float, default=2.0)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    if args.command[:1] == ["--"]:
        args.command = args.command[1:]
    if not args.command:
        parser.error("no command given")

    start = time.time()
    process = subprocess.Popen(args.command)
    peak = 0
    used = 0
    while process.poll() is None:
        peak = max(peak, tree_kb(process.pid))
        used = max(used, machine_used_kb())
        time.sleep(args.interval)
    seconds = time.time() - start

    # the resident sum counts shared pages once per process, so it can read above what the
    # machine had in use
    line = (f"peak {peak / 1024 / 1024:.1f} GiB resident over the process tree, "
            f"peak {used / 1024 / 1024:.1f} GiB in use on the machine, {seconds / 60:.1f} min, exit {process.returncode}: {' '.join(args.command)}")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "a") as out:
        out.write(line + "\n")
    print(line)
    sys.exit(process.returncode)


if __name__ == "__main__":
    main()
