#!/usr/bin/env python3
# deliberate test bug: the lockstep comparator ignores tile 3, so that +test=lockstep
# must fail. sign-off runs it from the root of its copy of the project ([[fault]]). The
# ECO's configuration names its patched copy of the top.
import sys
from pathlib import Path

path = Path(sys.argv[1] if len(sys.argv) > 1 else "rtl/top/mendipite_acq.sv")
text = path.read_text()
right = "assign lockstep_error = lockstep_valid != 4'b0000 && lockstep_valid != 4'b1111;"
wrong = "assign lockstep_error = lockstep_valid[2:0] != 3'b000 && lockstep_valid[2:0] != 3'b111;"
if text.count(right) != 1:
    sys.exit(f"{path}: the comparator line is not there exactly once")
path.write_text(text.replace(right, wrong))
print(f"{path}: comparator planted with tile 3 left out")
