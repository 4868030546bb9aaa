#!/usr/bin/env python3
# ============================================================================
# check_withdrawn_test.py : the withdrawn-macro check on planted files
# ============================================================================

"""Plants one file of each kind under build/ and runs the check on it. Each
file that names the withdrawn SRAM must fail with exit 1, the clean one must
pass and a missing path must fail with exit 2."""

import shutil
import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "flow" / "check_withdrawn.py"
PLANT = ROOT / "build" / "infra-dev" / "withdrawn"
MACRO = "RM_IHPSG13_2P_1024x32_c2_bm_bist"


def plant():
    shutil.rmtree(PLANT, ignore_errors=True)
    PLANT.mkdir(parents=True)
    (PLANT / "clean.v").write_text(
        "module clean (input clk);\n"
        "  RM_IHPSG13_1P_512x64_c2_bm_bist u_bank (.A_CLK(clk));\n"
        "endmodule\n")
    (PLANT / "bad.v").write_text(
        "module bad (input clk);\n"
        f"  {MACRO} u_acc (.A_CLK(clk), .B_CLK(clk));\n"
        "endmodule\n")
    (PLANT / "bad.lef").write_text(
        f"VERSION 5.8 ;\nMACRO {MACRO}\n  CLASS BLOCK ;\n  SIZE 10 BY 10 ;\nEND {MACRO}\nEND LIBRARY\n")
    (PLANT / "bad.def").write_text(
        "VERSION 5.8 ;\nDESIGN bad ;\nUNITS DISTANCE MICRONS 1000 ;\n"
        f"COMPONENTS 1 ;\n  - u_acc {MACRO} + PLACED ( 0 0 ) N ;\nEND COMPONENTS\nEND DESIGN\n")

    layout = db.Layout()
    top = layout.create_cell("bad")
    macro = layout.create_cell(MACRO)
    macro.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 1000, 1000))
    top.insert(db.CellInstArray(macro.cell_index(), db.Trans()))
    layout.write(str(PLANT / "bad.gds"))


def run(path):
    return subprocess.run([sys.executable, str(CHECK), str(path)], capture_output=True, text=True).returncode


def main():
    plant()
    cases = [
        ("clean netlist passes", PLANT / "clean.v", 0),
        ("netlist with the macro fails", PLANT / "bad.v", 1),
        ("LEF with the macro fails", PLANT / "bad.lef", 1),
        ("DEF with the macro fails", PLANT / "bad.def", 1),
        ("GDS with the macro's cell fails", PLANT / "bad.gds", 1),
        ("missing file cannot pass", PLANT / "missing.v", 2),
    ]
    failed = 0
    for name, path, expected in cases:
        status = run(path)
        good = status == expected
        failed += not good
        print(f"{'ok  ' if good else 'FAIL'} {name} (exit {status}, expected {expected})")
    print(f"{len(cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
