#!/usr/bin/env python3
"""Deliberate test bug: removes every change of rtl/ from the B1 patch, in place, so that
the patched copy keeps release 1.1's RTL under the B1 model and bench."""
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "eco/b1.patch"
text = open(path).read()
files = re.split(r"(?m)^(?=diff )", text)
kept = [part for part in files if not part.startswith("diff ") or " a/rtl/" not in part.splitlines()[0]]
dropped = len(files) - len(kept)
if dropped == 0 or len(kept) == len([part for part in files if not part.startswith("diff ")]):
    sys.exit(f"drop_rtl: expected changes of rtl/ and of other folders in {path}")
open(path, "w").write("".join(kept))
print(f"drop_rtl: {dropped} files of rtl/ taken out of {path}")
