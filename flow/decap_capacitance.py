#!/usr/bin/env python3
# ============================================================================
# decap_capacitance.py : supply capacitance of the decap and fill cells
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

CELLS = ("sg13g2_decap_4", "sg13g2_decap_8", "sg13g2_fill_4", "sg13g2_fill_8")

# corner: (MOS model section, supply in V, temperature in C)
CORNERS = {
    "typical": ("mos_tt", 1.20, 25),
    "slow":    ("mos_ss", 1.08, 125),
    "fast":    ("mos_ff", 1.32, -40),
}

# One point a decade, so 1 MHz first and 100 MHz last.
LOW_FREQUENCY = 1e6
HIGH_FREQUENCY = 100e6

# The two frequencies must agree within this, or the figure is not a plain
# capacitance (a series resistance or a non-quasi-static model would show).
FREQUENCY_TOLERANCE = 0.02
ABSOLUTE_TOLERANCE = 0.01e-15

EPSILON_0 = 8.8541878128e-12
KIT = "ihp-sg13g2"
MOS_CORNERS = "cornerMOSlv.lib"
MOS_PARAMETERS = "sg13g2_moslv_parm.lib"
RUN_SECONDS = 120

# Valid range of the kit's lv MOS models, width per finger, in metres
LENGTH_RANGE = (0.13e-6, 10e-6)
FINGER_WIDTH_RANGE = (0.15e-6, 10e-6)

SCALES = {"t": 1e12, "g": 1e9, "meg": 1e6, "k": 1e3, "m": 1e-3, "u": 1e-6,
          "n": 1e-9, "p": 1e-12, "f": 1e-15}


class MeasureError(Exception):
    pass


def spice_number(text):
    match = re.fullmatch(r"([-+]?[0-9.]+(?:e[-+]?[0-9]+)?)(meg|[tgkmunpf])?", text.lower())
    if not match:
        raise MeasureError(f"'{text}' is not a SPICE number")
    return float(match.group(1)) * SCALES.get(match.group(2), 1.0)


# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

def read_subcircuits(path, cells):
    """Each cell's .SUBCKT block from the CDL, continuation lines joined."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise MeasureError(f"{path}: {error.strerror}")
    lines = []
    for line in text.splitlines():
        if line.startswith("+") and lines:
            lines[-1] += " " + line[1:]
        else:
            lines.append(line)

    found, current = {}, None
    for line in lines:
        words = line.split()
        if not words:
            continue
        keyword = words[0].upper()
        if keyword == ".SUBCKT" and len(words) > 1 and words[1] in cells:
            current = words[1]
            found[current] = [line]
        elif current and keyword == ".ENDS":
            found[current].append(line)
            current = None
        elif current:
            found[current].append(line)
    missing = [cell for cell in cells if cell not in found]
    if missing:
        raise MeasureError(f"{path}: no subcircuit for {', '.join(missing)}")
    if current:
        raise MeasureError(f"{path}: subcircuit {current} has no .ENDS")
    return found


def read_areas(path, cells):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise MeasureError(f"{path}: {error.strerror}")
    areas = {}
    for cell in cells:
        match = re.search(rf"^MACRO {cell}\s*$(.*?)^END {cell}\s*$", text, re.M | re.S)
        size = match and re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", match.group(1), re.M)
        if not size:
            raise MeasureError(f"{path}: no SIZE for {cell}")
        areas[cell] = float(size.group(1)) * float(size.group(2))
    return areas


def transistors(subcircuit):
    """(model, w, l, m) of each MOS instance, sizes in metres."""
    found = []
    for line in subcircuit[1:-1]:
        words = line.split()
        if not words or words[0].startswith("*"):
            continue
        if not words[0].upper().startswith("M"):
            raise MeasureError(f"unexpected device in {subcircuit[0].split()[1]}: {line.strip()}")
        values = dict(word.lower().split("=", 1) for word in words[6:] if "=" in word)
        try:
            width, length = spice_number(values["w"]), spice_number(values["l"])
            fingers = spice_number(values.get("ng", "1"))
            found.append((words[5], width, length, spice_number(values.get("m", "1"))))
        except (IndexError, KeyError):
            raise MeasureError(f"unreadable transistor: {line.strip()}")
        if not (fingers >= 1 and LENGTH_RANGE[0] <= length <= LENGTH_RANGE[1] and
                FINGER_WIDTH_RANGE[0] <= width / fingers <= FINGER_WIDTH_RANGE[1]):
            raise MeasureError(f"transistor outside the models' range: {line.strip()}")
    return found


# ----------------------------------------------------------------------------
# Oxide capacitance
# ----------------------------------------------------------------------------

def oxide_factors(models, section):
    """Corner multipliers of the oxide thickness in one model section."""
    text = (models / MOS_CORNERS).read_text()
    match = re.search(rf"^\.LIB\s+{section}\s*$(.*?)^\.ENDL\s+{section}\s*$", text, re.M | re.S | re.I)
    if not match:
        raise MeasureError(f"{MOS_CORNERS}: no section {section}")
    return {name: float(value) for name, value in
            re.findall(r"^\s*\.param\s+(\w+_toxo)\s*=\s*(\S+)", match.group(1), re.M)}


def oxide_capacitance(models, section, devices):
    """Cox W L summed over the devices, in F."""
    parameters = (models / MOS_PARAMETERS).read_text()
    factors = oxide_factors(models, section)
    total = 0.0
    for model, width, length, count in devices:
        # The kit's device sg13_lv_nmos takes the PSP model sg13g2_lv_nmos_psp.
        base = model.replace("sg13_", "sg13g2_", 1)
        block = re.search(rf"^\.model\s+{base}_psp\s.*?(?=^[^+\s])", parameters + "\n.", re.M | re.S)
        thickness = block and re.search(r"\btoxo\s*=\s*'([0-9.eE+-]+)\*(\w+)'", block.group(0))
        permittivity = block and re.search(r"\bepsroxo\s*=\s*([0-9.eE+-]+)", block.group(0))
        if not thickness or not permittivity:
            raise MeasureError(f"{MOS_PARAMETERS}: no toxo or epsroxo for {model}")
        if thickness.group(2) not in factors:
            raise MeasureError(f"{MOS_CORNERS}: no {thickness.group(2)} in {section}")
        tox = float(thickness.group(1)) * factors[thickness.group(2)]
        total += EPSILON_0 * float(permittivity.group(1)) / tox * width * length * count
    return total


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def write_deck(path, cell, subcircuit, corner):
    section, supply, temperature = CORNERS[corner]

    # The kit's MOS devices are subcircuits, so the CDL's M instances become X.
    body = [("X" + line.lstrip()) if line.lstrip()[:1].upper() == "M" else line
            for line in subcircuit]

    deck = [
        f"{cell} supply capacitance at the {corner} corner",
        f".lib {MOS_CORNERS} {section}",
        f".temp {temperature}",
        "",
        *body,
        "",
        f"Xcell vdd 0 {cell}",
        f"Vsupply vdd 0 dc {supply:.2f} ac 1",
        "",
        ".control",
        f"ac dec 1 {LOW_FREQUENCY:.0f} {HIGH_FREQUENCY:.0f}",
        "let capacitance = -imag(i(vsupply)) / (2 * pi * frequency)",
        "let low = real(capacitance[0])",
        "let high = real(capacitance[length(capacitance) - 1])",
        'echo "capacitance $&low $&high"',
        ".endc",
        ".end",
    ]
    path.write_text("\n".join(deck) + "\n")


def simulate(deck):
    environment = dict(os.environ, PDK=KIT, OMP_NUM_THREADS="1")
    log = deck.with_suffix(".log")
    try:
        run = subprocess.run(["ngspice", "-b", deck.name], cwd=deck.parent, env=environment,
                             stdin=subprocess.DEVNULL, capture_output=True, text=True,
                             timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        raise MeasureError(f"{deck}: no result after {RUN_SECONDS} s")
    except OSError as error:
        raise MeasureError(f"ngspice: {error.strerror}")
    log.write_text(run.stdout + run.stderr)

    errors = [line for line in (run.stdout + run.stderr).splitlines()
              if re.match(r"\s*error", line, re.I)]
    if run.returncode != 0 or errors:
        raise MeasureError(f"{deck}: ngspice exit {run.returncode}, "
                           f"{errors[0].strip() if errors else 'see ' + log.name}")
    results = re.findall(r"^capacitance\s+(\S+)\s+(\S+)\s*$", run.stdout, re.M)
    if len(results) != 1:
        raise MeasureError(f"{deck}: no capacitance in the output, see {log.name}")
    try:
        low, high = (float(value) for value in results[0])
    except ValueError:
        raise MeasureError(f"{deck}: unreadable capacitance {' '.join(results[0])}")

    if abs(high - low) > FREQUENCY_TOLERANCE * abs(low) + ABSOLUTE_TOLERANCE:
        raise MeasureError(f"{deck}: {low * 1e15:.3f} fF at {LOW_FREQUENCY:g} Hz but "
                           f"{high * 1e15:.3f} fF at {HIGH_FREQUENCY:g} Hz")
    if low < -ABSOLUTE_TOLERANCE:
        raise MeasureError(f"{deck}: negative capacitance {low * 1e15:.3f} fF")
    return low, high


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

COLUMNS = ("cell", "corner", "models", "supply_V", "temp_C", "C_1MHz_fF", "C_100MHz_fF",
           "CoxWL_fF", "area_um2", "fF_per_um2")


def write_table(path, rows):
    text = [[str(value) for value in row] for row in [COLUMNS] + rows]
    widths = [max(len(row[index]) for row in text) for index in range(len(COLUMNS))]
    lines = ["  ".join(value.ljust(width) if index < 3 else value.rjust(width)
                       for index, (value, width) in enumerate(zip(row, widths))).rstrip()
             for row in text]
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Supply capacitance of the decap and fill cells")
    parser.add_argument("--cdl", required=True, help="the standard cells' CDL")
    parser.add_argument("--lef", required=True, help="the standard cells' LEF")
    parser.add_argument("--work", required=True, help="folder for the decks and logs")
    parser.add_argument("--out", required=True, help="table to write")
    parser.add_argument("--cells", nargs="+", default=list(CELLS))
    args = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        print("decap capacitance: FAIL, PDK_ROOT is not set")
        return 1
    setup = Path(pdk_root) / KIT / "libs.tech" / "ngspice"
    models = setup / "models"
    work = Path(args.work)

    try:
        subcircuits = read_subcircuits(args.cdl, args.cells)
        areas = read_areas(args.lef, args.cells)

        # ngspice reads .spiceinit from the folder it starts in.
        work.mkdir(parents=True, exist_ok=True)
        try:
            shutil.copyfile(setup / ".spiceinit", work / ".spiceinit")
        except OSError as error:
            raise MeasureError(f"{setup / '.spiceinit'}: {error.strerror}")

        rows = []
        for cell in args.cells:
            devices = transistors(subcircuits[cell])
            for corner, (section, supply, temperature) in CORNERS.items():
                deck = work / f"{cell}_{corner}.cir"
                write_deck(deck, cell, subcircuits[cell], corner)
                low, high = simulate(deck)
                oxide = oxide_capacitance(models, section, devices)
                rows.append((cell, corner, section, f"{supply:.2f}", temperature,
                             f"{low * 1e15:.3f}", f"{high * 1e15:.3f}", f"{oxide * 1e15:.3f}",
                             f"{areas[cell]:.4f}", f"{low * 1e15 / areas[cell]:.3f}"))
    except (MeasureError, OSError) as error:
        print(f"decap capacitance: FAIL, {error}")
        return 1

    write_table(args.out, rows)
    print(f"decap capacitance: {len(rows)} cell corners written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
