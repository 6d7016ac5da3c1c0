# ============================================================================
# new_markers.py : markers of a check that release 1.0.1 does not have
# ============================================================================
"""new_markers.py START_REPORT PASS_REPORT OUT_REPORT

Both reports are the router checker's (check_pass.tcl). A marker of the
pass whose type, layer and box equal one of release 1.0.1's own is left
out, since the ECO did not make it; the rest are written to OUT_REPORT in
the same format. An entry that is not read stops the script."""

import re
import sys

ENTRY = re.compile(r"violation type: (.+)\n\s*srcs:(.*)\n\s*bbox = (\(.*\) - \(.*\)) on Layer (\S+)")


def entries(path):
    with open(path) as report:
        text = report.read()
    found = []
    for chunk in text.split("violation type: ")[1:]:
        match = ENTRY.match("violation type: " + chunk.rstrip("\n") + "\n")
        if match is None:
            sys.exit(f"new_markers.py: unread entry in {path}: {chunk[:80]!r}")
        found.append((match.group(1).strip(), match.group(4), match.group(3), "violation type: " + chunk))
    return found


start = {(kind, layer, box) for kind, layer, box, _ in entries(sys.argv[1])}
kept = [text for kind, layer, box, text in entries(sys.argv[2]) if (kind, layer, box) not in start]
with open(sys.argv[3], "w") as out:
    out.write("".join(kept))
print(f"ECO: {len(kept)} markers of the check that release 1.0.1 does not have")
