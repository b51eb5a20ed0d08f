#!/usr/bin/env python3
"""Four-state reset check of cdm_top in Icarus."""

import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BUILD = os.path.join(ROOT, "build", "reset_x")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")


def step(name, command, **options):
    """Run one tool step; stop with a failure if it does not run cleanly."""
    print(f"reset_x: {name}", flush=True)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, **options)
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        print("0 passed, 1 failed")
        sys.exit(1)
    return result.stdout


def main():
    os.makedirs(BUILD, exist_ok=True)
    bad_input = "--no-reset" in sys.argv

    # Write the RTL as plain Verilog, since Icarus reads neither packages' arrays nor SVA
    with open(os.path.join(ROOT, "designs", "cdm_top.json")) as handle:
        files = json.load(handle)["files"]
    netlist = os.path.join(BUILD, "cdm_top_rtl.v")
    script = os.path.join(BUILD, "convert.ys")
    with open(script, "w") as handle:
        handle.write(f"read_liberty -lib {KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib\n")
        handle.write(f"read_liberty -lib {KIT}/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib\n")
        handle.write("read_slang -D SYNTHESIS --top cdm_top " + " ".join(files) + "\n")
        handle.write("hierarchy -top cdm_top\nproc\nbwmuxmap\nopt_clean\n")
        handle.write(f"write_verilog -noattr {netlist}\n")
    step("converting the RTL with yosys", ["yosys", "-q", "-s", script])

    # Compile with the kit's SRAM and clock-gate models
    binary = os.path.join(BUILD, "reset_x.vvp")
    step("compiling with Icarus", ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", binary, "-s", "tb_reset_x",
                                   "tests/reset_x/tb_reset_x.v", netlist,
                                   f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
                                   f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
                                   f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v",
                                   f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v"])

    # Simulate and read the verdict
    arguments = ["vvp", "-n", binary] + (["+no_reset"] if bad_input else [])
    output = step("simulating 6,000 cycles", arguments, timeout=1800)
    for line in output.splitlines():
        if line.startswith("reset_x:") or line.startswith("ERROR"):
            print(line, flush=True)
    errors = [line for line in output.splitlines() if line.startswith("ERROR")]
    if errors or "reset_x: 1 passed, 0 failed" not in output:
        print("0 passed, 1 failed")
        return 1
    print("1 passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
