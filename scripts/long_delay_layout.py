#!/usr/bin/env python3
"""Copy release 1.0's layout scripts and constraints and apply the derivative's patches to the copy."""
import shutil
import subprocess
import sys
from pathlib import Path

target = Path(sys.argv[1])
patches = [Path(p).resolve() for p in sys.argv[2:] if p.endswith(".patch")]
scripts = [Path(p).resolve() for p in sys.argv[2:] if not p.endswith(".patch")]

if target.exists():
    shutil.rmtree(target)
target.mkdir(parents=True)
for folder in ("flow", "constraints"):
    shutil.copytree(folder, target / folder)

for patch in patches:
    result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-F0", "-i", str(patch)],
                            cwd=target, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"layout sources: {patch.name} does not apply\n{result.stdout}{result.stderr}")
    print(f"layout sources: {patch.name} applied")

# stages that release 1.0 lacks join the copy's flow folder
for script in scripts:
    shutil.copy(script, target / "flow" / script.name)
    print(f"layout sources: {script.name} added")
print(f"layout sources: {len(patches)} patches and {len(scripts)} scripts in {target}")
