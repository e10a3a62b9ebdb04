# Writes a GDS that breaks the antenna rule: one inverter from the kit's cell GDS whose input pin carries a
# 400 um Metal2 wire with no diode. Run with klayout -b -r, -rd cells=KIT_GDS -rd output=GDS.
import pya

layout = pya.Layout()
layout.read(cells)
inverter = layout.cell("sg13g2_inv_1")
top = layout.create_cell("antenna_case")
top.insert(pya.CellInstArray(inverter.cell_index(), pya.Trans(0, 0)))

metal1 = layout.layer(8, 0)
via1 = layout.layer(19, 0)
metal2 = layout.layer(10, 0)
unit = layout.dbu

def box(left, bottom, right, top_edge):
    return pya.Box(round(left / unit), round(bottom / unit), round(right / unit), round(top_edge / unit))

# input pin A spans 0.31..0.625 x 1.52..1.85 on Metal1
top.shapes(metal1).insert(box(0.31, 1.52, 0.625, 1.85))
top.shapes(via1).insert(box(0.375, 1.595, 0.565, 1.785))
top.shapes(metal2).insert(box(0.32, 1.54, 400.32, 2.04))

layout.write(output)
