#!/usr/bin/env python3
import sys

LANES = 6
LANE_BITS = 80
PARTITION_CHAINS = 8
TOP_CORE_CHAINS = range(48, 56)
TOP_REGISTER_CHAIN = 56


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def scan_pins(chains):
    pins = []
    for chain in chains:
        pins += [f"scan_in[{chain}]", f"scan_out[{chain}]"]
    return pins


def south_pins():
    # equalizer order: pin k carries lane k mod 6, bit k div 6
    snapshot = [f"snap_data[{LANE_BITS * (k % LANES) + k // LANES}]" for k in range(LANES * LANE_BITS)]
    middle = len(snapshot) // 2
    snapshot = ["snap_valid", "snap_sop"] + snapshot[:middle] + ["pol_flag"] + snapshot[middle:]

    register = ["reg_clk", "reg_rst_n", "reg_req", "reg_we"]
    register += bus("reg_addr", 16) + bus("reg_wdata", 32) + ["reg_ack"] + bus("reg_rdata", 32)

    # each partition's chains beside that partition, the top's own spread
    # along the edge, and the register chain with the register port
    groups = [("test", ["test_mode", "scan_en"] + scan_pins([TOP_REGISTER_CHAIN]))]
    groups += [("register", register)]
    groups += [(f"scan_part{lane}", scan_pins(range(PARTITION_CHAINS * lane, PARTITION_CHAINS * (lane + 1))))
               for lane in range(LANES)]
    groups += [
        ("snapshot", snapshot),
        ("clock", ["core_clk", "core_rst_n"]),
        ("readout", ["rd_ready", "rd_valid", "rd_sop"] + bus("rd_data", 256)),
        ("scan_top", scan_pins(TOP_CORE_CHAINS)),
    ]
    return groups


def main():
    groups = south_pins()
    names = [pin for _, pins in groups for pin in pins]
    if len(names) != len(set(names)):
        sys.exit("pin_order: a pin is listed twice")

    lines = ["# south pins of hebden_das by group, each group west to east, written by scripts/pin_order.py"]
    lines += [f"{pin} {group}" for group, pins in groups for pin in pins]
    path = sys.argv[1] if len(sys.argv) > 1 else "flow/hebden_das/south_pins.txt"
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
