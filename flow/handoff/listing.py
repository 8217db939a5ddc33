import argparse
import hashlib
import os
import subprocess
import time

parser = argparse.ArgumentParser(description="listing of a level's hand-off files")
parser.add_argument("--design", required=True)
parser.add_argument("--folder", required=True)
parser.add_argument("--run", default="")
parser.add_argument("--source", action="append", default=[], help="file of the final stage the views come from")
args = parser.parse_args()


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def stamp(path):
    return time.strftime("%Y-%m-%d %H:%M:%S", time.localtime(os.path.getmtime(path)))


lines = [
    f"hand-off views of {args.design}",
    f"commit {git('describe', '--always', '--dirty')} ({git('rev-parse', 'HEAD')})",
    f"run {args.run or 'not named (HANDOFF_TILE_RUN, HANDOFF_TOP_RUN, HANDOFF_CULL_RUN)'}",
    f"written {time.strftime('%Y-%m-%d %H:%M:%S')}",
    "",
    "final stage",
]
for path in args.source:
    lines.append(f"  {path:40} {os.path.getsize(path):>12} {stamp(path)} {digest(path)}")
lines += ["", "files"]
listing = os.path.join(args.folder, "files.txt")
for name in sorted(os.listdir(args.folder)):
    path = os.path.join(args.folder, name)
    if os.path.isfile(path) and path != listing:
        lines.append(f"  {name:40} {os.path.getsize(path):>12} {digest(path)}")
open(listing, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
