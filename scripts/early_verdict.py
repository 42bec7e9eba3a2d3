#!/usr/bin/env python3
"""Reads the log of an early sign-off run and passes it only when every check of the run passed or does
not apply, or when the one check that failed is the lock and the files it names are exactly the files of
the lock rows in the pending list.

An early run always includes the lock and takes no --only, so while the project's bench files differ from
their locked copies (the pending rows lock-*), the run's verdict is FAIL on the lock alone. This script
does not judge the checks again: it reads the run's own rows and verdict and compares the lock's failed
files with the pending list. Any line it cannot place fails it.
"""
import argparse
import re
import sys

HEADER = re.compile(r"^signoff \S+: (\S+) \(")
ROW = re.compile(r"^(PASS|FAIL|N/A|OPEN|ERROR|SKIP)\s+(\w+)\s+(.*)$")
DETAIL = re.compile(r"^\s{4,}\S")
NOTE = re.compile(r"^note: ")
FIGURES = re.compile(r"^figures: ")
VERDICT = re.compile(r"^SIGNOFF (\w+) (\S+)(?: \(([^)]*)\))?: (.*)$")
LOCK_FILES = re.compile(r"^\s+fail files: (\d+) of (\d+) locked files are missing or changed: (.+)$")
PENDING_LOCK = re.compile(r"^(lock-\S+)\s+.*?\bfails on (\S+?):")


def pending_lock_files(path):
    """The files that the pending list's lock rows name, by row key."""
    rows = {}
    for number, line in enumerate(open(path), 1):
        if not line.startswith("lock-"):
            continue
        found = PENDING_LOCK.match(line)
        if not found:
            raise ValueError(f"{path}:{number}: a lock row that names no file: {line.strip()}")
        rows[found.group(1)] = found.group(2)
    return rows


def read_log(path):
    level, rows, verdict, lock_files, unplaced = None, {}, None, None, []
    last = None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line.strip():
            continue
        if HEADER.match(line):
            level = HEADER.match(line).group(1)
        elif ROW.match(line):
            status, name, _ = ROW.match(line).groups()
            rows[name] = status
            last = name
        elif DETAIL.match(line):
            found = LOCK_FILES.match(line)
            if found and last == "lock":
                lock_files = [name.strip() for name in found.group(3).split(",")]
                if len(lock_files) != int(found.group(1)):
                    unplaced.append(f"{number}: {found.group(1)} files counted, {len(lock_files)} named")
        elif NOTE.match(line) or FIGURES.match(line):
            pass
        elif VERDICT.match(line):
            verdict = VERDICT.match(line).groups()
        else:
            unplaced.append(f"{number}: {line}")
    return level, rows, verdict, lock_files, unplaced


def verdict_lists(text):
    """The verdict's parts ('3 passed', 'failed: a, b', ...) as a dict of lists."""
    parts = {}
    for part in text.split("; "):
        if ": " in part:
            key, names = part.split(": ", 1)
            parts[key] = [name.strip() for name in names.split(",")]
        else:
            parts[part] = []
    return parts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--log", required=True, help="the early run's printed output")
    parser.add_argument("--status", type=int, required=True, help="the early run's exit status")
    parser.add_argument("--pending", required=True, help="the project's pending list")
    parser.add_argument("--level", required=True, help="the design the run is for")
    args = parser.parse_args()

    failures = []
    expected = pending_lock_files(args.pending)
    level, rows, verdict, lock_files, unplaced = read_log(args.log)
    failures += [f"line {line} not understood" for line in unplaced]
    if level != args.level:
        failures.append(f"the log is of {level}, not {args.level}")
    if not rows:
        failures.append("the log has no check rows")
    if verdict is None:
        failures.append("the log has no verdict line")
    else:
        word, name, _, text = verdict
        parts = verdict_lists(text)
        if name != args.level:
            failures.append(f"the verdict is for {name}, not {args.level}")
        failed = parts.get("failed", [])
        other = [check for check, status in rows.items() if status not in ("PASS", "N/A") and check != "lock"]
        if other:
            failures.append("checks besides the lock did not pass: "
                            + ", ".join(f"{check} {rows[check]}" for check in other))
        if set(failed) - {"lock"}:
            failures.append("the verdict fails " + ", ".join(sorted(set(failed) - {"lock"})))
        if rows.get("lock") == "FAIL":
            if args.status == 0:
                failures.append("the lock failed but the run exited 0")
            if lock_files is None:
                failures.append("the lock failed and its failed files were not found")
            elif sorted(lock_files) != sorted(expected.values()):
                failures.append(f"the lock fails on {', '.join(sorted(lock_files))}; "
                                f"the pending list names {', '.join(sorted(expected.values())) or 'none'}")
            if failed != ["lock"]:
                failures.append(f"the verdict's failed list is {failed}, not the lock alone")
        elif "lock" not in rows:
            failures.append("the log has no lock row")
        elif args.status != 0 or failed:
            failures.append(f"the run exited {args.status} with failed {failed} and the lock {rows['lock']}")
        passed = [check for check, status in rows.items() if status == "PASS"]
        counted = [key for key in parts if key.endswith(" passed")]
        if not counted or int(counted[0].split()[0]) != len(passed):
            failures.append(f"the verdict counts {counted}, the rows {len(passed)} passed")

    for failure in failures:
        print(f"FAIL early verdict: {failure}")
    if failures:
        return 1
    state = ("the lock fails on the pending files alone" if rows.get("lock") == "FAIL"
             else "no check failed, the lock " + rows["lock"])
    print(f"PASS early verdict {args.level}: {len(rows)} checks read, {state} "
          f"({', '.join(f'{key} {value}' for key, value in sorted(expected.items()))})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
