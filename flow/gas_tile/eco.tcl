# gas_tile ECO

# Swap Vt alone and leave the wires, since a detailed route after resizing
# and new buffers stopped twice on a scan enable pin without an access point
# (DRT-1231) next to the changed cells. Repair with hold buffers and setup by
# Vt swaps could not lift the worst hold endpoint (-3.5 ps, RSZ-0064), and
# legalizing its buffers moved the neighbours of 4,703 nets, whose
# incremental global route then overflowed (GRT-0116).
set eco_method vt

# Sign-off read the worst setup path 2.8 ps worse than the flow did, and
# the first whole sign-off run without margins missed by 4.2 ps of setup
# and 1.6 ps of hold. Hold keeps 8 ps at every corner, since flat timing
# reads hold inside a tile a few ps worse than the tile alone. The Vt
# recovery keeps the same margins.
set eco_setup_margin 5
set eco_hold_margin 8
