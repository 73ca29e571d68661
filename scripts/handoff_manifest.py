#!/usr/bin/env python3
# =============================================================================
# handoff_manifest.py
# Manifest of the hand-off folder against its file list
# =============================================================================

import argparse
import datetime
import hashlib
import os
import subprocess
import sys
import tomllib

# Hand-off names of the views that a sign-off configuration gives a macro
MACRO_VIEWS = {
    ("lef",):            "{name}.lef",
    ("gds",):            "{name}.gds",
    ("lib", "slow"):     "{name}_slow.lib",
    ("lib", "typical"):  "{name}_typ.lib",
    ("lib", "fast"):     "{name}_fast.lib",
}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def expected_files(path):
    files = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                files.append(line)
    if not files:
        raise SystemExit(f"handoff_manifest: {path} lists no file")
    return files


def present_files(folder):
    found = set()
    for root, _, names in os.walk(folder):
        for name in names:
            found.add(os.path.relpath(os.path.join(root, name), folder))
    return found


def git_state():
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True)
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True)
    changed = [line for line in status.stdout.splitlines() if line.strip()]
    return commit.stdout.strip(), changed


# The top's sign-off reads the lane's views from the paths in its
# configuration, which count from the checkout with build/ standing for the
# build folder.
def signoff_views(config, macro, build):
    with open(config, "rb") as handle:
        settings = tomllib.load(handle)
    entries = [entry for entry in settings.get("macro", []) if entry.get("name") == macro]
    if len(entries) != 1:
        raise SystemExit(f"handoff_manifest: {config} has {len(entries)} [[macro]] entries named {macro}, not 1")
    views = {}
    base = os.path.dirname(os.path.abspath(config))
    for keys, pattern in MACRO_VIEWS.items():
        value = entries[0]
        for key in keys:
            value = value.get(key) if isinstance(value, dict) else None
        if not isinstance(value, str):
            raise SystemExit(f"handoff_manifest: {config} gives {macro} no {'.'.join(keys)}")
        if value.startswith("build/"):
            value = os.path.join(build, value[len("build/"):])
        views[os.path.join(macro, pattern.format(name=macro))] = value
    return views


def main():
    parser = argparse.ArgumentParser(description="Writes the manifest of a hand-off folder.")
    parser.add_argument("folder")
    parser.add_argument("--expect", required=True, help="file list, one path a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--signoff", help="sign-off configuration whose macro views the folder repeats")
    parser.add_argument("--macro", default="search_lane")
    parser.add_argument("--build", default="build", help="build folder that build/ stands for")
    args = parser.parse_args()

    expected = expected_files(args.expect)
    present = present_files(args.folder)
    manifest_name = os.path.relpath(os.path.abspath(args.out), os.path.abspath(args.folder))
    present.discard(manifest_name)

    problems = []
    for path in expected:
        full = os.path.join(args.folder, path)
        if not os.path.isfile(full):
            problems.append(f"missing {path}")
        elif os.path.getsize(full) == 0:
            problems.append(f"empty {path}")
    for path in sorted(present - set(expected)):
        problems.append(f"not listed {path}")

    rows = {}
    for path in expected:
        full = os.path.join(args.folder, path)
        if os.path.isfile(full):
            rows[path] = (os.path.getsize(full), sha256(full))

    same = {}
    if args.signoff:
        for path, source in signoff_views(args.signoff, args.macro, args.build).items():
            if path not in rows:
                problems.append(f"{path} is not in the folder, but sign-off reads {source}")
            elif not os.path.isfile(source):
                problems.append(f"sign-off reads {source}, which is missing")
            elif sha256(source) != rows[path][1]:
                problems.append(f"{path} differs from {source}, which sign-off reads")
            else:
                same[path] = source

    for problem in problems:
        print(f"handoff_manifest: FAIL {problem}")
    if problems:
        print(f"handoff_manifest: {len(problems)} failed, no manifest written")
        return 1

    commit, changed = git_state()
    tree = "clean" if not changed else f"dirty, {len(changed)} changed or untracked paths"
    built = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    width = max(len(f"{size:,}") for size, _ in rows.values())
    with open(args.out, "w") as handle:
        handle.write("# Picabo-ACQ hand-off manifest\n")
        handle.write(f"# Generated by scripts/handoff_manifest.py at {built}\n")
        handle.write(f"# commit {commit} ({tree})\n")
        for line in changed:
            handle.write(f"#   {line}\n")
        if same:
            handle.write(f"# Files that the top's sign-off reads ({args.signoff}), checksums equal:\n")
            for path, source in same.items():
                handle.write(f"#   {path} = {source}\n")
        handle.write("#\n")
        handle.write(f"# {'sha256':<64}  {'bytes':>{width}}  path\n")
        for path in expected:
            size, digest = rows[path]
            handle.write(f"{digest}  {size:>{width},}  {path}\n")
    print(f"handoff_manifest: {len(rows)} files, commit {commit[:12]} ({tree}), {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
