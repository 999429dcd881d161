#!/usr/bin/env python3
"""Write the recorded mux_alarm[6:0] trace of a testbench run from its log.

usage: tb/alarm_trace.py RUN_LOG TRACE_HEX

The testbench prints 'cycle N: mux_alarm BBBBBBBB' in every cycle in which
bits 6:2 are not all 0 or bits 1:0 or 7 change. Bit 7 differs by revision
and is left out, so the trace holds every revision to the same pins.

A run made to record a trace takes +record_trace, under which the testbench
skips the check against the trace it would load. The base revision records
the plain traces, the ECO revision the _eco ones, and the deep derivative
alarm_trace_errors_deep.hex. For example, after a sign-off run of the bench,
add +record_trace to the command in bench/run.test=regs.log.cmd of its
folder, and give the log that it prints here.
"""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[2])
    log_name, hex_name = sys.argv[1:]
    entries = []
    levels = 0
    passed = False
    run = "a run"
    with open(log_name) as log:
        for line in log:
            if line.strip() == "BENCH PASS":
                passed = True
            summary = re.match(r"test (\w+), (\w+) revision:", line)
            if summary:
                run = f"the {summary.group(1)} run of the {summary.group(2)} revision"
            match = re.match(r"cycle (\d+): mux_alarm ([01]{8})$", line.strip())
            if not match:
                continue
            value = int(match.group(2), 2) & 0x7F
            if value & 0x7C or (value & 0x3) != levels:
                entries.append((int(match.group(1)), value))
            levels = value & 0x3
    if not passed:
        sys.exit(f"{log_name}: the run did not pass")
    if len(entries) + 2 > 256:
        sys.exit(f"{log_name}: {len(entries)} entries, more than the testbench holds")
    with open(hex_name, "w") as out:
        out.write(f"// mux_alarm[6:0], written by tb/alarm_trace.py from the log of {run}\n")
        out.write(f"{len(entries) << 8:010x}\n")
        for cycle, value in entries:
            out.write(f"{(cycle << 8) | value:010x}  // cycle {cycle}: {value:07b}\n")


if __name__ == "__main__":
    main()
