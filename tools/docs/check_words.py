#!/usr/bin/env python3
"""Refuse words in tracked files that the repository must not carry."""
import re
import subprocess
import sys

# Patterns that name outside folders or the way work was handed out
PATTERNS = [
    (r"\.\./shared|/work/shared|shared/reference", "outside folder"),
    (r"requirements\.md|architecture\.md|design-review\.md", "outside file name"),
    (r"\bissue\s*#?\d+|\bissues?\s+(list|tracker)", "issue reference"),
    (r"\bmilestone", "milestone"),
    (r"\bsubagents?\b|\bhelper (agent|engineer)s?\b|\blead engineer\b|\bthe brief\b", "work hand-out"),
]

SKIP = ("tools/docs/check_words.py",)


def tracked_files():
    output = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout
    return [path for path in output.splitlines() if not path.startswith(SKIP)]


def main():
    paths = sys.argv[1:] or tracked_files()
    if not paths:
        print("0 passed, 1 failed")
        return 1
    failed = 0
    for path in paths:
        try:
            with open(path, encoding="utf-8", errors="replace") as handle:
                text = handle.read()
        except OSError as error:
            print(f"  FAIL {path}: {error}")
            failed += 1
            continue
        for number, line in enumerate(text.splitlines(), 1):
            for pattern, label in PATTERNS:
                if re.search(pattern, line, re.IGNORECASE):
                    print(f"  FAIL {path}:{number}: {label}: {line.strip()[:100]}")
                    failed += 1
    print(f"words: {len(paths)} files read")
    print(f"{len(paths) - min(failed, len(paths))} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
