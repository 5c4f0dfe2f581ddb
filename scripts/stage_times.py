#!/usr/bin/env python3
"""Wall time, peak memory and hold buffers of each flow stage, as an RST table."""
import argparse
import pathlib
import re
import sys

STAGES = ["synth", "floorplan", "pdn", "gpl", "place", "cts", "grt", "drt", "eco", "final"]


def read_time(path):
    text = path.read_text().strip().splitlines()
    match = re.fullmatch(r"([0-9.]+) s ([0-9]+) kB", text[-1] if text else "")
    if not match:
        raise ValueError(f"{path}: line not understood: {text[-1] if text else '(empty)'}")
    failed = any("exited with non-zero status" in line or "terminated by signal" in line
                 for line in text[:-1])
    return float(match.group(1)), int(match.group(2)), failed


def hold_buffers(path):
    if not path.exists():
        return None
    return sum(int(count) for count in
               re.findall(r"RSZ-0032\] Inserted (\d+) hold buffers", path.read_text(errors="replace")))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("levels", nargs="*", default=["csi_lane", "csi_engine"])
    args = parser.parse_args()

    rows = []
    for level in args.levels:
        folder = pathlib.Path(args.build) / level
        total = 0.0
        for stage in STAGES:
            time_file = folder / f"{stage}.time"
            if not time_file.exists():
                rows.append([level, stage, "not run", "", ""])
                continue
            if not time_file.read_text().strip():
                rows.append([level, stage, "unfinished", "", ""])
                continue
            seconds, kilobytes, failed = read_time(time_file)
            total += seconds
            buffers = hold_buffers(folder / f"{stage}.log")
            rows.append([level, stage, f"{seconds:,.0f}" + (" (failed)" if failed else ""),
                         f"{kilobytes / 1048576:.1f}", "" if not buffers else f"{buffers:,}"])
        rows.append([level, "total", f"{total:,.0f}", "", ""])

    header = ["Level", "Stage", "Wall s", "Peak GB", "Hold buffers"]
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(header[i].ljust(widths[i]) for i in range(len(header))).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(row[i]).ljust(widths[i]) for i in range(len(header))).rstrip())
    print(rule)


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"stage_times: {error}", file=sys.stderr)
        sys.exit(1)
