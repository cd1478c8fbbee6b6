#!/usr/bin/env python3
"""Wall time of each flow step and sign-off check of a run, for run records.

    stage_times.py --start ISO_TIME WORK_FOLDER... [--signoff report.json...]

A flow step is a log file under WORK_FOLDER/logs. Its end is the log's last
write; its wall time runs from the previous step's end (or --start for the
first), since steps run one after another. Where the log carries the flow's
own 'Elapsed time' line, that figure is printed beside it. A sign-off run
gives each check's seconds from its report. Prints an RST table; a missing
folder, an empty log folder or an unreadable report is an error.
"""
import argparse
import datetime as dt
import json
import re
import sys
from pathlib import Path

ELAPSED = re.compile(r"Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)\[h:\]min:sec")


def elapsed_minutes(log):
    text = log.read_text(errors="replace")
    found = ELAPSED.findall(text)
    if not found:
        return None
    hours, minutes, seconds = found[-1]
    return int(hours or 0) * 60 + int(minutes) + float(seconds) / 60


def flow_steps(folders):
    steps = []
    for folder in folders:
        logs = Path(folder) / "logs"
        if not logs.is_dir():
            sys.exit(f"stage_times: no log folder {logs}")
        found = [p for p in logs.rglob("*.log") if p.is_file()]
        if not found:
            sys.exit(f"stage_times: no logs under {logs}")
        for log in found:
            steps.append((log.stat().st_mtime, Path(folder).name, log.stem, log))
    return sorted(steps)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--start", required=True, help="start of the run, ISO 8601 with zone")
    parser.add_argument("--signoff", nargs="*", default=[])
    args = parser.parse_args()
    start = dt.datetime.fromisoformat(args.start.replace("Z", "+00:00")).timestamp()

    rows = []
    previous = start
    for mtime, level, step, log in flow_steps(args.folders):
        if mtime < start:
            sys.exit(f"stage_times: {log} was written before the run's start")
        flow = elapsed_minutes(log)
        end = dt.datetime.fromtimestamp(mtime, dt.timezone.utc).strftime("%H:%M")
        rows.append((level, step, end, f"{(mtime - previous) / 60:.1f}",
                     "" if flow is None else f"{flow:.1f}"))
        previous = mtime
    for path in args.signoff:
        try:
            report = json.loads(Path(path).read_text())
            checks = report["checks"]
        except (OSError, ValueError, KeyError) as error:
            sys.exit(f"stage_times: {path}: {error}")
        for name, check in checks.items():
            if "seconds" not in check:
                sys.exit(f"stage_times: {path}: check {name} has no seconds")
            rows.append((f"sign-off {report.get('name', '?')}", name, "",
                         f"{check['seconds'] / 60:.1f}", ""))

    head = ("Level", "Step", "End (UTC)", "Wall (min)", "Flow's own (min)")
    widths = [max(len(r[i]) for r in rows + [head]) for i in range(len(head))]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(head, widths)))
    print(rule)
    for row in rows:
        print("  ".join(c.ljust(w) for c, w in zip(row, widths)))
    print(rule)


if __name__ == "__main__":
    main()
