# Equivalence of bank 0 and its ring crossing with and without the mutant,
# at every output that leaves the pair (harness.sv). Run by run.sh, which
# writes wfm_bank_mutant.sv and copies the RTL beside this file.
[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth 12

[engines]
prove: abc pdr
cover: smtbmc

[script]
read_slang stubs.sv wfm_bank.sv wfm_bank_mutant.sv wfm_ring_cdc.sv harness.sv --top harness
hierarchy -top harness
proc
flatten
hierarchy -top harness
cd harness
connect -set u_orig_bank.u_sram.rdata free_rdata
connect -set u_mut_bank.u_sram.rdata free_rdata
connect -set u_orig_cdc.u_request_sync.q free_request
connect -set u_mut_cdc.u_request_sync.q free_request
connect -set u_orig_cdc.u_acknowledge_sync.q free_acknowledge
connect -set u_mut_cdc.u_acknowledge_sync.q free_acknowledge
cd ..
setundef -zero
zinit -all
opt_clean

[files]
stubs.sv
wfm_bank.sv
wfm_bank_mutant.sv
wfm_ring_cdc.sv
harness.sv
