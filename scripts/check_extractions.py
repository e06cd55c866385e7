#!/usr/bin/env python3
"""Every extraction that a flow stage or script asks of sign-off names its layout.

signoff/bcr.toml reads the layout of the variant that its [vars] name, and that default
follows the last stage of the flow. A stage that extracts an earlier layout without
-D variant=NAME reads a later stage's database instead, which a build folder that has
run every stage hides and an empty one does not have. This check reads make files and
shell scripts, joins their continued lines, and fails on any call of
`signoff run signoff/bcr.toml ... --only parasitics` without -D variant.
"""

import re
import sys

CALL = re.compile(r"signoff\s+run\s+signoff/bcr\.toml\b(?P<arguments>[^;&|}\n]*)")
ONLY = re.compile(r"--only[\s=](?P<checks>\S+)")
VARIANT = re.compile(r"-D\s*variant=(?P<variant>\S+)")


def logical_lines(path):
    """Yield (first line number, text) with backslash continuations joined."""
    with open(path) as stream:
        pending = ""
        start = None
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if start is None:
                start = number
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            yield start, pending + line
            pending = ""
            start = None
        if pending:
            yield start, pending


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: scripts/check_extractions.py FILE...")
    found = 0
    failed = 0
    for path in sys.argv[1:]:
        for number, text in logical_lines(path):
            if text.lstrip().startswith("#"):
                continue
            for call in CALL.finditer(text):
                arguments = call.group("arguments")
                only = ONLY.search(arguments)
                if not only or "parasitics" not in only.group("checks").split(","):
                    continue
                found += 1
                variant = VARIANT.search(arguments)
                out = re.search(r"--out\s+(\S+)", arguments)
                where = f"{path}:{number}" + (f" ({out.group(1)})" if out else "")
                if variant:
                    print(f"check_extractions: {where}: variant {variant.group('variant')}")
                else:
                    failed += 1
                    print(f"check_extractions: FAIL: {where}: extraction without -D variant, "
                          "so it reads the default variant's layout")
    if found == 0:
        print("check_extractions: FAIL: no extraction of signoff/bcr.toml found in " + " ".join(sys.argv[1:]))
        sys.exit(1)
    if failed:
        print(f"check_extractions: FAIL: {failed} of {found} extractions name no variant")
        sys.exit(1)
    print(f"check_extractions: PASS: {found} extractions, each naming its variant")


if __name__ == "__main__":
    main()
