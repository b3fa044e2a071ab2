# one standard cell of the layout moved 0.48 um east, in a copy written to the second argument
# exit: 1
# expect: held layers differ from
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
cells = [instance for instance in top.each_inst() if instance.cell.name.startswith("sg13g2_inv")]
if not cells:
    sys.exit(f"{sys.argv[1]} places no inverter")
instance = min(cells, key=lambda item: (item.trans.disp.y, item.trans.disp.x))
print(f"moved {instance.cell.name} at {instance.trans.disp} by 480 database units")
instance.transform(db.Trans(480, 0))
layout.write(sys.argv[2])
