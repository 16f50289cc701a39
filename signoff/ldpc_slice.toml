include = ["signoff/ldpc_slice.limits.toml", "signoff/ldpc_slice.sources.toml", "signoff/ldpc_slice.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/ldpc_slice/synth.v"
def = "build/ldpc_slice/final.def"
gds = "build/ldpc_slice/final.gds"
