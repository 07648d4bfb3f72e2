import argparse
import os
import re
import sys

SIBLING = re.compile(r"\[file join \[file dirname (?:\[file normalize )?\[info script\]\]\]? ([\w.]+)\]")
KIT_FILE = re.compile(r"^\s*source \$(?:::)?env\(KIT\)/(\S+)\s*$")
HOOKS = re.compile(r"^\s*source \$(?:::)?env\(PNR_HOOKS\)\s*$")
GRADE = re.compile(r"^\s*source \[file join \[file dirname \[info script\]\] grade_\$(?:::)?env\(GRADE\)\.tcl\]\s*$")
SOURCE = re.compile(r"^\s*source\s")


def sourced(script, kit, hooks, grade, problems):
    """The files that script reads as Tcl, itself included."""
    found = {script}
    pending = [script]
    while pending:
        current = pending.pop()
        folder = os.path.dirname(current)
        with open(current) as handle:
            lines = handle.read().splitlines()
        for number, line in enumerate(lines, 1):
            if line.lstrip().startswith("#"):
                continue
            code = line
            names = []
            if GRADE.match(code):
                names.append(grade)
            elif KIT_FILE.match(code):
                names.append(os.path.join(kit, KIT_FILE.match(code).group(1)))
            elif HOOKS.match(code):
                if hooks:
                    names.append(hooks)
            else:
                names.extend(os.path.join(folder, name) for name in SIBLING.findall(code))
                if SOURCE.match(code) and not names:
                    problems.append(f"{current}:{number}: a source line this check cannot read: {line.strip()}")
            for name in names:
                name = os.path.normpath(name)
                if name not in found:
                    if not os.path.isfile(name):
                        problems.append(f"{current}:{number}: {name} does not exist")
                        continue
                    found.add(name)
                    if name.endswith(".tcl"):
                        pending.append(name)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True)
    parser.add_argument("--hooks", default="")
    parser.add_argument("--grade", required=True, help="the grade's settings, which every key holds")
    parser.add_argument("stages", nargs="+", help="NAME=SCRIPT KEYFILE ...")
    arguments = parser.parse_args()

    problems = []
    for stage in arguments.stages:
        name, _, files = stage.partition("=")
        files = files.split()
        if not name or len(files) < 1:
            problems.append(f"stage argument '{stage}' is not NAME=SCRIPT KEYFILE ...")
            continue
        script = os.path.normpath(files[0])
        key = {os.path.normpath(path) for path in files[1:]} | {os.path.normpath(arguments.grade)}
        needed = sourced(script, arguments.kit, arguments.hooks, arguments.grade, problems)
        missing = sorted(path for path in needed if path not in key)
        for path in missing:
            problems.append(f"stage {name}: {script} sources {path}, which its key leaves out")
        print(f"stage {name}: {len(needed)} sourced files, {len(missing)} missing from the key")

    if problems:
        print(f"FAIL: {len(problems)} problems")
        for text in problems:
            print(f"  {text}")
        return 1
    print("PASS: every sourced file is in its stage's key")
    return 0


if __name__ == "__main__":
    sys.exit(main())
