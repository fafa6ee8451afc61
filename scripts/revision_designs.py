#!/usr/bin/env python3
"""Writes the design files of the ECO revisions, designs/LEVEL_revision_X.json,
from the base's designs/LEVEL.json: the RTL, bench, cases, specification and
model come from the revision's patched copy of the sources in
build/revision_X/src (eco/apply.sh), and every bench run reads its cases from
there (+cases=). The flow's settings stay the base's.

Usage, from the project's root: python3 scripts/revision_designs.py [--check]
With --check it writes nothing and fails if a committed file differs.
"""
import json
import sys

REVISIONS = {
    "revision_b": ["vca_stripe", "natron_vca"],
    "revision_c": ["vca_stripe", "natron_vca"],
}


def revised(design, revision):
    src = f"build/{revision}/src/"
    out = json.loads(json.dumps(design))
    out["files"] = [src + name for name in design["files"]]
    out["inc"] = [src + name for name in design["inc"]]
    bench = out["bench"]
    bench["files"] = [src + name for name in design["bench"]["files"]]
    bench["inc"] = [src + name for name in design["bench"]["inc"]]
    bench["data"] = [src + name for name in design["bench"]["data"]]
    cases = f"+cases={src}tests/cases/"
    bench["plusargs"] = [f"{args} {cases}" for args in design["bench"]["plusargs"]]
    out["spec"] = src + design["spec"]
    out["model"] = src + design["model"]
    return out


def main():
    check = sys.argv[1:] == ["--check"]
    if sys.argv[1:] and not check:
        sys.exit(__doc__)
    stale = []
    for revision, levels in REVISIONS.items():
        for level in levels:
            with open(f"designs/{level}.json") as handle:
                design = json.load(handle)
            text = json.dumps(revised(design, revision), indent=2) + "\n"
            path = f"designs/{level}_{revision}.json"
            try:
                with open(path) as handle:
                    current = handle.read()
            except FileNotFoundError:
                current = None
            if current != text:
                stale.append(path)
                if not check:
                    with open(path, "w") as handle:
                        handle.write(text)
    if check and stale:
        sys.exit("revision design files differ from their generator: " + ", ".join(stale))
    for path in stale:
        print(f"wrote {path}")


if __name__ == "__main__":
    main()
