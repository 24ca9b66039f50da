#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py  Manifest of one level's hand-off views
# ============================================================================

import hashlib
import os
import subprocess
import sys

level_dir, build_dir = sys.argv[1], sys.argv[2]

KINDS = [
    (".gds", "GDS, streamed by the final stage"),
    (".lef", "LEF abstract of the final database"),
    ("_ss.lib", "Liberty timing view at SS, written alone in its session"),
    ("_tt.lib", "Liberty timing view at TT, written alone in its session"),
    ("_ff.lib", "Liberty timing view at FF, written alone in its session"),
    (".v", "Verilog netlist of the final database"),
    ("_ss.spef", "SPEF for SS (the kit has one extraction rule set)"),
    ("_tt.spef", "SPEF for TT (the kit has one extraction rule set)"),
    ("_ff.spef", "SPEF for FF (the kit has one extraction rule set)"),
    ("_func.sdc", "SDC of the functional mode, references resolved"),
    ("_shift.sdc", "SDC of the scan shift mode, references resolved"),
    ("_mbist.sdc", "SDC of the memory test mode, references resolved"),
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout.strip()


design = os.path.basename(os.path.normpath(level_dir))
commit = git("rev-parse", "--short=7", "HEAD")
changed = git("status", "--porcelain", "--untracked-files=no")
source = os.path.join(build_dir, "6_final.odb")

rows = []
missing = []
for suffix, what in KINDS:
    name = design + suffix
    path = os.path.join(level_dir, name)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        missing.append(name)
        continue
    rows.append((name, os.path.getsize(path), sha256(path)[:16], what))

with open(os.path.join(level_dir, "MANIFEST.txt"), "w") as manifest:
    manifest.write(f"{design} hand-off views\n")
    manifest.write(f"source   {source}\n")
    manifest.write(f"commit   {commit}{' with uncommitted changes' if changed else ''}\n\n")
    manifest.write(f"{'file':<24} {'bytes':>12}  {'sha256':<16}  content\n")
    for name, size, digest, what in rows:
        manifest.write(f"{name:<24} {size:>12}  {digest:<16}  {what}\n")

print(open(os.path.join(level_dir, "MANIFEST.txt")).read(), end="")
if missing:
    print("FAIL missing: " + " ".join(missing))
    sys.exit(1)
