# Cells whose outputs drive no load, counted by master
#
# Run as: ODB=build/hfe_top/final.odb openroad -no_init -no_splash -python -exit scripts/unloaded_cells.py
# A cell is listed when every output pin is unconnected or on a net with
# no input pin and no port. The tree builder's dummy loads (clkload*) have
# no output net and are counted apart; every other cell is named.
import collections
import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["ODB"])
block = db.getChip().getBlock()
dummy_loads = 0
listed = collections.defaultdict(list)
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.isFiller() or master.getType() == "CORE_WELLTAP":
        continue
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if not outputs:
        continue
    loaded = False
    for iterm in outputs:
        net = iterm.getNet()
        if net is not None and (net.getBTerms() or any(load.isInputSignal() for load in net.getITerms())):
            loaded = True
    if loaded:
        continue
    if inst.getName().startswith("clkload") and all(iterm.getNet() is None for iterm in outputs):
        dummy_loads += 1
    else:
        listed[master.getName()].append(inst.getName())
print(f"{dummy_loads} dummy loads of the tree builder")
for master, names in sorted(listed.items()):
    print(f"{master}: {len(names)}: {' '.join(sorted(names))}")
print(f"{sum(len(names) for names in listed.values())} other cells drive no load")
