include = ["signoff/lp_port.limits.toml", "signoff/lp_port.common.toml"]
design = "designs/lp_port.json"

[files]
synth = "build/lp_port/synth/lp_port.v"
def = "build/lp_port/eco.def"
gds = "build/lp_port/out/lp_port.gds"
