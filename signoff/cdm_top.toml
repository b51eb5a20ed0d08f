# Top-level sign-off

include = ["signoff/cdm_top.limits.toml", "signoff/cdm_top.common.toml"]
design = "designs/cdm_top.json"

# Layout of the routed flow (base) or of its ECO (eco), on the partition's ECO layout
[vars]
variant = "eco"
partition = "build/flow/cdm_demod/results/ihp-sg13g2/cdm_demod/eco"
block_report = "build/signoff/cdm_demod/report.json"

[files]
synth = "build/flow/cdm_top/results/ihp-sg13g2/cdm_top/base/1_2_yosys.v"
odb = "build/flow/cdm_top/results/ihp-sg13g2/cdm_top/$variant/6_final.odb"
gds = "build/flow/cdm_top/results/ihp-sg13g2/cdm_top/$variant/6_final.gds"
