#!/usr/bin/env python3
# deliberate test bugs in the lockstep stop of the ECO's patched copy, which +test=stop
# and +test=lockstep must catch. Run from the project's root after make eco-source, with
# the fault's name: no_stop_ignored or search_done_kept.
import sys
from pathlib import Path

FAULTS = {
    "no_stop_ignored": (
        "build/eco/source/rtl/top/mendipite_acq.sv",
        "assign lockstep_stop = out_of_step || valids_unequal || (lockstep_error && !lockstep_no_stop);",
        "assign lockstep_stop = out_of_step || valids_unequal || lockstep_error;",
        "the stop ignores NO_STOP",
    ),
    "search_done_kept": (
        "build/eco/source/rtl/top/acq_sequencer.sv",
        "search_done <= report_done && !lockstep_stop;",
        "search_done <= report_done;",
        "SEARCH_DONE is no longer suppressed by the stop",
    ),
}

if len(sys.argv) != 2 or sys.argv[1] not in FAULTS:
    sys.exit(f"usage: {sys.argv[0]} {'|'.join(FAULTS)}")
name, right, wrong, what = FAULTS[sys.argv[1]]
path = Path(name)
text = path.read_text()
if text.count(right) != 1:
    sys.exit(f"{path}: the line to change is not there exactly once")
path.write_text(text.replace(right, wrong))
print(f"{path}: planted, {what}")
