import argparse
import hashlib
import json
import pathlib
import subprocess

MANIFEST = "manifest.json"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout.strip()


parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True)
parser.add_argument("--source", required=True, type=pathlib.Path)
parser.add_argument("folder", type=pathlib.Path)
args = parser.parse_args()

files = sorted(path for path in args.folder.iterdir() if path.is_file() and path.name != MANIFEST)

# Untracked files count as changes too, since a script that is not committed can still feed the flow.
manifest = {
    "generated_by": "make handoff, flow/scripts/manifest.py",
    "design": "latdec",
    "run": args.run,
    "commit": git("rev-parse", "HEAD"),
    "clean": git("status", "--porcelain") == "",
    "source": {"name": args.source.name, "bytes": args.source.stat().st_size, "sha256": sha256(args.source)},
    "files": [{"name": path.name, "bytes": path.stat().st_size, "sha256": sha256(path)} for path in files],
}

with open(args.folder / MANIFEST, "w") as stream:
    json.dump(manifest, stream, indent=2)
    stream.write("\n")
