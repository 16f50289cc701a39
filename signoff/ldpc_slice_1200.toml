include = ["signoff/ldpc_slice_1200.limits.toml", "signoff/ldpc_slice_1200.sources.toml", "signoff/ldpc_slice_1200.common.toml"]
design = "designs/ldpc_slice_1200.json"
patience = 4

[files]
synth = "build/ldpc_slice_1200/synth.v"
def = "build/ldpc_slice_1200/final.def"
gds = "build/ldpc_slice_1200/final.gds"
