"""The mechanical unit's miter, in which a product of the gated unit takes the frozen unit's result when their operands agree."""
import os
from pyosys import libyosys as ys

design = ys.Design()
ys.run_pass("read_slang " + os.environ["MITER_SOURCES"] + " -j 1 --top se_mechanical_miter", design)
ys.run_pass("read_verilog -formal " + os.environ["MITER_CLOCK"], design)
ys.run_pass("hierarchy -top se_mechanical_clock", design)
ys.run_pass("proc", design)
ys.run_pass("flatten", design)

# Pair the products by operands
# A multiplier is a function of its operands alone, so the mux below changes no
# value. It spares the solver from proving two multipliers equal bit by bit.
module = design.top_module()
frozen = {}
gated = []
for cell in list(module.cells_.values()):
    if cell.type.str() != "$mul":
        continue
    operands = ys.log_signal(cell.getPort(ys.IdString("\\A"))) + " * " + ys.log_signal(cell.getPort(ys.IdString("\\B")))
    if "u_frozen." in operands and "u_gated." not in operands:
        if operands in frozen:
            ys.log_error("two frozen products of " + operands + "\n")
        frozen[operands] = cell
    elif "u_gated." in operands and "u_frozen." not in operands:
        gated.append((operands.replace("u_gated.", "u_frozen."), cell))
    else:
        ys.log_error("product of neither unit: " + operands + "\n")

if not gated or len(gated) != len(frozen):
    ys.log_error("%d gated products against %d frozen\n" % (len(gated), len(frozen)))

for index, (operands, cell) in enumerate(gated):
    if operands not in frozen:
        ys.log_error("no frozen product of " + operands + "\n")
    twin = frozen.pop(operands)
    result = cell.getPort(ys.IdString("\\Y"))
    own = module.addWire(ys.IdString("$shared_product_own_%d" % index), result.size())
    cell.setPort(ys.IdString("\\Y"), ys.SigSpec(own))
    same_a = module.Eq(ys.IdString("$shared_product_same_a_%d" % index),
                       cell.getPort(ys.IdString("\\A")), twin.getPort(ys.IdString("\\A")))
    same_b = module.Eq(ys.IdString("$shared_product_same_b_%d" % index),
                       cell.getPort(ys.IdString("\\B")), twin.getPort(ys.IdString("\\B")))
    same = module.And(ys.IdString("$shared_product_same_%d" % index), same_a, same_b)
    module.addMux(ys.IdString("$shared_product_mux_%d" % index), ys.SigSpec(own),
                  twin.getPort(ys.IdString("\\Y")), same, result)
    ys.log("shared product %d: %s\n" % (index, operands))

ys.run_pass("check -assert", design)
ys.run_pass("write_rtlil " + os.environ["MITER_OUT"], design)
