#!/usr/bin/env python3
"""Give every data input pin of a hardened level's Liberty view a transition limit.

write_timing_model writes each check arc of an input as one number, for a sharp
edge at the pin, while the first cell inside (an input buffer or a hold delay cell)
is slower on a slower edge: on t-route-19, where the top drove scan_in[0] of tile 0
with a 0.318 ns edge at the slow corner, flat timing read that pin's setup 0.123 ns
worse than the view, and cfg_shift[3] of tile 1 (0.281 ns) 0.109 ns worse. With
the limit in the view, the level above repairs its nets to the tile's inputs to it
and sign-off's electrical check holds it there, so that the view stays within the
specification's 0.1 ns of flat timing.

Clock pins are left out: their edge is the top's clock tree's, which feeds each
tile clock pin through repeaters of its own. With the limit on the clock pin too
(trial t-route-21), tile 2's clock pin was reached through slew repair's buffers
(wire6711, load_slew6710), its registers were clocked 0.76 ns before those of
readout_power[49], which captures them, and that 0.10 ns hold miss stayed through
three ECO rounds (RSZ-0064).

Usage: view_slew.py LIBERTY LIMIT_NS
"""
import re
import sys
from pathlib import Path


def main():
    liberty, limit = Path(sys.argv[1]), float(sys.argv[2])
    if not 0.0 < limit < 1.0:
        raise SystemExit(f"{liberty}: transition limit {limit} ns is out of range")
    lines = liberty.read_text().splitlines()
    clocks = set()
    pin = None
    for line in lines:
        match = re.match(r'\s*(pin|bus)\("?([^")]+)"?\)', line)
        if match:
            pin = match.group(2)
        if re.match(r"\s*clock\s*:\s*true\s*;", line) and pin is not None:
            clocks.add(pin)
    out = []
    pin = None
    limited = []
    for line in lines:
        match = re.match(r'\s*(pin|bus)\("?([^")]+)"?\)', line)
        if match:
            pin = match.group(2)
        if re.match(r"\s*max_transition\s*:", line) and pin is not None:
            raise SystemExit(f"{liberty}: pin {pin} already has a max_transition")
        out.append(line)
        match = re.match(r"(\s*)direction\s*:\s*input\s*;", line)
        if match and pin is not None and pin not in clocks:
            out.append(f"{match.group(1)}max_transition : {limit:.4f};")
            limited.append(pin)
    if not limited:
        raise SystemExit(f"{liberty}: no input pin found")
    header = f"/* Input pins carry a max_transition of {limit:.4f} ns, added by view_slew.py */"
    liberty.write_text(header + "\n" + "\n".join(out) + "\n")
    print(f"{liberty}: max_transition {limit:.4f} ns on {len(limited)} input pins and buses, "
          f"clock pins {', '.join(sorted(clocks)) or 'none'} left out")


if __name__ == "__main__":
    main()
