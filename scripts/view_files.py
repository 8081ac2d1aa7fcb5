# ==============================================================================
# view_files.py
# Hand-off view files against their final database
# ==============================================================================

import filecmp
import re
import sys

import klayout.db

CORNERS = {"ss": (0.63, 100.0), "tt": (0.70, 25.0), "ff": (0.77, 0.0)}
MACROS = ("fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64")

if len(sys.argv) != 4:
    sys.exit("usage: view_files.py VIEW_DIR VIEW_NAME FLOW_DIR")
views, name, flow = sys.argv[1:]
prefix = f"{views}/{name}"
failures = 0


def judge(check, passed, detail):
    global failures
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'} {check}: {detail}")


def read(path):
    with open(path) as handle:
        return handle.read()


# ------------------------------------------------------------------------------
# Final DEF: die and signal pins
# ------------------------------------------------------------------------------

definition = read(f"{flow}/6_final.def")
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", definition, re.M).group(1))
die = [int(value) / units for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \) ;", definition, re.M).groups()]
pins_section = definition[definition.index("\nPINS "):definition.index("\nEND PINS")]
placed_pins = {}
for block in pins_section.split("\n    - ")[1:]:
    pin = block.split()[0]
    if "+ SPECIAL" in block:
        continue
    layer, x0, y0, x1, y1 = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", block).groups()
    x, y, orient = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", block).groups()
    if orient != "N":
        sys.exit(f"view_files: pin {pin} is placed {orient}, only N is handled")
    placed_pins[pin] = (layer, tuple(round((int(a) + int(b)) / units, 4) for a, b in
                                     ((x0, x), (y0, y), (x1, x), (y1, y))))

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

layout = klayout.db.Layout()
layout.read(f"{prefix}.gds")
tops = [cell.name for cell in layout.top_cells()]
judge("gds top cell", tops == ["torne_ats"], f"top cells {tops}")
extent = layout.top_cell().dbbox()
judge("gds extent", [round(value, 3) for value in (extent.left, extent.bottom, extent.right, extent.top)] == die,
      f"{extent.left:.3f} {extent.bottom:.3f} {extent.right:.3f} {extent.top:.3f} um, die {die}")
macro_shapes = {}
for macro in MACROS:
    cell = layout.cell(macro)
    macro_shapes[macro] = None if cell is None else sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
judge("gds macro cells empty", all(count == 0 for count in macro_shapes.values()), f"shapes {macro_shapes}")
judge("gds copy of the final GDS", filecmp.cmp(f"{prefix}.gds", f"{flow}/6_final.gds", shallow=False), f"{flow}/6_final.gds")

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

abstract = read(f"{prefix}.lef")
macros = re.findall(r"^MACRO (\S+)", abstract, re.M)
judge("lef macro", macros == ["torne_ats"], f"macros {macros}")
size = [float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", abstract).groups()]
judge("lef size", size == die[2:], f"{size[0]} x {size[1]} um")

lef_pins = {}
for pin, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", abstract, re.M | re.S):
    shapes = []
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
    use = re.search(r"USE (\S+) ;", body).group(1)
    lef_pins[pin] = (use, shapes)

signals = {pin: shapes for pin, (use, shapes) in lef_pins.items() if use == "SIGNAL"}
judge("lef signal pins", sorted(signals) == sorted(placed_pins), f"{len(signals)} in the LEF, {len(placed_pins)} in the DEF")
moved = [pin for pin, shapes in signals.items() if shapes != [placed_pins.get(pin)]]
judge("lef pins as placed", not moved, f"{len(moved)} pins differ {moved[:5]}")

for supply in ("VDD", "VSS"):
    use, shapes = lef_pins.get(supply, ("", []))
    layers = sorted({layer for layer, _ in shapes})
    counts = {layer: sum(1 for other, _ in shapes if other == layer) for layer in layers}
    judge(f"lef {supply} straps", layers == ["M8", "M9"], f"use {use}, straps {counts}")

obstruction = abstract[abstract.index("\n  OBS"):abstract.index("\n  END", abstract.index("\n  OBS"))]
blocked = re.findall(r"LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", obstruction)
whole = [layer for layer, *box in blocked if [float(value) for value in box] == [0.0, 0.0, *die[2:]]]
judge("lef obstruction over the outline", len(whole) == len(blocked), f"layers {' '.join(whole)}")

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------

library_base = name.replace("-", "_")
for corner, (voltage, temperature) in CORNERS.items():
    text = read(f"{prefix}_{corner}.lib")
    library = re.search(r"^library \((\S+)\)", text, re.M).group(1)
    cells = re.findall(r'^\s*cell \("?([^")]+)"?\)', text, re.M)
    time_unit = re.search(r'time_unit\s*:\s*"(\S+)"', text).group(1)
    load_unit = re.search(r"capacitive_load_unit \((\S+)\)", text).group(1)
    nominal = (float(re.search(r"nom_voltage : (\S+);", text).group(1)),
               float(re.search(r"nom_temperature : (\S+);", text).group(1)))
    judge(f"liberty {corner}",
          library == f"{library_base}_{corner}" and cells == ["torne_ats"] and time_unit == "1ps"
          and load_unit == "1,fF" and nominal == (voltage, temperature),
          f"library {library}, cells {cells}, {time_unit}, {load_unit}, {nominal[0]} V {nominal[1]} C")

# ------------------------------------------------------------------------------
# Netlist and parasitics
# ------------------------------------------------------------------------------

netlist = read(f"{prefix}.v")
judge("netlist copy of the final netlist", filecmp.cmp(f"{prefix}.v", f"{flow}/6_final.v", shallow=False), f"{flow}/6_final.v")
physical = len(re.findall(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s", netlist, re.M))
supplies = len(re.findall(r"\b(VDD|VSS)\b", netlist))
judge("netlist without tap, fill and supplies", physical == 0 and supplies == 0,
      f"{physical} tap or fill cells, {supplies} supply names")
same = [filecmp.cmp(f"{prefix}_{corner}.spef", f"{flow}/6_final.spef", shallow=False) for corner in CORNERS]
judge("spef per corner equal to the final SPEF", all(same), f"{dict(zip(CORNERS, same))}")

print(f"{failures} failed")
sys.exit(1 if failures else 0)
