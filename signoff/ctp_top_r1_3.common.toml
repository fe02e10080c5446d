design = "designs/release-1.3/ctp_top.json"

# Release 1.3: release 1.2's top, unchanged, with the partition's views and GDS of release 1.3. The
# top's RTL is release 1.2's, so its netlist is the 1.2 synthesis; 'final' is the 1.2 layout after
# the final report and GDS steps on the new partition.
[vars]
variant = "r1_2_synth"
final = "r1_3"
partition_variant = "r1_3"
views = "abstract_r1_3"

[files]
synth = "build/ctp_top/results/ihp-sg13g2/ctp_top/$variant/1_2_yosys.v"
odb = "build/ctp_top/results/ihp-sg13g2/ctp_top/$final/6_final.odb"
gds = "build/ctp_top/results/ihp-sg13g2/ctp_top/$final/6_final.gds"

# The 1.3 top database equals the 1.2 one byte for byte, which sign-off does not take as a start, so
# the table starts from release 1.1's top, as release 1.2's does. 'layers' names the layers that
# neither change touched: TopMetal1 and TopMetal2 with their cuts.
[frozen]
start = "build/ctp_top/results/ihp-sg13g2/ctp_top/r1_1/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
