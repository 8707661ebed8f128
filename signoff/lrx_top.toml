include = ["signoff/lrx_top.limits.toml", "signoff/lrx_top_common.toml"]
design = "design.json"
patience = 3

# The flow's variant folder, base unless a run is judged from another (-D variant=NAME)
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/lrx_top/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/lrx_top/$variant/6_final.odb"
gds = "build/flow/results/asap7/lrx_top/$variant/6_final.gds"
