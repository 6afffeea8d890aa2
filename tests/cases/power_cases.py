#!/usr/bin/env python3
import argparse
import json
from pathlib import Path

# A small agent level whose table and report reconcile, and copies of it broken one way
# each, for the power grouping to fail on. The level's name is aex_agent, so its macro
# allowance is the agent limits' 2.0 mW for fakeram_256x64.
LEVEL = "aex_agent"
ALLOWANCE_MW = 2.0
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ROWS = [
    ("FILLER_0_10", "DECAPx10_ASAP7_75t_L", 0.0, 0.0, 0.0),
    ("TAP_TAPCELL_ROW_0_1", "TAPCELL_ASAP7_75t_L", 0.0, 0.0, 0.0),
    ("PHY_EDGE_ROW_0_Left_2", "TAPCELL_ASAP7_75t_L", 0.0, 0.0, 0.0),
    ("g_agent[0].u_core.sequence_q[0]$_SDFFE_PP0P_", "SDFHx1_ASAP7_75t_R", 4.1e-7, 1.2e-7, 1.1e-8),
    ("g_agent[1].u_core.sequence_q[0]$_SDFFE_PP0P_", "SDFHx1_ASAP7_75t_R", 3.9e-7, 1.0e-7, 1.1e-8),
    ("u_builder.s1_valid_q$_SDFF_PP0_", "SDFHx2_ASAP7_75t_L", 1.5e-6, 2.0e-7, 2.3e-9),
    ("run_phase_q[0]$_SDFF_PPN_", "SDFHx1_ASAP7_75t_R", 1.3e-6, 6.0e-8, 1.1e-8),
    ("g_agent[0].u_clock_gate.u_icg", "ICGx1_ASAP7_75t_L", 1.4e-6, 2.0e-8, 4.0e-9),
    ("clkbuf_leaf_0_core_clk", "BUFx12f_ASAP7_75t_L", 9.0e-6, 2.1e-6, 5.0e-8),
    ("clkbuf_0_core_clk", "BUFx16f_ASAP7_75t_L", 1.2e-5, 3.0e-6, 6.0e-8),
    ("u_ring.u_sram.u_macro", "fakeram_256x64", 2.9625e-3, 0.0, 1.289e-4),
    ("_1234_", "AO32x1_ASAP7_75t_R", 1.9e-9, 1.8e-9, 8.9e-11),
    ("_1235_", "INVx1_ASAP7_75t_R", 2.2e-9, 3.1e-9, 4.0e-11),
    ("rebuffer12", "BUFx2_ASAP7_75t_SL", 1.6e-7, 3.2e-7, 1.5e-8),
    ("hold34", "BUFx2_ASAP7_75t_L", 3.0e-8, 2.0e-8, 1.0e-9),
    ("input5", "BUFx2_ASAP7_75t_L", 5.0e-8, 7.0e-8, 1.0e-9),
]


def table_lines(rows, header=HEADER):
    lines = ["\t".join(header)]
    for instance, cell, internal, switching, leakage in rows:
        total = internal + switching + leakage
        lines.append("\t".join([instance, cell] + [repr(value) for value in (internal, switching, leakage, total)]))
    return lines


def report(power_mw, macro_mw):
    return {"name": LEVEL, "figures": {"power_mw": power_mw, "macro_power_mw": macro_mw}}


def write_level(root, case, lines=None, figures=None):
    folder = root / case / LEVEL
    (folder / "power").mkdir(parents=True, exist_ok=True)
    if lines is not None:
        (folder / "power" / "instances.tsv").write_text("\n".join(lines) + "\n")
    if figures is not None:
        (folder / "report.json").write_text(json.dumps(figures, indent=1) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Writes good and broken power cases.")
    parser.add_argument("folder", type=Path)
    args = parser.parse_args()

    table_mw = sum(internal + switching + leakage for name, cell, internal, switching, leakage in ROWS) * 1000.0
    macro_mw = sum(internal + switching + leakage for name, cell, internal, switching, leakage in ROWS
                   if cell.startswith("fakeram")) * 1000.0
    good = report(table_mw + ALLOWANCE_MW, macro_mw + ALLOWANCE_MW)
    lines = table_lines(ROWS)

    # GOOD LEVEL
    write_level(args.folder, "good", lines, good)

    # BROKEN COPIES
    write_level(args.folder, "missing_report", lines, None)
    write_level(args.folder, "missing_table", None, good)
    write_level(args.folder, "missing_column", [line.rsplit("\t", 2)[0] + "\t" + line.rsplit("\t", 1)[1]
                                                for line in lines], good)
    write_level(args.folder, "bad_line", lines[:5] + [lines[5].replace("\t", " ", 1)] + lines[6:], good)
    write_level(args.folder, "bad_number", lines[:5] + [lines[5].replace("e-07", "e-O7", 1)] + lines[6:], good)

    # The table cut inside the macro's line, as a copy stopped part way would leave it
    text = "\n".join(lines)
    cut = text.index("fakeram_256x64") + len("fakeram_256x64") + 8
    write_level(args.folder, "truncated", text[:cut].split("\n"), good)

    # The clock tree's root buffer lost, so the rows no longer add up to the report
    write_level(args.folder, "unreconciled", [line for line in lines if not line.startswith("clkbuf_0_")], good)


if __name__ == "__main__":
    main()
