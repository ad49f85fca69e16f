#!/usr/bin/env python3
"""Copy the RTL, bench and model into a folder, apply the ECO's patches there and write its design file."""
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "tb", "model", "design.json"]


def fail(message):
    print(f"eco source: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the patched copy")
    parser.add_argument("--design", required=True, help="design file of the patched copy")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for name in COPIED:
        source = Path(name)
        if source.is_dir():
            shutil.copytree(source, out / name, ignore=shutil.ignore_patterns("__pycache__"))
        else:
            shutil.copy2(source, out / name)

    # A patch that no longer applies cleanly stops the build.
    for patch in args.patches:
        text = Path(patch).read_bytes()
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(out)],
                                input=text, capture_output=True)
        sys.stdout.write(result.stdout.decode())
        if result.returncode != 0 or b"offset" in result.stdout or b"fuzz" in result.stdout:
            fail(f"{patch} does not apply cleanly")

    # Paths of the copy from the project's root
    design = json.loads((out / "design.json").read_text())
    prefix = out.as_posix().rstrip("/") + "/"
    design["files"] = [prefix + name for name in design["files"]]
    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
    design["bench"]["inc"] = [prefix + name for name in design["bench"]["inc"]]
    design["model"] = prefix + design["model"]
    Path(args.design).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco source: {len(args.patches)} patches applied in {out}")


if __name__ == "__main__":
    main()
