#!/usr/bin/env python3
# empty modules with the signal pins of the pad cells in use, so that the equivalence check treats
# the pads as boxes at their pins in both designs. The pad pin is taken one way, so that the boxes
# are the only drivers of the top's pins and their inputs (c2p, c2p_en) are what is compared;
# supply pins are left out, as in the RTL
PADS = {
    "sg13g2_IOPadIn": "input wire pad, output wire p2c",
    "sg13g2_IOPadOut30mA": "output wire pad, input wire c2p",
    "sg13g2_IOPadInOut30mA": "output wire pad, input wire c2p, input wire c2p_en, output wire p2c",
    "sg13g2_IOPadVdd": "",
    "sg13g2_IOPadVss": "",
    "sg13g2_IOPadIOVdd": "",
    "sg13g2_IOPadIOVss": "",
}
for name, ports in PADS.items():
    print("module %s (%s);" % (name, ports))
    print("endmodule")
