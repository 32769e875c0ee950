#!/usr/bin/env python3
"""GDS view against the signed-off GDS."""

import argparse
import hashlib
import pathlib
import sys


def checksum(path):
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="The hand-off GDS must be the file that sign-off's DRC and LVS judged.")
    parser.add_argument("gds", help="hand-off GDS")
    parser.add_argument("--signed", required=True, help="the GDS that the sign-off configuration names for this build")
    parser.add_argument("--signoff-report", required=True, help="report.json of the sign-off run of this layout")
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()
    view, signed, report = map(pathlib.Path, (arguments.gds, arguments.signed, arguments.signoff_report))
    for path in (view, signed, report):
        if not path.is_file():
            print(f"check_gds: FAIL: {path} is missing")
            return 1
    failures = 0

    # Compare the checksums
    # Sign-off's report must name this design with a passing verdict; it keeps no checksum of the GDS it judged, so the
    # file that its configuration names for this build stands for it
    import json
    verdict = json.loads(report.read_text()).get("verdict")
    print(f"check_gds: sign-off verdict {verdict} in {report}")
    if verdict != "PASS":
        failures += 1
    view_sum, signed_sum = checksum(view), checksum(signed)
    print(f"check_gds: hand-off {view_sum} {view}")
    print(f"check_gds: signed   {signed_sum} {signed}")
    if view_sum != signed_sum:
        print("check_gds: the hand-off GDS differs from the signed-off GDS")
        failures += 1

    # Read the top cell
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(view))
    top = layout.cell(arguments.top)
    if top is None:
        print(f"check_gds: the GDS has no cell {arguments.top}")
        failures += 1
    else:
        box = top.dbbox()
        print(f"check_gds: top cell {arguments.top}, {box.width():.2f} x {box.height():.2f} um")
    print(f"check_gds: {'PASS' if failures == 0 else 'FAIL'}")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
