#!/usr/bin/env python3
"""TopMetal2 space beside a wide line (the kit's TM2.bR) on a streamed layout, by scripts/top_metal2_space.drc.

Passes only if KLayout ran the script to its end, the layout has TopMetal2 in the named cell, the report parses, and
no place breaks the rule. A missing tool or file, a missing or unparsed line, a crash or a time-out fails.

usage: check_top_metal2.py GDS TOP WORK
"""
import pathlib
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

MINUTES = 30
SCRIPT = pathlib.Path(__file__).with_name("top_metal2_space.drc")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def figure(text, label, log):
    found = re.findall(rf"^{re.escape(label)}: (\d+)$", text, re.M)
    if len(found) != 1:
        fail(f"the script printed no single '{label}' line; see {log}")
    return int(found[0])


def main():
    if len(sys.argv) != 4:
        fail("usage: check_top_metal2.py GDS TOP WORK")
    gds, top, work = pathlib.Path(sys.argv[1]).resolve(), sys.argv[2], pathlib.Path(sys.argv[3]).resolve()
    for path in (gds, SCRIPT):
        if not path.is_file():
            fail(f"{path} is missing")
    work.mkdir(parents=True, exist_ok=True)
    report, log = work / "top_metal2.lyrdb", work / "top_metal2.log"
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(SCRIPT), "-rd", f"input={gds}", "-rd", f"top={top}", "-rd", f"report={report}"]
    print(" ".join(command))
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=MINUTES * 60)
    except FileNotFoundError:
        fail("klayout is not on PATH")
    except subprocess.TimeoutExpired:
        fail(f"the script did not end within {MINUTES} minutes")
    log.write_text(run.stdout)
    if run.returncode != 0:
        fail(f"klayout ended with status {run.returncode}; see {log}")
    polygons = figure(run.stdout, "TopMetal2 polygons", log)
    places = figure(run.stdout, "TM2.bR places", log)
    if polygons == 0:
        fail(f"{top} in {gds} has no TopMetal2")
    try:
        items = ET.parse(report).getroot().find("items")
    except (OSError, ET.ParseError) as problem:
        fail(f"the report {report} can't be read: {problem}")
    if items is None:
        fail(f"the report {report} has no items section")
    if len(items) != places:
        fail(f"the report has {len(items)} markers and the log {places}")
    for line in re.findall(r"^TM2\.bR place: .*$", run.stdout, re.M):
        print(line)
    print(f"TopMetal2 polygons: {polygons}, wide parts: {figure(run.stdout, 'TopMetal2 wide parts', log)}")
    if places:
        fail(f"TM2.bR at {places} places in {top}")
    print(f"PASS: TM2.bR at no place in {top} ({gds})")


if __name__ == "__main__":
    main()
