# Flatten a gate proof for the miter transform

# Make unknown values free in every cycle before any optimization
proc
flatten
delete t:$print
setundef -undriven -anyseq
setundef -anyseq

# Leave plain flip-flops only
opt -full
memory -nomap
memory_map
opt -full
dffunmap
opt_clean
write_json flat.json
