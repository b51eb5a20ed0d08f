#!/usr/bin/env python3
# Antenna test layouts

import argparse
import os
import sys

import klayout.db as db

CELLS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
TOP = "antenna_case"

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)

VIA_SIZE = 0.19
WIRE_WIDTH = 0.3


class Case:
    def __init__(self, library):
        self.layout = db.Layout()
        self.layout.dbu = library.dbu
        self.top = self.layout.create_cell(TOP)
        self.library = library
        self.masters = {}

    def layer(self, spec):
        return self.layout.layer(*spec)

    def place(self, name, x, y):
        if name not in self.masters:
            cell = self.layout.create_cell(name)
            cell.copy_tree(self.library.cell(name))
            self.masters[name] = cell
        self.top.insert(db.DCellInstArray(self.masters[name].cell_index(), db.DTrans(x, y)))
        return x, y

    def box(self, spec, left, bottom, right, top):
        self.top.shapes(self.layer(spec)).insert(db.DBox(left, bottom, right, top))

    def via1(self, x, y):
        half = VIA_SIZE / 2
        self.box(VIA1, x - half, y - half, x + half, y + half)
        pad = WIRE_WIDTH / 2
        self.box(METAL1, x - pad, y - pad, x + pad, y + pad)
        self.box(METAL2, x - pad, y - pad, x + pad, y + pad)

    def wire(self, spec, start, end, y):
        half = WIRE_WIDTH / 2
        self.box(spec, min(start, end) - half, y - half, max(start, end) + half, y + half)

    def write(self, path):
        self.layout.write(path)


def pin_point(library, cell, pin):
    source = library.cell(cell)
    for shape in source.shapes(library.layer(8, 25)).each():
        if shape.is_text() and shape.text.string == pin:
            return shape.text.trans.disp.x * library.dbu, shape.text.trans.disp.y * library.dbu
    sys.exit(f"make_cases: no pin {pin} in {cell}")


def input_areas(library, cell):
    # Gate area and own Metal1 area of a one-input cell's input net
    source = library.cell(cell)
    region = lambda spec: db.Region(source.begin_shapes_rec(library.layer(*spec)))
    activ = region(ACTIV)
    poly = region(GATPOLY)
    gate = poly & activ
    contacts = region(CONT).interacting(poly - activ)
    metal = region(METAL1).merged().interacting(contacts)
    return gate.area() * library.dbu ** 2, metal.area() * library.dbu ** 2


def wire_length(ratio, gate_area, fixed_area):
    # Length of a wire whose area brings the net to the given ratio
    return (ratio * gate_area - fixed_area) / WIRE_WIDTH - WIRE_WIDTH


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    library = db.Layout()
    library.read(CELLS)
    gate_area, own_metal = input_areas(library, "sg13g2_inv_1")
    pin_x, pin_y = pin_point(library, "sg13g2_inv_1", "A")
    pad_area = WIRE_WIDTH ** 2
    print(f"make_cases: sg13g2_inv_1 input gate {gate_area:.4f} um2, own Metal1 {own_metal:.4f} um2")

    # Floating input on a long Metal2 wire
    case = Case(library)
    case.place("sg13g2_inv_1", 0, 0)
    case.via1(pin_x, pin_y)
    case.wire(METAL2, pin_x, pin_x + wire_length(400, gate_area, own_metal + pad_area), pin_y)
    case.write(os.path.join(arguments.out, "antenna_floating.gds"))

    # Input on a long Metal1 wire west, whose driver joins only on Metal2
    case = Case(library)
    case.place("sg13g2_inv_1", 0, 0)
    turn = pin_x - wire_length(300, gate_area, own_metal + pad_area)
    case.wire(METAL1, pin_x, turn, pin_y)
    case.via1(turn, pin_y)
    driver_x, driver_y = pin_point(library, "sg13g2_inv_1", "Y")
    driver_x += case.place("sg13g2_inv_1", turn - 5.0, 0)[0]
    case.wire(METAL2, turn, driver_x, pin_y)
    case.via1(driver_x, driver_y)
    case.box(METAL2, driver_x - WIRE_WIDTH / 2, min(pin_y, driver_y) - WIRE_WIDTH / 2, driver_x + WIRE_WIDTH / 2, max(pin_y, driver_y) + WIRE_WIDTH / 2)
    case.write(os.path.join(arguments.out, "antenna_driver_above.gds"))

    # Floating input at 210, within the ratio that may stand
    case = Case(library)
    case.place("sg13g2_inv_1", 0, 0)
    case.via1(pin_x, pin_y)
    case.wire(METAL2, pin_x, pin_x + wire_length(210, gate_area, own_metal + pad_area), pin_y)
    case.write(os.path.join(arguments.out, "antenna_within.gds"))

    # Long Metal2 wire with a diode joined on Metal1
    case = Case(library)
    case.place("sg13g2_inv_1", 0, 0)
    case.via1(pin_x, pin_y)
    case.wire(METAL2, pin_x, pin_x + wire_length(400, gate_area, own_metal + pad_area), pin_y)
    diode_x, diode_y = pin_point(library, "sg13g2_antennanp", "A")
    diode_x += case.place("sg13g2_antennanp", -3.0, 0)[0]
    case.wire(METAL1, diode_x, pin_x, pin_y)
    case.box(METAL1, diode_x - WIRE_WIDTH / 2, min(pin_y, diode_y) - WIRE_WIDTH / 2, diode_x + WIRE_WIDTH / 2, max(pin_y, diode_y) + WIRE_WIDTH / 2)
    case.write(os.path.join(arguments.out, "antenna_protected.gds"))

    print(f"make_cases: four layouts in {arguments.out}")


if __name__ == "__main__":
    main()
