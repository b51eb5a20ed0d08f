# Top-level sign-off of the deskew-reach ECO

include = ["signoff/cdm_top.limits.toml", "signoff/cdm_top.common.toml", "eco/cdm_top.frozen.toml"]
name = "cdm_top-deskew"
design = "build/eco/src/designs/cdm_top.eco.json"

# The partition's ECO layout and views
[vars]
partition = "build/flow/cdm_demod/results/ihp-sg13g2/cdm_demod/deskew"
block_report = "build/signoff/cdm_demod-deskew/report.json"

[files]
synth = "build/flow/cdm_top/results/ihp-sg13g2/cdm_top/deskew/1_2_yosys.v"
odb = "build/flow/cdm_top/results/ihp-sg13g2/cdm_top/deskew/6_final.odb"
gds = "build/flow/cdm_top/results/ihp-sg13g2/cdm_top/deskew/6_final.gds"

# Release 1.1's final layout is the start, as for the partition
[frozen]
start = "build/flow/cdm_top/results/ihp-sg13g2/cdm_top/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
