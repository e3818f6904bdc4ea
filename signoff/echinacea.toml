include = ["signoff/echinacea.limits.toml", "signoff/echinacea.common.toml"]
design = "design.json"

# the flow's build folder, as make's OUT
[vars]
out = "build/echinacea"

[files]
synth = "$out/synth.v"
odb = "$out/6_final.odb"
gds = "$out/6_final.gds"
