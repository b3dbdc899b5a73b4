#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# manifest.py  sizes, checksums and origin of the hand-off set
# ------------------------------------------------------------------------------

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

def sha256(path: Path) -> str:
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments) -> str:
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def stamp_against_commit(stamp: Path, commit: str):
    """Inputs of the layout's last stage, compared with the files of the commit."""
    same, differ = 0, []
    for line in stamp.read_text().splitlines():
        digest, _, name = line.partition("  ")
        if not name or " = " in line or name.startswith("build/"):
            continue
        try:
            committed = subprocess.run(["git", "show", f"{commit}:{name}"], capture_output=True, check=True).stdout
        except subprocess.CalledProcessError:
            differ.append(name)
            continue
        if hashlib.sha256(committed).hexdigest() == digest:
            same += 1
        else:
            differ.append(name)
    return same, differ


def main() -> int:
    parser = argparse.ArgumentParser(description="Write the manifest of a hand-off set.")
    parser.add_argument("--dir", type=Path, required=True, help="folder of the set")
    parser.add_argument("--run", required=True, help="layout run that the set comes from")
    parser.add_argument("--layout", type=Path, required=True, help="final layout folder")
    parser.add_argument("--layout-commit", default="HEAD", help="commit that the layout was built from")
    parser.add_argument("--threads", required=True)
    parser.add_argument("--script", action="append", default=[], help="scripts that wrote the set")
    parser.add_argument("--file", action="append", required=True, help="NAME=GENERATOR, in the order listed")
    parser.add_argument("--committed", action="append", default=[], help="names kept in the repository")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    if not args.run.strip():
        print("manifest: no layout run given (HANDOFF_RUN_ID)")
        return 1
    stamp = args.layout / "inputs.stamp"
    for path in (stamp, args.layout / "rseq.def"):
        if not path.is_file():
            print(f"manifest: missing {path}")
            return 1

    # ==========================================================================
    # Origin
    # ==========================================================================

    try:
        layout_commit = git("rev-parse", args.layout_commit).strip()
        commit = git("rev-parse", "HEAD").strip()
        changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no", "--",
                                            *args.script).splitlines()] if args.script else []
        same, differ = stamp_against_commit(stamp, layout_commit)
    except RuntimeError as error:
        print(f"manifest: {error}")
        return 1

    # The last stage's inputs must be those of the commit named for the layout.
    if differ or not same:
        print(f"manifest: {stamp} does not match commit {layout_commit[:12]}: "
              f"{' '.join(differ) or 'no committed input listed'}")
        return 1

    # ==========================================================================
    # Files
    # ==========================================================================

    rows = []
    for entry in args.file:
        name, _, generator = entry.partition("=")
        path = args.dir / name
        if not path.is_file() or not generator:
            print(f"manifest: missing {path}" if generator else f"manifest: no generator for {name}")
            return 1
        rows.append((name, path.stat().st_size, sha256(path), "yes" if name in args.committed else "no",
                     generator))

    width = max(len(row[0]) for row in rows) + 2
    lines = [
        "# rseq hand-off set, manifest written by flow/manifest.py",
        "",
        f"layout run   {args.run}",
        f"layout       {args.layout}, built at commit {layout_commit} "
        f"(the last stage's {same} committed inputs match)",
        f"layout DEF   sha256 {sha256(args.layout / 'rseq.def')}",
        f"written at   commit {commit}" + (f", with local changes to {' '.join(changed)}" if changed else ""),
        f"threads      {args.threads}",
        "",
        f"{'file':<{width}}{'bytes':>11}  {'sha256':<64}  {'committed':<9}  made by",
    ]
    for name, size, digest, committed, generator in rows:
        lines.append(f"{name:<{width}}{size:>11}  {digest}  {committed:<9}  {generator}")
    args.out.write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(rows)} files in {args.out}, layout run {args.run}, commit {commit[:12]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
