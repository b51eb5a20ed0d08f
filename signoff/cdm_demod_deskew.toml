# Partition sign-off of the deskew-reach ECO

include = ["signoff/cdm_demod.limits.toml", "signoff/cdm_demod.common.toml", "eco/cdm_demod.frozen.toml"]
name = "cdm_demod-deskew"
design = "build/eco/src/designs/cdm_demod.eco.json"

[files]
synth = "build/flow/cdm_demod/results/ihp-sg13g2/cdm_demod/deskew/1_2_yosys.v"
odb = "build/flow/cdm_demod/results/ihp-sg13g2/cdm_demod/deskew/6_final.odb"
gds = "build/flow/cdm_demod/results/ihp-sg13g2/cdm_demod/deskew/6_final.gds"

# Release 1.1's final layout is the start: the ECO adds the patched cones'
# cells, removes the gates that drove only the old cones, and clears fill
# where the new cells go
[frozen]
start = "build/flow/cdm_demod/results/ihp-sg13g2/cdm_demod/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
