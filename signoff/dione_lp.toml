include = ["signoff/dione_lp.limits.toml", "signoff/dione_lp.common.toml"]
design = "design.json"

[files]
synth = "build/dione_lp/synth/dione_lp.v"
def = "build/dione_lp/eco.def"
gds = "build/dione_lp/out/dione_lp.gds"

# PARTITION
[[macro]]
name = "lp_port"
lef = "build/lp_port/lp_port.lef"
gds = "build/lp_port/out/lp_port.gds"
lib = { slow = "build/lp_port/out/lp_port_ss.lib", typical = "build/lp_port/out/lp_port_tt.lib", fast = "build/lp_port/out/lp_port_ff.lib" }
