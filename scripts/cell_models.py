import os
import re

FILES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
SEQ_FILE = "asap7sc7p5t_SEQ_RVT_TT_220101.v"


def model_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        return None
    return os.path.join(flow_home, "platforms/asap7/verilog/stdcell")


def model_paths(names=FILES):
    folder = model_dir()
    if folder is None:
        raise FileNotFoundError("FLOW_HOME is not set")
    paths = [os.path.join(folder, name) for name in names]
    for path in paths:
        if not os.path.isfile(path):
            raise FileNotFoundError(f"{path} is missing")
    return paths


def write_rvt_netlist(text, path):
    # The kit's models exist only in RVT, and every Vt of a cell has the same
    # function, so the copy names RVT cells throughout.
    with open(path, "w") as handle:
        handle.write(re.sub(r"_ASAP7_75t_(SL|L)\b", "_ASAP7_75t_R", text))
