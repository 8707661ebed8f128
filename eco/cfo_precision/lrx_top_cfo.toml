include = ["signoff/lrx_top.limits.toml", "signoff/lrx_top_common.toml"]
name = "lrx_top-cfo"
design = "build/eco/cfo_precision/design.json"
patience = 3

# The fine CFO precision ECO (eco/cfo_precision), made on the routed database of release 1.1
[vars]
variant = "cfo"

[files]
synth = "build/flow/results/asap7/lrx_top/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/lrx_top/$variant/6_final.odb"
gds = "build/flow/results/asap7/lrx_top/$variant/6_final.gds"

[frozen]
start = "build/flow/results/asap7/lrx_top/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic"]
except = ["u_snr.*"]
reason = "the fine-CFO path of lrx_snr is resynthesized from the patched RTL: the cross-product operands, products, cross sums, correlation and the scaling and CORDIC request registers that read them"

# TARGETS OF THE ECO
# Set before the run. lrx_snr synthesized alone with Yosys and ABC on the slow-corner library at the core period has
# 9,744 cells patched and 7,397 frozen, which bound the cells added and removed. The cones of the patched and the
# frozen netlist (scripts/eco_cones.py) give 8,609 cells and registers in and 2,689 cells out, and the repairs add
# buffers on top. Only cells that the repairs resize may move.
[[goal]]
figure = "cells_added"
max = 9744

[[goal]]
figure = "cells_removed"
max = 7397

[[goal]]
figure = "cells_moved"
max = 200

[[goal]]
figure = "nets_rerouted"
max = 14000
