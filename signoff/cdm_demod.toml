# Demodulator partition sign-off

include = ["signoff/cdm_demod.limits.toml", "signoff/cdm_demod.common.toml"]
design = "designs/cdm_demod.json"

# Layout of the routed flow (base) or of its ECO (eco)
[vars]
variant = "eco"

[files]
synth = "build/flow/cdm_demod/results/ihp-sg13g2/cdm_demod/base/1_2_yosys.v"
odb = "build/flow/cdm_demod/results/ihp-sg13g2/cdm_demod/$variant/6_final.odb"
gds = "build/flow/cdm_demod/results/ihp-sg13g2/cdm_demod/$variant/6_final.gds"
