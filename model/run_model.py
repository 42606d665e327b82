#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run_model.py
# Run the reference model on one case directory
# -----------------------------------------------------------------------------

import argparse
import sys

from block import Config, run_block
from casefiles import INFO_WORDS, compare_expected, expected_files, read_carriers, read_hex, read_samples, write_expected


def main():
    parser = argparse.ArgumentParser(description="Bight-SYNC reference model")
    parser.add_argument("case_dir")
    parser.add_argument("--write", action="store_true", help="rewrite the expected files")
    parser.add_argument("--threshold", type=int, help="detection threshold (default from info.hex)")
    parser.add_argument("--no-spill", action="store_true")
    parser.add_argument("--no-combine", action="store_true")
    parser.add_argument("--lanes", type=int, default=32)
    arguments = parser.parse_args()

    samples = read_samples(arguments.case_dir)
    carriers = read_carriers(arguments.case_dir)
    info = read_hex(f"{arguments.case_dir}/info.hex")
    burst_start = info[2] if len(info) == INFO_WORDS else 0
    threshold = info[12] if len(info) == INFO_WORDS else 200
    spill_enable = bool(info[13] & 4) if len(info) == INFO_WORDS else True
    if arguments.threshold is not None:
        threshold = arguments.threshold
    config = Config(threshold=threshold, spill_enable=spill_enable and not arguments.no_spill,
                    combine_enable=not arguments.no_combine)
    result = run_block(samples, carriers, config)
    files = expected_files(result, len(samples), len(carriers), burst_start, threshold, config.spill_enable)

    # Summary
    for branch, name in enumerate("AB"):
        for event in result.events[branch]:
            kind = "first" if event.first else ("hit" if event.hit else "miss")
            print(f"branch {name} {event.mode.name} event at {event.sample} ({kind}) header start {event.header_start}"
                  f" timing {event.timing}")
    print(f"cfo {result.cfo}")
    for frame in result.frames:
        work_a, work_b = frame.work
        print(f"frame at sample {frame.start_sample} {frame.mode.name} main taps {work_a.main_tap} {work_b.main_tap}"
              f" sidelobe picks {len(work_a.picks)} {len(work_b.picks)}"
              f" spill tap blocks {work_a.spill_tap_blocks} {work_b.spill_tap_blocks}"
              f" estimate rounds {frame.mode.estimate_rounds(arguments.lanes)}"
              f" estimate cycles {frame.mode.estimate_cycles(arguments.lanes)}")
    print(f"fft_out {len(result.fft_out)} values, eq {len(result.eq)} values, drain {files['info.hex'][0][11]} cycles")

    if arguments.write:
        write_expected(arguments.case_dir, files)
        return 0
    differences = compare_expected(arguments.case_dir, files)
    for line in differences:
        print(f"MISMATCH {line}")
    print("model matches the stored expectations" if not differences else "model differs from the stored expectations")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
