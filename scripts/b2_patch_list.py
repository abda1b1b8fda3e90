#!/usr/bin/env python3
"""The B2 patch as Tcl lists for the router's shell: the B1 lines, and each gate's island
hint and the nets that may stand for an input."""
import argparse
import json
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from b1_patch_list import word  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patch", help="patch description (JSON)")
    args = parser.parse_args()

    lines = subprocess.run([sys.executable, str(Path(__file__).resolve().parent / "b1_patch_list.py"), args.patch],
                           capture_output=True, text=True)
    if lines.returncode:
        sys.stderr.write(lines.stderr)
        return lines.returncode
    extra = []
    try:
        patch = json.loads(Path(args.patch).read_text())
        for gate in patch["gates"]:
            if gate.get("near"):
                extra.append(f"near {word(gate['name'])} {word(gate['near'])}")
            for pin, nets in sorted(gate.get("alternatives", {}).items()):
                if gate["pins"].get(pin) not in nets:
                    raise ValueError(f"gate {gate['name']}: pin {pin}'s net is not among its alternatives")
                extra.append(f"alternative {word(gate['name'])} {word(pin)} {{{' '.join(word(net) for net in nets)}}}")
    except (OSError, ValueError, KeyError, TypeError, json.JSONDecodeError) as error:
        print(f"FAIL: {args.patch}: {error}", file=sys.stderr)
        return 1
    sys.stdout.write(lines.stdout)
    if extra:
        print("\n".join(extra))
    return 0


if __name__ == "__main__":
    sys.exit(main())
