# ============================================================================
# make_cases.py  Small layouts for the strict antenna check's own test
# ============================================================================
#
# Usage: klayout -b -r tests/antenna/make_cases.py -rd out=DIR
#
# Each case is one gate of 0.13 um2 (GatPoly across Activ), joined from its
# poly through Cont, Metal1 and Via1 to a plate on Metal2:
#   over      a plate of 100 um2, no diffusion: ratio 771 on Metal2
#   standing  a plate of 27 um2, no diffusion: ratio 210 on Metal2
#   joined    the 100 um2 plate, and a diffusion of 1 um2 that only Metal3
#             joins (Via2 up from the plate, Metal3 across, Via2, Metal2,
#             Via1, Metal1 and Cont down to it): the kit's deck counts the
#             gate as protected, this check counts the Metal2 plate
#   low       the 100 um2 plate, and the same diffusion joined on Metal1
#             beside the gate: no fault

import pya

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0),
          "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0)}


def case(name, plate_height, diffusion):
    layout = pya.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(name)

    def box(layer, x1, y1, x2, y2):
        cell.shapes(layout.layer(*LAYERS[layer])).insert(
            pya.Box(round(x1 * 1000), round(y1 * 1000), round(x2 * 1000), round(y2 * 1000)))

    box("Activ", 0, 0, 1, 1)
    box("GatPoly", 0.45, -0.5, 0.58, 2.0)
    box("Cont", 0.42, 1.6, 0.6, 1.78)
    box("Metal1", 0.3, 1.4, 0.8, 2.0)
    box("Via1", 0.45, 1.6, 0.64, 1.79)
    box("Metal2", 0, 1.4, 10, 1.4 + plate_height)
    if diffusion == "metal3":
        # Up from the plate's far corner, across on Metal3, down to a
        # diffusion 5 um east of the plate
        box("Via2", 9.6, 1.6, 9.79, 1.79)
        box("Metal3", 9.4, 1.4, 16.0, 2.0)
        box("Via2", 15.6, 1.6, 15.79, 1.79)
        box("Metal2", 15.4, 1.4, 16.0, 2.0)
        box("Via1", 15.6, 1.6, 15.79, 1.79)
        box("Metal1", 15.0, 0.0, 16.0, 2.0)
        box("Activ", 15.0, 0.0, 16.0, 1.0)
        box("Cont", 15.4, 0.4, 15.58, 0.58)
    elif diffusion == "metal1":
        box("Metal1", 0.3, 1.4, 3.0, 2.0)
        box("Metal1", 2.0, 0.0, 3.0, 2.0)
        box("Activ", 2.0, 0.0, 3.0, 1.0)
        box("Cont", 2.4, 0.4, 2.58, 0.58)
    layout.write(f"{out}/{name}.gds")


case("over", 10.0, None)
case("standing", 2.7, None)
case("joined", 10.0, "metal3")
case("low", 10.0, "metal1")
