#!/usr/bin/env python3
# Stage runner keyed on content hashes
import argparse
import fcntl
import hashlib
import os
import subprocess
import sys
import time


def digest(args):
    sha = hashlib.sha256()
    sha.update(" ".join(args.command).encode())
    for name in sorted(args.env):
        sha.update(f"{name}={os.environ.get(name, '')}\n".encode())
    for path in args.inputs:
        sha.update(path.encode())
        if not os.path.isfile(path):
            sys.exit(f"stage {args.name}: missing input {path}")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                sha.update(block)
    for path in args.after:
        if not os.path.isfile(path):
            sys.exit(f"stage {args.name}: earlier stage has not run ({path} missing)")
        sha.update(open(path, "rb").read())
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--after", nargs="*", default=[], help="stamps of earlier stages")
    parser.add_argument("--env", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    if args.command and args.command[0] == "--":
        args.command = args.command[1:]

    # Hold the level while the stage runs, so that a second make waits and then finds it done
    os.makedirs(os.path.join(args.dir, "stamps"), exist_ok=True)
    lock = open(os.path.join(args.dir, "stamps", "lock"), "w")
    fcntl.flock(lock, fcntl.LOCK_EX)

    # Skip the stage when its inputs' content is unchanged
    stamp = os.path.join(args.dir, "stamps", args.name + ".sha")
    key = digest(args)
    outputs = [os.path.join(args.dir, out) for out in args.outputs]
    if os.path.isfile(stamp) and open(stamp).read().strip() == key and all(map(os.path.isfile, outputs)):
        print(f"stage {args.name}: up to date")
        return 0

    # Run the stage with its log
    os.makedirs(os.path.join(args.dir, "stamps"), exist_ok=True)
    os.makedirs(os.path.join(args.dir, "logs"), exist_ok=True)
    if os.path.isfile(stamp):
        os.remove(stamp)
    log = os.path.join(args.dir, "logs", args.name + ".log")
    print(f"stage {args.name}: running, log in {log}", flush=True)
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(args.command, stdout=handle, stderr=subprocess.STDOUT)
    elapsed = time.time() - start
    with open(os.path.join(args.dir, "logs", args.name + ".time"), "w") as handle:
        handle.write(f"{elapsed:.0f}\n")
    if result.returncode != 0:
        subprocess.run(["tail", "-30", log])
        print(f"stage {args.name}: failed after {elapsed:.0f} s (exit {result.returncode})")
        return 1
    missing = [out for out in outputs if not os.path.isfile(out)]
    if missing:
        print(f"stage {args.name}: did not write {' '.join(missing)}")
        return 1
    with open(stamp, "w") as handle:
        handle.write(key + "\n")
    print(f"stage {args.name}: done in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
