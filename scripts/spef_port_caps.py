#!/usr/bin/env python3
# ==============================================================================
# spef_port_caps.py : wire capacitance of each port net in a SPEF
# ==============================================================================
# Usage: spef_port_caps.py SPEF OUT
# Writes one line a port, its name and the wire capacitance of its net in fF.
# The SPEF must give capacitance in PF and no pin capacitance, as the flow
# writes it.

import sys

SECTIONS = {"*NAME_MAP", "*PORTS", "*D_NET", "*CONN", "*CAP", "*RES", "*END"}


def main():
    spef, out = sys.argv[1:3]
    ports, caps, section = [], {}, None
    net_cap, units, pin_cap = None, None, None
    with open(spef) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*C_UNIT":
                units = words[1:3]
            elif head == "*DESIGN_FLOW":
                pin_cap = '"PIN_CAP NONE"' in line
            elif head in SECTIONS:
                section = head
                if head == "*D_NET":
                    net_cap = float(words[2])
            elif section == "*PORTS":
                ports.append(head)
            elif section == "*CONN" and head == "*P":
                caps[words[1]] = net_cap * 1000.0
    if units != ["1", "PF"]:
        sys.exit(f"FAIL spef_port_caps: capacitance unit {units}, not 1 PF")
    if not pin_cap:
        sys.exit("FAIL spef_port_caps: the SPEF does not state PIN_CAP NONE")
    if not ports:
        sys.exit("FAIL spef_port_caps: no *PORTS section")
    missing = [port for port in ports if port not in caps]
    if missing:
        sys.exit(f"FAIL spef_port_caps: {len(missing)} ports without a net, such as {missing[0]}")
    with open(out, "w") as stream:
        for port in ports:
            stream.write(f"{port} {caps[port]:.4f}\n")
    print(f"spef_port_caps: {len(ports)} ports, {sum(caps[port] for port in ports):.1f} fF of wire")


if __name__ == "__main__":
    main()
