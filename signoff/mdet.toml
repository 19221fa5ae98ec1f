include = ["signoff/mdet.limits.toml", "signoff/mdet_common.toml"]
design = "design.json"

# The flow's output folder; a run of another folder passes -D out=build/NAME.
[vars]
out = "build/mdet"

[files]
synth = "$out/synth.v"
odb = "$out/final.odb"
gds = "$out/final.gds"
