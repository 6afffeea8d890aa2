#!/usr/bin/env python3
"""Writes a copy of rtl/ with one change, for an own check to be seen failing on it.
For the gate checks, 'pending' holds bank 0's 'pending' at 1 (its bank gate stays open), 'loss'
holds the loss terms of the loss counters' gate at 1 and 'read_gate' holds every bank macro's
read gate open. For the queue checks, 'credit_overflow' starts every stream with one bank credit
more than a queue holds, and 'grant_empty' lets a checker arbiter grant the first stream above
its last grant, queue empty or not, whenever some stream above it requests. For the trace
filter's bench, 'lost_wrap' lets the top's lost-event count wrap past 2^32 - 1. Fails when the
line to change is not found, so that a case never runs on the unchanged design."""
import argparse
import os
import shutil
import sys

CASES = {
    "pending": ("checker/aex_checker_router.sv",
                "pending[b]    = pending[b] | nonempty[s][b];",
                "pending[b]    = pending[b] | nonempty[s][b] | (b == 0);"),
    "loss": ("checker/aex_checker_regs.sv",
             "assign lost_load        = (ring_lost != '0) || (trace_lost != '0) || trace_lost_clear;",
             "assign lost_load        = 1'b1 || trace_lost_clear;"),
    "read_gate": ("checker/aex_checker_bank.sv",
                  ".enable     (b1_read || !rst_n),",
                  ".enable     (1'b1),"),
    "credit_overflow": ("agent/aex_bank_credits.sv",
                        "count_q[b] <= COUNT_BITS'(BANK_QUEUE_DEPTH);",
                        "count_q[b] <= COUNT_BITS'(BANK_QUEUE_DEPTH + 1);"),
    "grant_empty": ("checker/aex_checker_arbiter.sv",
                    "assign candidates = ((request & after_last) != '0) ? (request & after_last) : request;",
                    "assign candidates = ((request & after_last) != '0) ? after_last : request;"),
    "lost_wrap": ("top/aex_trace_filter.sv",
                  "end else if (!lost_sum[32]) begin",
                  "end else if (1'b1) begin"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", choices=sorted(CASES), required=True)
    parser.add_argument("--out", required=True, help="folder for the RTL copy")
    arguments = parser.parse_args()
    path, old, new = CASES[arguments.case]
    shutil.rmtree(arguments.out, ignore_errors=True)
    shutil.copytree("rtl", arguments.out)
    target = os.path.join(arguments.out, path)
    with open(target) as handle:
        text = handle.read()
    if text.count(old) != 1:
        print(f"RTL CASE FAIL: '{old}' is not found once in {path}")
        return 1
    with open(target, "w") as handle:
        handle.write(text.replace(old, new))
    print(f"RTL case {arguments.case}: {path} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
