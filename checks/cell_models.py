# Cell models from the kit's Liberty

import os
import re
import subprocess

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")
CHECKS = os.path.dirname(os.path.abspath(__file__))
HAND_WRITTEN = os.path.join(CHECKS, "kit_cells.v")
SRAMS = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"]


def defined_modules(paths):
    names = set()
    for path in paths:
        names |= set(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
    return names


def write_models(work, with_pads=True, macro_stubs=True, pinless=()):
    models = os.path.join(work, "liberty_cells.v")
    libraries = ["%s/lib/sg13g2_stdcell_typ_1p20V_25C.lib" % KIT]
    if with_pads:
        libraries.append("%s/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib" % KIT)

    # Take sg13g2_buf_1 from kit_cells.v, which also models the clock gate that Liberty leaves out
    commands = ["read_liberty -ignore_miss_func %s" % lib for lib in libraries]
    commands += ["delete sg13g2_buf_1", "write_verilog -noattr %s" % models]
    files = [models]
    if macro_stubs:
        stubs = os.path.join(work, "macro_stubs.v")
        commands += ["design -reset"]
        commands += ["read_liberty -lib %s/lib/%s_typ_1p20V_25C.lib" % (KIT, name) for name in SRAMS]
        commands += ["write_verilog -noattr -blackboxes %s" % stubs]
        files.append(stubs)
    log_path = os.path.join(work, "yosys.log")
    with open(log_path, "w") as log:
        done = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], stdout=log, stderr=subprocess.STDOUT)
    if done.returncode != 0:
        raise RuntimeError("yosys exited with %d, see %s" % (done.returncode, log_path))

    # Give the bond pads, pad fillers and corners empty modules
    if macro_stubs:
        known = defined_modules(files + [HAND_WRITTEN])
        with open(stubs, "a") as out:
            out.write("\nmodule bondpad_70x70 (input pad);\nendmodule\n")
            for master in sorted(set(pinless) - known):
                out.write("\nmodule %s ();\nendmodule\n" % master)
    return files + [HAND_WRITTEN]
