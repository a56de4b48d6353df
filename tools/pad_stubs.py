#!/usr/bin/env python3
import sys

# Models of the pad cells in use for the equivalence check, in both designs. An input pad passes its
# pin through, so that constants on scan_en and test_mode reach the logic. The other pads are boxes
# compared at their pins (c2p, c2p_en), with the pad pin taken one way so that the boxes are the
# only drivers of the top's pins. Supply pins are left out, as in the RTL.
BOXES = {
    "sg13g2_IOPadOut30mA": "output wire pad, input wire c2p",
    "sg13g2_IOPadInOut30mA": "output wire pad, input wire c2p, input wire c2p_en, output wire p2c",
    "sg13g2_IOPadInOut16mA": "output wire pad, input wire c2p, input wire c2p_en, output wire p2c",
    "sg13g2_IOPadVdd": "",
    "sg13g2_IOPadVss": "",
    "sg13g2_IOPadIOVdd": "",
    "sg13g2_IOPadIOVss": "",
}
part = sys.argv[1]
if part == "boxes":
    for name, ports in BOXES.items():
        print("module %s (%s);" % (name, ports))
        print("endmodule")
elif part == "models":
    print("module sg13g2_IOPadIn (input wire pad, output wire p2c);")
    print("  assign p2c = pad;")
    print("endmodule")
else:
    sys.exit("usage: pad_stubs.py boxes|models")
