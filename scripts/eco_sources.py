#!/usr/bin/env python3
"""Copy the sources of release 1.0 and apply the ECO patches to the copy."""
import json
import shutil
import subprocess
import sys
from pathlib import Path

target = Path(sys.argv[1])
patches = [Path(p).resolve() for p in sys.argv[2:]]

if target.exists():
    shutil.rmtree(target)
target.mkdir(parents=True)
for folder in ("rtl", "tb", "doc"):
    shutil.copytree(folder, target / folder)
shutil.copy("design.json", target / "design.json")

for patch in patches:
    result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-F0", "-i", str(patch)],
                            cwd=target, capture_output=True, text=True)
    if result.returncode != 0:
        # without its design description the half-patched copy is rebuilt by the next make
        (target / "design.json").unlink()
        sys.exit(f"eco sources: {patch.name} does not apply\n{result.stdout}{result.stderr}")
    print(f"eco sources: {patch.name} applied")

# the copy's design description names the copy's files, from the project's root
design = json.loads((target / "design.json").read_text())
prefix = target.as_posix() + "/"
design["files"] = [prefix + name for name in design["files"]]
design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
design["spec"] = prefix + design["spec"]
design["model"] = prefix + design["model"]
(target / "design.json").write_text(json.dumps(design, indent=1) + "\n")
print(f"eco sources: {len(patches)} patches in {target}")
