#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import subprocess
import sys
import tempfile

DECLARATION = re.compile(r"^\s*(?:module|interface|package|program)\s+(?:automatic\s+|static\s+)?(\w+)", re.M)
MACRO = re.compile(r"^\s*`define\s+(\w+)", re.M)


def fail(message):
    sys.exit(f"release_rtl: {message}")


def git(repository, *words):
    try:
        result = subprocess.run(["git", "-C", str(repository), *words], capture_output=True, text=True)
    except OSError as error:
        fail(f"cannot run git: {error}")
    if result.returncode != 0:
        fail(f"git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout


PATCHED_FILE = re.compile(r"^\+\+\+ (\S+)", re.M)


def apply_patch(patch, sources, release):
    """Applies a unified diff (paths with one leading folder, as git writes them) to the
    taken release files and returns the patched texts. Every file of the diff must be one of
    the release files, and every hunk must apply without fuzz."""
    try:
        text = patch.read_text()
    except OSError as error:
        fail(f"cannot read the patch {patch}: {error}")
    touched = []
    for name in PATCHED_FILE.findall(text):
        path = name.split("/", 1)[1] if "/" in name else name
        if path not in sources:
            fail(f"{patch} changes {path}, which is not a file of {release}")
        touched.append(path)
    if not touched:
        fail(f"{patch} changes no file")
    with tempfile.TemporaryDirectory(prefix="release_rtl_") as folder:
        root = pathlib.Path(folder)
        for path, source in sources.items():
            (root / path).parent.mkdir(parents=True, exist_ok=True)
            (root / path).write_text(source)
        words = ["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                 "--reject-file=-", "-d", str(root), "-i", str(patch.resolve())]
        for check in (["--dry-run"], []):
            try:
                result = subprocess.run(words[:1] + check + words[1:], capture_output=True, text=True)
            except OSError as error:
                fail(f"cannot run patch: {error}")
            if result.returncode != 0:
                fail(f"{patch} does not apply to {release}:\n{result.stdout}{result.stderr}".rstrip())
        patched = dict(sources)
        for path in touched:
            patched[path] = (root / path).read_text()
            if patched[path] == sources[path]:
                fail(f"{patch} left {path} unchanged")
    return patched, touched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--commit", required=True, help="release commit")
    parser.add_argument("--out", required=True, type=pathlib.Path, help="folder for the renamed files")
    parser.add_argument("--prefix", default="rel11_", help="prefix of every module name")
    parser.add_argument("--repository", default=".", type=pathlib.Path)
    parser.add_argument("--patch", type=pathlib.Path,
                        help="unified diff applied to the taken files before the renaming")
    args = parser.parse_args()

    if not re.fullmatch(r"[A-Za-z]\w*", args.prefix):
        fail(f"prefix '{args.prefix}' is no identifier")
    commit = git(args.repository, "rev-parse", "--verify", f"{args.commit}^{{commit}}").strip()

    # FILE LIST OF THE RELEASE
    try:
        design = json.loads(git(args.repository, "show", f"{commit}:design.json"))
        paths = design["files"]
        top = design["top"]
    except (ValueError, KeyError, TypeError) as error:
        fail(f"design.json of {args.commit} is unreadable: {error}")
    if not paths:
        fail(f"design.json of {args.commit} lists no files")
    sources = {path: git(args.repository, "show", f"{commit}:{path}") for path in paths}
    touched = []
    if args.patch is not None:
        sources, touched = apply_patch(args.patch, sources, args.commit)

    # NAMES TO RENAME
    # Macros are not renamed, so a release file that defines one could clash with the
    # current RTL and is refused.
    names = set()
    for path, text in sources.items():
        names.update(DECLARATION.findall(text))
        macros = MACRO.findall(text)
        if macros:
            fail(f"{path} of {args.commit} defines macros ({', '.join(macros)}), which are not renamed")
    if top not in names:
        fail(f"top module {top} is not declared in the files of {args.commit}")
    pattern = re.compile(r"\b(%s)\b" % "|".join(sorted(map(re.escape, names), key=len, reverse=True)))

    # RENAMED COPIES
    args.out.mkdir(parents=True, exist_ok=True)
    for stale in args.out.glob("*.sv"):
        stale.unlink()
    written = []
    for path, text in sources.items():
        renamed = pattern.sub(lambda match: args.prefix + match.group(1), text)
        left = [name for name in DECLARATION.findall(renamed) if not name.startswith(args.prefix)]
        if left:
            fail(f"{path}: {', '.join(left)} kept their names")
        target = args.out / pathlib.Path(path).name
        if target in written:
            fail(f"two release files are named {target.name}")
        target.write_text(renamed)
        written.append(target)
    (args.out / "files.f").write_text("".join(f"{target.resolve()}\n" for target in written))
    (args.out / "top.txt").write_text(f"{args.prefix}{top}\n")
    (args.out / "patch.txt").write_text(
        f"{args.patch} on {', '.join(touched)}\n" if touched else "none\n")
    patched = f", {args.patch} applied to {', '.join(touched)}" if touched else ""
    print(f"release_rtl: {len(written)} files of {args.commit} ({commit[:12]}){patched}, "
          f"{len(names)} modules renamed with prefix {args.prefix}, top {args.prefix}{top}")


if __name__ == "__main__":
    main()
