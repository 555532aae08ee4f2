#!/usr/bin/env python3
"""Small stitched netlists of both levels, with scan faults that only the chain rules see.

    tests/scan/make_fixture.py OUT_DIR

writes OUT_DIR/tubeworm_mma.v and OUT_DIR/mma_partition.v. Every chain shifts correctly, but
bits 0 and 4 reach the wrong partitions, chain 16 has one fclk flop, chain 17 ends on a
synchronizer first stage and chain 21 is clocked by gclk.
"""

import os
import sys

FLOP = "SDFHx1_ASAP7_75t_L"
BUFFER = "BUFx2_ASAP7_75t_L"
INVERTER = "INVx1_ASAP7_75t_L"
GATE = "ICGx2_ASAP7_75t_L"
TIE = "TIELOx1_ASAP7_75t_L"


class Netlist:
    def __init__(self):
        self.wires = []
        self.cells = []

    def wire(self, name):
        self.wires.append(name)
        return name

    def chain(self, prefix, clocks, scan_in, scan_out, names=None, inverter_after=None):
        previous = scan_in
        for stage, clock in enumerate(clocks):
            name = names[stage] if names and stage < len(names) else f"{prefix}_bit{stage}_reg"
            output = self.wire(f"{prefix}_q{stage}")
            self.cells.append(f"  {FLOP} \\{name} (.CLK({clock}), .D(low), .QN({output}), .SE(scan_en), "
                              f".SI({previous}));")
            previous = output
            if stage == inverter_after:
                inverted = self.wire(f"{prefix}_n{stage}")
                self.cells.append(f"  {INVERTER} {prefix}_inverter (.A({previous}), .Y({inverted}));")
                previous = inverted
        self.cells.append(f"  {BUFFER} {prefix}_buffer (.A({previous}), .Y({scan_out}));")

    def text(self, header):
        lines = [header, "  wire low;"] + [f"  wire {name};" for name in self.wires]
        lines.append(f"  {TIE} tie_low (.L(low));")
        return "\n".join(lines + self.cells + ["endmodule", ""])


def partition():
    netlist = Netlist()
    gated = netlist.wire("gated_clock")
    netlist.cells.append(f"  {GATE} clock_gate (.CLK(gclk), .ENA(low), .SE(scan_en), .GCLK({gated}));")
    netlist.chain("chain0", ["gclk"] * 3, "scan_in[0]", "scan_out[0]")
    netlist.chain("chain1", ["gclk"] * 4, "scan_in[1]", "scan_out[1]", inverter_after=1)
    netlist.chain("chain2", [gated] * 5, "scan_in[2]", "scan_out[2]")
    netlist.chain("chain3", ["gclk", gated] * 3, "scan_in[3]", "scan_out[3]")
    header = ("module mma_partition (gclk, scan_en, scan_in, scan_out);\n"
              "  input gclk;\n  input scan_en;\n  input [3:0] scan_in;\n  output [3:0] scan_out;")
    return netlist.text(header)


def top():
    netlist = Netlist()

    # bits 0 and 4 trade partitions
    for part in range(4):
        inputs = [f"scan_in[{4 * part + bit}]" for bit in range(4)]
        outputs = [f"scan_out[{4 * part + bit}]" for bit in range(4)]
        if part in (0, 1):
            other = 1 - part
            inputs[0] = f"scan_in[{4 * other}]"
            outputs[0] = f"scan_out[{4 * other}]"
        netlist.cells.append(
            f"  mma_partition u_part{part} (.gclk(gclk), .scan_en(scan_en), "
            f".scan_in({{{', '.join(reversed(inputs))}}}), .scan_out({{{', '.join(reversed(outputs))}}}));")

    netlist.chain("chain16", ["gclk", "gclk", "fclk", "gclk"], "scan_in[16]", "scan_out[16]")
    netlist.chain("chain17", ["gclk"] * 3, "scan_in[17]", "scan_out[17]",
                  names=["chain17_a_reg", "chain17_b_reg", "u_sync/stage1_reg"])
    netlist.chain("chain18", ["gclk"] * 2, "scan_in[18]", "scan_out[18]")
    netlist.chain("chain19", ["gclk"] * 3, "scan_in[19]", "scan_out[19]", inverter_after=0)
    netlist.chain("chain20", ["fclk"] * 4, "scan_in[20]", "scan_out[20]")
    netlist.chain("chain21", ["gclk"] * 2, "scan_in[21]", "scan_out[21]")
    header = ("module tubeworm_mma (gclk, fclk, pclk, scan_en, scan_in, scan_out);\n"
              "  input gclk;\n  input fclk;\n  input pclk;\n  input scan_en;\n"
              "  input [21:0] scan_in;\n  output [21:0] scan_out;")
    return netlist.text(header)


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    os.makedirs(sys.argv[1], exist_ok=True)
    with open(os.path.join(sys.argv[1], "tubeworm_mma.v"), "w") as handle:
        handle.write(top())
    with open(os.path.join(sys.argv[1], "mma_partition.v"), "w") as handle:
        handle.write(partition())
    return 0


if __name__ == "__main__":
    sys.exit(main())
