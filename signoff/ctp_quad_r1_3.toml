include = ["signoff/ctp_quad.limits.toml", "signoff/ctp_quad.sources.toml", "signoff/ctp_quad.common.toml"]
design = "designs/release-1.3/ctp_quad.json"

# Release 1.3: the alignment change made as a functional ECO on release 1.2's signed-off partition.
# The synthesis of 'variant' is the 1.3 RTL's, and 'final' is the layout after the change and its
# timing rounds.
[vars]
variant = "r1_3_synth"
final = "r1_3"

[files]
synth = "build/ctp_quad/results/ihp-sg13g2/ctp_quad/$variant/1_2_yosys.v"
odb = "build/ctp_quad/results/ihp-sg13g2/ctp_quad/$final/6_final.odb"
gds = "build/ctp_quad/results/ihp-sg13g2/ctp_quad/$final/6_final.gds"

# The request queue keeps only the low seven bits of the window's end, since a window spans at most
# 127 bins; the port keeps its 16 bits and its pins.
[[allow]]
what = "unread_input"
names = ["rdo_req_end[7]", "rdo_req_end[8]", "rdo_req_end[9]", "rdo_req_end[10]", "rdo_req_end[11]", "rdo_req_end[12]", "rdo_req_end[13]", "rdo_req_end[14]", "rdo_req_end[15]"]
reason = "the request queue keeps the low seven bits of the window's end and takes the span from them and the start's low bits (a window spans at most 127 bins, the interface, Partition ports), so the end's upper bits are not read"

# The start cells that the change removed or moved are listed by 'make ctp_quad-r1_3-frozen' from the
# final database, which rewrites everything below the next line.
# FROZEN TABLE
[frozen]
start = "build/ctp_quad/results/ihp-sg13g2/ctp_quad/r1_2/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
