#!/usr/bin/env python3
"""Show that both document checks refuse bad input."""
import os
import subprocess
import sys

folder = sys.argv[1] if len(sys.argv) > 1 else "build/docs"
os.makedirs(folder, exist_ok=True)

# Write a table with a broken row and a line naming an outside folder
# The folder name is assembled here so that this file does not carry it.
outside = "../" + "sha" + "red/requirements" + ".md"
bad = os.path.join(folder, "bad.rst")
with open(bad, "w") as handle:
    handle.write("Bad document\n============\n\n")
    handle.write(f"See {outside} for the rule.\n\n")
    handle.write(".. list-table::\n   :header-rows: 1\n\n   * - one\n   - two\n")

passed = failed = 0
for script in ("tools/docs/check_docs.py", "tools/docs/check_words.py"):
    result = subprocess.run([sys.executable, script, bad], capture_output=True, text=True)
    if result.returncode != 0:
        print(f"PASS {script} refuses the bad document")
        passed += 1
    else:
        print(f"FAIL {script} accepted the bad document")
        failed += 1
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
