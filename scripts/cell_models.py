#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_models.py
# Cell and macro models of the netlist simulations
# ----------------------------------------------------------------------------

import os
import re
import sys
from pathlib import Path

KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
KIT_FILES = ["AO", "OA", "SIMPLE", "INVBUF", "SEQ"]
FLAVOURS = ["R", "L", "SL"]

# Cells that every simulation takes from sim/
OWN_CELLS = ["ICGx1_ASAP7_75t_R"]

# Macro models in sim/, after the fault module that each instantiates
MACRO_MODELS = ["lka_memory_fault", "fakeram_256x64", "fakeram_256x128", "fakeram7_64x28", "fakeregfile_128x64"]


def write_cell_models(path):
    """Writes the kit's models once for each flavour, since the kit ships
    RVT models alone. The UDP tables stand behind guards of their own, so
    they are defined once."""
    with open(path, "w") as cells:
        for flavour in FLAVOURS:
            for group in KIT_FILES:
                text = next(KIT_MODELS.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v")).read_text()
                for cell in OWN_CELLS:
                    text = re.sub(rf"^module {cell} .*?^endmodule", "", text, flags=re.S | re.M)
                cells.write(re.sub(r"^(module \w+_ASAP7_75t_)R\b", rf"\g<1>{flavour}", text, flags=re.M))
                cells.write("\n")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: cell_models.py OUT.v")
    write_cell_models(sys.argv[1])
