#!/usr/bin/env python3
"""Content stamps of the long flow stages.

A new checkout gives every file a new date, so the flow's date rules would
run every stage again on a build folder that kept its results. A stage's
stamp holds a digest of everything it reads: the files of the checkout that
it uses, the databases of the stages before it, the settings given on the
command line and the versions of the tools. The stage is run again when the
digest changes or one of its outputs is missing, and kept otherwise.

  stage.py fresh NAME [options]   exit 0 if NAME's stamp matches, 1 if not
  stage.py done NAME [options]    write NAME's stamp after a run

Options:
  --inputs PATTERN ...   files read, as glob patterns from the checkout
                         (** for folders); a pattern that matches nothing
                         is an error
  --outputs FILE ...     files the stage writes; all must exist to be fresh
  --setting TEXT ...     settings that change the result (threads, stage)
"""

import argparse
import glob
import hashlib
import json
import os
import subprocess
import sys

STAMPS = "build/stamps"


def tool_versions():
    versions = []
    for command in (["openroad", "-version"], ["yosys", "-V"]):
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=120, check=True)
        except (OSError, subprocess.SubprocessError) as error:
            sys.exit(f"stage: cannot read the version of {command[0]}: {error}")
        versions.append(result.stdout.strip())
    return versions


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def contents(patterns):
    files = {}
    for pattern in patterns:
        matched = [path for path in glob.glob(pattern, recursive=True) if os.path.isfile(path)]
        if not matched:
            sys.exit(f"stage: no file matches {pattern}")
        for path in matched:
            files[os.path.normpath(path)] = file_digest(path)
    return dict(sorted(files.items()))


def stamp(arguments):
    record = {
        "files": contents(arguments.inputs),
        "settings": arguments.setting,
        "tools": tool_versions(),
    }
    text = json.dumps(record, sort_keys=True)
    record["key"] = hashlib.sha256(text.encode()).hexdigest()
    return record


def main():
    parser = argparse.ArgumentParser(description="content stamps of the flow stages")
    parser.add_argument("action", choices=["fresh", "done"])
    parser.add_argument("name")
    parser.add_argument("--inputs", nargs="+", default=[], required=True)
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--setting", nargs="*", default=[])
    arguments = parser.parse_args()

    path = os.path.join(STAMPS, arguments.name + ".json")
    record = stamp(arguments)
    if arguments.action == "done":
        missing = [output for output in arguments.outputs if not os.path.isfile(output)]
        if missing:
            sys.exit(f"stage: {arguments.name} ran but did not write {' '.join(missing)}")
        os.makedirs(STAMPS, exist_ok=True)
        with open(path, "w") as handle:
            json.dump(record, handle, indent=1, sort_keys=True)
        print(f"stage: {arguments.name} stamped {record['key'][:12]}")
        return 0

    if not os.path.isfile(path):
        print(f"stage: {arguments.name} has no stamp and runs")
        return 1
    with open(path) as handle:
        old = json.load(handle)
    missing = [output for output in arguments.outputs if not os.path.isfile(output)]
    if missing:
        print(f"stage: {arguments.name} runs, {len(missing)} outputs are missing ({missing[0]})")
        return 1
    if old.get("key") == record["key"]:
        print(f"stage: {arguments.name} is up to date ({record['key'][:12]})")
        return 0
    changed = sorted(name for name in set(old.get("files", {})) | set(record["files"])
                     if old.get("files", {}).get(name) != record["files"].get(name))
    reasons = []
    if changed:
        reasons.append(f"{len(changed)} files changed ({', '.join(changed[:4])}{', ...' if len(changed) > 4 else ''})")
    if old.get("settings") != record["settings"]:
        reasons.append(f"settings {old.get('settings')} became {record['settings']}")
    if old.get("tools") != record["tools"]:
        reasons.append("the tools' versions changed")
    print(f"stage: {arguments.name} runs: {'; '.join(reasons) or 'its stamp differs'}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
