import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser(description="Size and SHA-256 of every hand-off file, with the commit")
    parser.add_argument("--dir", required=True, help="the hand-off folder")
    parser.add_argument("--expect", nargs="+", required=True, help="files that must be present")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = Path(args.dir)
    out = Path(args.out)
    missing = [name for name in args.expect if not (Path(name).is_file() and Path(name).stat().st_size > 0)]
    if missing:
        sys.exit(f"manifest: missing or empty: {', '.join(missing)}")

    try:
        commit = git("rev-parse", "HEAD")
        changes = subprocess.run(["git", "status", "--porcelain"], check=True, capture_output=True, text=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"manifest: git failed: {error}")
    # Records that a recording run renews under runs/ are not sources of the
    # views; they are named beside a clean state instead of making it dirty.
    changed = [line[3:] for line in changes.splitlines() if line.strip()]
    records = [name for name in changed if name.startswith("runs/")]
    state = "dirty" if len(records) < len(changed) else "clean"
    if records and state == "clean":
        state += ", records renewed: " + ", ".join(sorted(records))

    expected = {Path(name).resolve() for name in args.expect}
    others = [str(path) for path in folder.rglob("*") if path.is_file() and path.resolve() not in expected | {out.resolve()}]
    if others:
        sys.exit(f"manifest: files that the hand-off does not build: {', '.join(sorted(others))}")

    lines = [f"commit {commit} {state}", f"{'size':>12}  {'sha256':64}  file"]
    for path in sorted(folder.rglob("*")):
        if not path.is_file() or path.resolve() == out.resolve():
            continue
        digest = hashlib.sha256()
        with open(path, "rb") as data:
            for block in iter(lambda: data.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{path.stat().st_size:>12}  {digest.hexdigest()}  {path.relative_to(folder)}")
    out.write_text("\n".join(lines) + "\n")
    print(f"{out}: {len(lines) - 2} files, commit {commit[:12]} {state}")


if __name__ == "__main__":
    main()
