#!/usr/bin/env python3
# ============================================================================
# rtl_fault.py
# Faulty RTL copies that the checks must reject
# ============================================================================

import argparse
import glob
import os
import re
import shutil
import sys

LATE_CYCLES = 12


class FaultError(Exception):
    pass


def patch(path, old, new):
    with open(path) as handle:
        text = handle.read()
    if text.count(old) != 1:
        raise FaultError(f"{os.path.basename(path)}: expected one {old.strip()!r}, found {text.count(old)}")
    with open(path, "w") as handle:
        handle.write(text.replace(old, new))


# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
def missing_reset(folder):
    """fh_tvalid keeps whatever it starts with through a reset."""
    path = os.path.join(folder, "dmp_egress_fifo.v")
    with open(path) as handle:
        lines = handle.readlines()
    for index, line in enumerate(lines):
        if re.match(r"\s*fh_tvalid\s*<=\s*1'b0;", line):
            if "rst_n" not in lines[index - 1]:
                raise FaultError("the first clear of fh_tvalid is not under a reset")
            del lines[index]
            with open(path, "w") as handle:
                handle.writelines(lines)
            return "dmp_egress_fifo.v: reset of fh_tvalid removed"
    raise FaultError("dmp_egress_fifo.v: no clear of fh_tvalid")


def late_llr(folder):
    """The packetizer gets every LLR a fixed number of cycles late."""
    path = os.path.join(folder, "dmp_top.v")
    delay_line = f"""reg [118:0] late_line [0:{LATE_CYCLES - 1}];
integer late_stage;
always @(posedge core_clk) begin
    late_line[0] <= {{llr_valid, llr_0, llr_1, llr_tag}};
    for (late_stage = 1; late_stage < {LATE_CYCLES}; late_stage = late_stage + 1) begin
        late_line[late_stage] <= late_line[late_stage - 1];
    end
end
wire [118:0] late_out = late_line[{LATE_CYCLES - 1}];

dmp_pktz u_pktz ("""
    patch(path, "dmp_pktz u_pktz (", delay_line)
    patch(path, ".in_valid      (llr_valid),\n    .in_llr0", ".in_valid      (late_out[118]),\n    .in_llr0")
    patch(path, ".in_llr0       (llr_0),", ".in_llr0       (late_out[117:86]),")
    patch(path, ".in_llr1       (llr_1),", ".in_llr1       (late_out[85:54]),")
    patch(path, ".in_tag        (llr_tag),", ".in_tag        (late_out[53:0]),")
    return f"dmp_top.v: {LATE_CYCLES} register stages before the packetizer"


FAULTS = {"missing-reset": missing_reset, "late-llr": late_llr}


def main():
    parser = argparse.ArgumentParser(description="Copy the RTL with one fault in it.")
    parser.add_argument("--fault", choices=sorted(FAULTS), required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        sources = sorted(glob.glob(os.path.join(arguments.rtl, "*.v")))
        if not sources:
            raise FaultError(f"no RTL in {arguments.rtl}")
        shutil.rmtree(arguments.out, ignore_errors=True)
        os.makedirs(arguments.out)
        for source in sources:
            shutil.copy(source, arguments.out)
        change = FAULTS[arguments.fault](arguments.out)
    except (FaultError, OSError) as error:
        print(f"rtl_fault: {error}", file=sys.stderr)
        return 1
    print(f"rtl_fault: {change}, in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
