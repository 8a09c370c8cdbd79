import sys

from openroad import Design, Tech

# A copy of a placed database with one spare gate's first input (KIND input) or its ground pin (KIND supply)
# taken off its net, or (KIND used, with the metal change's report of used spares) the first input of a used
# spare that joins the design
source, target, kind = sys.argv[1:4]
used = [line.split()[1] for line in open(sys.argv[4]).read().splitlines()[1:]] if kind == "used" else []
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
gates = sorted((inst for inst in block.getInsts() if inst.getName().startswith("spare_") and not inst.getMaster()
                .getName().startswith("sg13g2_tie")), key=lambda inst: inst.getName())
if not gates:
    sys.exit("float_input: no spare gate in the database")
inst = gates[0]
if kind == "used":
    inst = next(i for i in gates if i.getName() in used and i.getMaster().getName() == "sg13g2_nand2_2")
    iterm = next(i for i in inst.getITerms() if i.isInputSignal() and i.getNet() is not None
                 and "_tie_" not in i.getNet().getName())
elif kind == "input":
    iterm = next(i for i in inst.getITerms() if i.isInputSignal() and i.getNet() is not None)
elif kind == "supply":
    iterm = next(i for i in inst.getITerms() if i.getMTerm().getSigType() == "GROUND" and i.getNet() is not None)
else:
    sys.exit(f"float_input: unknown kind {kind}")
net = iterm.getNet()
held = (inst.isDoNotTouch(), net.isDoNotTouch())
inst.setDoNotTouch(False)
net.setDoNotTouch(False)
iterm.disconnect()
inst.setDoNotTouch(held[0])
net.setDoNotTouch(held[1])
print(f"float_input: {inst.getName()}/{iterm.getMTerm().getName()} left floating")
design.writeDb(target)
