include = ["signoff/ldpc_slice.limits.toml", "signoff/ldpc_slice.sources.toml", "signoff/ldpc_slice.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/ldpc_slice/synth.v"
def = "build/ldpc_slice/eco_clock_balance/final.def"
gds = "build/ldpc_slice/eco_clock_balance/final.gds"

# The partitions' clock chains shortened by one buffer where a partition lay late, and delay
# buffers put in front of the top's own tree root. Only clock buffers and clock nets change,
# and M8 and M9, which carry power alone, are held.
[frozen]
start = "build/ldpc_slice/final.def"
keep = ["logic", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V8"]
reason = "clock buffers are removed from the partitions' chains and added in front of the top's tree root; the logic, pins and outline stay"
