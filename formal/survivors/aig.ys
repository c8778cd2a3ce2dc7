# Write a proof model as an AIG

# Make unknown values free in every cycle before any optimization
proc
flatten
delete t:$print
setundef -undriven -anyseq
setundef -anyseq

# Map to gates, starting every flip-flop at zero
opt -full
memory -nomap
memory_map
opt -full
setundef -zero -init
techmap
opt -fast
dffunmap
aigmap
opt_clean -purge
stat
write_aiger -zinit -map proof.map proof.aig
